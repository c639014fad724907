#!/usr/bin/env python3
# Memory plan shapes across the project

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+\S+\s+-cell_delay\s+\[get_lib_cells\s+(\{[^}]*\}|[^\s\]]+)\s*\]\s*$")


def stop(message):
    sys.exit(f"check_shapes: FAIL {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def plan_shapes(config):
    found = re.findall(r"^set macro_shapes \{([^}]*)\}\s*$", read_text(config), re.M)
    if len(found) != 1:
        stop(f"{config} sets macro_shapes {len(found)} times, not once")
    shapes = found[0].split()
    if not shapes:
        stop(f"{config} plans no shape")
    return shapes


def design_shapes(design):
    try:
        macros = json.loads(read_text(design))["macros"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        stop(f"{design} has no readable macros list: {error}")
    if not isinstance(macros, list) or not all(isinstance(name, str) for name in macros):
        stop(f"{design}: macros is not a list of names")
    return macros


def signoff_shapes(config):
    try:
        entries = tomllib.loads(read_text(config)).get("macro", [])
    except tomllib.TOMLDecodeError as error:
        stop(f"{config} is not readable TOML: {error}")
    names = [entry.get("name") for entry in entries]
    if None in names:
        stop(f"{config} has a [[macro]] without a name")
    return names


def library_cell(path):
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library or len(cells) != 1:
        stop(f"{path}: no library name or not exactly one cell")
    return f"{library[1]}/{cells[0]}"


def derate_patterns(sdc):
    patterns = {"early": [], "late": []}
    for number, line in enumerate(read_text(sdc).splitlines(), start=1):
        if "set_timing_derate" not in line or "get_lib_cells" not in line:
            continue
        match = DERATE.match(line)
        if not match:
            stop(f"{sdc}:{number}: derate line not understood: {line.strip()}")
        patterns[match[1]] += match[2].strip("{}").split()
    return patterns


def main():
    parser = argparse.ArgumentParser(description="the memory plan's shapes against the design file, sign-off, views and derates")
    parser.add_argument("--config", required=True, help="layout settings with macro_shapes")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--signoff", required=True, help="sign-off configuration")
    parser.add_argument("--release", required=True, help="memory release folder")
    parser.add_argument("--macro-libs", required=True, help="folder of the macros' run-time Liberty")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraint files")
    args = parser.parse_args()

    plan = plan_shapes(args.config)
    print(f"check_shapes: memory plan {' '.join(plan)}")
    problems = []

    # same list in the design file and the sign-off
    for label, names in ((args.design, design_shapes(args.design)), (args.signoff, signoff_shapes(args.signoff))):
        if sorted(names) == sorted(plan) and len(set(names)) == len(names):
            print(f"  ok    {label}: {' '.join(names)}")
        else:
            problems.append(f"{label} lists {' '.join(names) or 'no shape'}, the plan {' '.join(plan)}")

    # views of each shape
    cells = {}
    for shape in plan:
        lef = Path(args.release) / "lef" / f"{shape}.lef"
        views = [lef, Path(args.release) / "lib" / f"{shape}.lib", Path(args.macro_libs) / f"{shape}.lib"]
        missing = [str(view) for view in views if not view.is_file()]
        if missing:
            problems.append(f"{shape} has no {', '.join(missing)}")
            continue
        if not re.search(rf"^MACRO {re.escape(shape)}\s*$", read_text(lef), re.M):
            problems.append(f"{lef} holds no MACRO {shape}")
            continue
        cells[shape] = library_cell(views[2])
        print(f"  ok    {shape}: LEF and Liberty in {args.release}, run-time Liberty {cells[shape]} in {args.macro_libs}")

    # SRAM derates on every shape, early and late
    for sdc in args.sdc:
        patterns = derate_patterns(sdc)
        for side, listed in patterns.items():
            uncovered = [shape for shape, cell in cells.items() if not any(fnmatch.fnmatchcase(cell, p) for p in listed)]
            if uncovered:
                problems.append(f"{sdc}: no {side} cell derate on {' '.join(uncovered)}")
            else:
                print(f"  ok    {sdc}: {side} derate {' '.join(listed)} takes every shape")

    for problem in problems:
        print(f"  FAIL  {problem}")
    print("check_shapes: FAIL" if problems else "check_shapes: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
