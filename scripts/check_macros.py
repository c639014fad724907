#!/usr/bin/env python3
# Macro release check of a netlist

import re
import sys
from pathlib import Path

STDCELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_macros.py NETLIST RELEASE_DIR")
    netlist, release = Path(sys.argv[1]), Path(sys.argv[2])
    shapes = set((release / "shapes.txt").read_text().split())
    if not shapes:
        sys.exit(f"check_macros: {release}/shapes.txt lists no shape")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read_text(), flags=re.S)
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))

    # count every master that is not a standard cell or a module of the netlist
    macros = {}
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or master in modules or STDCELL.search(master):
            continue
        macros[master] = macros.get(master, 0) + 1

    # every macro must be a shape of the release
    print(f"check_macros: {netlist}")
    failed = False
    for master, count in sorted(macros.items()):
        verdict = "in the release" if master in shapes else "NOT IN THE RELEASE"
        failed |= master not in shapes
        print(f"  {master:24s} {count:4d}  {verdict}")
    if not macros:
        print("  no macro instances")
    if failed:
        sys.exit("check_macros: FAIL, the netlist instantiates a macro that the memory release does not hold")
    print("check_macros: PASS")


if __name__ == "__main__":
    main()
