#!/usr/bin/env python3
# Macro Liberty without clock power

import re
import sys
from pathlib import Path

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def strip_clock_power(text, shape):
    # find the clock pin
    pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{", text)
    if not pin:
        raise ValueError(f"{shape}: no pin(clk)")
    pin_end = group_end(text, pin.start())

    # find its internal_power group
    power = re.compile(r"\n[ \t]*internal_power\s*\(\s*\)\s*\{").search(text, pin.start(), pin_end)
    if not power:
        raise ValueError(f"{shape}: pin(clk) has no internal_power")
    power_end = group_end(text, power.start())
    energies = [float(v) for v in re.findall(r"[-\d.]+", " ".join(
        re.findall(r'values\s*\(\s*"([^"]*)"', text[power.start():power_end])))]

    # the macro power figure stands for the whole macro
    print(f"macro_liberty: {shape}: removed clock internal_power, {min(energies)} to {max(energies)} pJ per edge")
    return text[:power.start()] + text[power_end:]


def main():
    # the shapes are the memory plan's list, and only theirs are read
    if len(sys.argv) < 4:
        sys.exit("usage: macro_liberty.py RELEASE_LIB_DIR OUT_DIR SHAPE...")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for shape in sys.argv[3:]:
        text = (source / f"{shape}.lib").read_text()
        try:
            result = strip_clock_power(text, shape)
        except ValueError as error:
            sys.exit(f"macro_liberty: {error}")
        if re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{[^}]*internal_power", result):
            sys.exit(f"macro_liberty: {shape}: clock power still present")
        (target / f"{shape}.lib").write_text(result)


if __name__ == "__main__":
    main()
