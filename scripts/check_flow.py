#!/usr/bin/env python3
"""Flow results against the pending list."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True, help="a stage's slack summary")
parser.add_argument("--pending", required=True)
args = parser.parse_args()

# read the open items
pending = []
path = pathlib.Path(args.pending)
if path.exists():
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])
print(f"check_flow: {len(pending)} pending rows")

# read the slack figures; a missing figure fails
text = pathlib.Path(args.summary).read_text()
figures = {}
for name, pattern in {"setup": r"setup WNS at slow, ps\s+(-?[\d.]+)", "hold": r"hold WNS at fast, ps\s+(-?[\d.]+)"}.items():
    match = re.search(pattern, text)
    if not match:
        print(f"check_flow: no {name} figure in {args.summary}")
        sys.exit(1)
    figures[name] = float(match.group(1))

failed = False
for name, value in figures.items():
    listed = any(row in ("btb:slack", f"btb:slack:{name}*") or row.startswith("btb:slack") for row in pending)
    state = "met" if value >= 0 else ("pending" if listed else "FAIL")
    print(f"check_flow: {name} WNS {value:.1f} ps, {state}")
    failed |= state == "FAIL"
sys.exit(1 if failed else 0)
