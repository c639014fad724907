#!/usr/bin/env python3
# Cells that a functional change needs, from two synthesized netlists

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            name = name.lstrip("\\")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or (MACRO.match(master) and pin.startswith("rd_out")):
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append(name)
        if not self.cells:
            sys.exit(f"eco_plan: no cells read from {path}")

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(REGISTER.match(master) or MACRO.match(master))

    # combinational cells behind the data pins of some registers
    def cone(self, registers):
        seen = set()
        stack = []
        for register in registers:
            master, pins = self.cells[register]
            stack += [net for pin, net in pins.items() if pin in ("D", "SI")]
        while stack:
            net = stack.pop()
            name = self.driver.get(net)
            if name is None or name in seen or self.is_register(name):
                continue
            seen.add(name)
            master, pins = self.cells[name]
            stack += [n for pin, n in pins.items() if pin not in OUTPUT_PINS and n]
        return seen


def registers_matching(netlist, pattern):
    found = sorted(name for name in netlist.cells if netlist.is_register(name) and re.search(pattern, name))
    if not found:
        sys.exit(f"eco_plan: no register matches {pattern}")
    return found


def by_type(netlist, names):
    return Counter(re.sub(r"_ASAP7_75t_\w+$", "", netlist.cells[name][0]) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--group", action="append", nargs=2, metavar=("NAME", "REGEX"), default=[],
                        help="new registers of one group, by name")
    parser.add_argument("--changed", action="append", nargs=2, metavar=("NAME", "REGEX"), default=[],
                        help="existing registers whose input cone changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)
    print(f"eco_plan: {len(base.cells)} cells in the base, {len(patched.cells)} in the patched netlist")

    # cells that unchanged registers use too, which the change does not add
    def shared_logic(netlist, changed):
        others = [n for n in netlist.cells if netlist.is_register(n) and n not in changed]
        return netlist.cone(others)

    # new registers, which must be exactly those of the groups
    new_registers = {n for n in patched.cells if patched.is_register(n)} - {n for n in base.cells if base.is_register(n)}
    changed = {name: (registers_matching(base, pattern), registers_matching(patched, pattern))
               for name, pattern in args.changed}
    base_shared = shared_logic(base, {r for pair in changed.values() for r in pair[0]})
    patched_shared = shared_logic(patched, new_registers | {r for pair in changed.values() for r in pair[1]})
    grouped = set()
    rows = []
    total = Counter()
    claimed = set()
    for name, pattern in args.group:
        registers = registers_matching(patched, pattern)
        extra = set(registers) - new_registers
        if extra:
            sys.exit(f"eco_plan: group {name} holds registers of the base: {sorted(extra)[:3]}")
        grouped |= set(registers)
        logic = patched.cone(registers) - claimed - patched_shared
        claimed |= logic
        cells = by_type(patched, registers) + by_type(patched, logic)
        rows.append((name, len(registers), len(logic), cells))
        total += cells
    if new_registers - grouped:
        sys.exit(f"eco_plan: new registers in no group: {sorted(new_registers - grouped)[:5]}")

    # cones of changed registers, counted as the growth over the base
    for name, (base_registers, patched_registers) in changed.items():
        before = base.cone(base_registers) - base_shared
        after = patched.cone(patched_registers) - claimed - patched_shared
        growth = by_type(patched, after) - by_type(base, before)
        rows.append((name, 0, sum(growth.values()), growth))
        total += growth

    with open(args.out, "w") as report:
        report.write(f"# written by scripts/eco_plan.py from {args.base} and {args.patched}\n")
        report.write(f"{'group':<20} {'registers':>9} {'logic':>6}  cells by type\n")
        for name, registers, logic, cells in rows:
            kinds = " ".join(f"{kind}:{count}" for kind, count in sorted(cells.items()))
            report.write(f"{name:<20} {registers:>9} {logic:>6}  {kinds}\n")
        report.write(f"{'total':<20} {len(grouped):>9} {sum(total.values()) - len(grouped):>6}  "
                     f"{sum(total.values())} cells\n")
    print(Path(args.out).read_text(), end="")


if __name__ == "__main__":
    main()
