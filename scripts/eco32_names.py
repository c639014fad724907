#!/usr/bin/env python3
"""Names for the equivalence check of release 3.2's ECO.

The ECO stores CONTROL bit 3 in a spare flip-flop, whose instance name is
the spare's, not the RTL register's. The equivalence check pairs
registers by name before it searches by behaviour, and it compares free
registers, so a name only guides the search and is never taken as a
proof. This script reads the edit stage's mapping report, finds the one
spare of the role given, and writes a line 'INSTANCE NAME' that gives the
checker's copy of the netlist the RTL register's name for it.
It stops unless the report has exactly one row of the role.
"""
import re
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: eco32_names.py MAPPING_REPORT ROLE REGISTER OUT")
    report, role, register, out = argv[1:]
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        sys.exit(f"eco32_names: FAIL cannot read {report}: {error}")
    in_section = False
    found = []
    for line in lines:
        if line.startswith("spares chosen"):
            in_section = True
            continue
        if in_section and not line.startswith("  "):
            in_section = False
        if in_section:
            fields = line.split()
            if fields and fields[0] == role:
                if len(fields) < 3 or not re.fullmatch(r"spare_\w+", fields[2]):
                    sys.exit(f"eco32_names: FAIL unparsed row of role {role}: {line.strip()}")
                found.append(fields[2])
    if len(found) != 1:
        sys.exit(f"eco32_names: FAIL {len(found)} spares of role {role} in {report}, not 1")
    with open(out, "w") as handle:
        handle.write(f"{found[0]} {register}\n")
    print(f"eco32_names: {found[0]} is named {register} for the equivalence check")


if __name__ == "__main__":
    main(sys.argv)
