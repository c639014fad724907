#!/usr/bin/env python3
# Macro release check of a netlist

import re
import sys
from pathlib import Path

STDCELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


RTL_MACRO = re.compile(r"^\s*(fakeram\w*)\s+(?:#\s*\(.*?\)\s*)?[A-Za-z_]\w*\s*\(", re.M)


def strip_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)


def netlist_macros(netlist):
    text = strip_comments(netlist.read_text())
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))

    # count every master that is not a standard cell or a module of the netlist
    macros = {}
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or master in modules or STDCELL.search(master):
            continue
        macros[master] = macros.get(master, 0) + 1
    return macros


def rtl_macros(files):
    # count the SRAM macros that the RTL instantiates, ahead of synthesis
    macros = {}
    for file in files:
        for master in RTL_MACRO.findall(strip_comments(file.read_text())):
            macros[master] = macros.get(master, 0) + 1
    return macros


def main():
    args = sys.argv[1:]
    if len(args) >= 3 and args[0] == "--rtl":
        release, sources = Path(args[1]), [Path(name) for name in args[2:]]
        label = f"RTL, {len(sources)} files"
    elif len(args) == 2 and not args[0].startswith("--"):
        release, sources = Path(args[1]), None
        label = args[0]
    else:
        sys.exit("usage: check_macros.py NETLIST RELEASE_DIR | --rtl RELEASE_DIR FILES...")
    shapes = set((release / "shapes.txt").read_text().split())
    if not shapes:
        sys.exit(f"check_macros: {release}/shapes.txt lists no shape")
    macros = rtl_macros(sources) if sources else netlist_macros(Path(args[0]))

    # every macro must be a shape of the release
    print(f"check_macros: {label}")
    failed = False
    for master, count in sorted(macros.items()):
        verdict = "in the release" if master in shapes else "NOT IN THE RELEASE"
        failed |= master not in shapes
        print(f"  {master:24s} {count:4d}  {verdict}")
    if not macros:
        print("  no macro instances")
    if failed:
        sys.exit("check_macros: FAIL, a macro outside the memory release is instantiated")
    print("check_macros: PASS")


if __name__ == "__main__":
    main()
