#!/usr/bin/env python3
"""Power of the spare pool and of the clock tree, from a sign-off run.

Reads the sign-off's power/instances.tsv (instance, cell, internal,
switching, leakage and total power in watts) and sums it by class: the
spare flops, the spare logic cells, the spare tie cells, the clock tree's
buffers and inverters (the clock stage's cells and the SRAM clock buffers,
by name), and the rest. Prints each class in microwatts. A row it cannot
read, or a file without a spare, stops it with a failure.
"""

import argparse
import re
import sys

CLASSES = ("spare flops", "spare logic", "spare ties", "clock tree", "other cells")


def classify(instance, cell, prefix):
    if instance.startswith(prefix + "_"):
        if cell.startswith("SDFH"):
            return "spare flops"
        if cell.startswith("TIE"):
            return "spare ties"
        return "spare logic"
    if re.match(r"^(clkbuf_|clkload|clkinv|sram_clock_buffer_)", instance):
        return "clock tree"
    return "other cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--prefix", default="spare")
    args = parser.parse_args()
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("pool_power: FAIL unexpected header in %s: %s" % (args.instances, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("pool_power: FAIL %s:%d: wants 6 fields" % (args.instances, number))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit("pool_power: FAIL %s:%d: not a number" % (args.instances, number))
            row = sums[classify(fields[0], fields[1], args.prefix)]
            row[0] += 1
            for index in range(4):
                row[index + 1] += values[index]
    if not sum(sums[name][0] for name in CLASSES if name.startswith("spare")):
        sys.exit("pool_power: FAIL no instance named %s_* in %s" % (args.prefix, args.instances))
    print("# power by class from %s, written by scripts/pool_power.py, uW" % args.instances)
    print("%-12s %7s %10s %10s %10s %10s" % ("class", "cells", "internal", "switching", "leakage", "total"))
    for name in CLASSES:
        count, internal, switching, leakage, total = sums[name]
        print("%-12s %7d %10.2f %10.2f %10.3f %10.2f" % (name, count, internal * 1e6, switching * 1e6, leakage * 1e6,
                                                       total * 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
