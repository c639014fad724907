#!/usr/bin/env python3
# Synthesis summary from the log

import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.25


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: synth_summary.py SYNTH_LOG REPORT EXCERPT")
    log, report, excerpt = (Path(arg) for arg in sys.argv[1:])
    lines = log.read_text().splitlines()

    # the flat cell table
    cells = {}
    total = area = None
    for line in lines:
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        count, cell_area, name = int(match[1]), float(match[2]), match[3]
        if name == "cells":
            total, area, cells = count, cell_area, {}
        else:
            cells[name] = (count, cell_area)
    if total is None or not cells:
        sys.exit(f"synth_summary: no cell table in {log}")

    # shares by flavour, macros apart
    macros = {n: v for n, v in cells.items() if not re.search(r"_ASAP7_75t_", n)}
    std = {n: v for n, v in cells.items() if n not in macros}
    std_count = sum(c for c, _ in std.values())
    std_area = sum(a for _, a in std.values())
    flavours = {}
    for name, (count, _) in std.items():
        flavour = name.rsplit("_", 1)[1]
        flavours[flavour] = flavours.get(flavour, 0) + count
    flops = sum(c for n, (c, _) in std.items() if re.match(r"(DFF|SDF)", n))
    gates = sum(c for n, (c, _) in std.items() if n.startswith("ICG"))
    slvt = flavours.get("SL", 0) / std_count

    rows = [
        ("cells, all", total),
        ("standard cells", std_count),
        ("standard cell area, um2", f"{std_area:.1f}"),
        ("macros", sum(c for c, _ in macros.values())),
        ("macro area, um2", f"{sum(a for _, a in macros.values()):.1f}"),
        ("total area, um2", f"{area:.1f}"),
        ("flip-flops", flops),
        ("clock gates", gates),
    ] + [(f"cells in flavour {f}", f"{n} ({100 * n / std_count:.1f}%)") for f, n in sorted(flavours.items())]
    text = "".join(f"{label:28s} {value}\n" for label, value in rows)
    report.write_text(text)
    print(text, end="")

    # the lines worth keeping from the log
    keep = re.compile(r"worst slack|total negative slack|Warning|Error|FLOW-|SDC-|Chip area|\bcells$|^area ")
    excerpt.write_text("\n".join(line for line in lines if keep.search(line)) + "\n")

    if slvt > SLVT_LIMIT:
        sys.exit(f"synth_summary: FAIL, SLVT is {100 * slvt:.1f}% of the cells, above {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
