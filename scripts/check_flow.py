#!/usr/bin/env python3
"""Flow results against the pending list."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--place", required=True, help="placement summary")
parser.add_argument("--route", required=True, help="routed slack summary")
parser.add_argument("--drc", required=True, help="router violation report")
parser.add_argument("--wiring", required=True, help="routed wiring check")
parser.add_argument("--pending", required=True)
parser.add_argument("--name", default="btb_compact", help="sign-off configuration whose rows count")
args = parser.parse_args()


def read(path):
    file = pathlib.Path(path)
    if not file.exists():
        print(f"check_flow: {path} is missing")
        sys.exit(1)
    return file.read_text()


def figure(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        print(f"check_flow: no {what} figure")
        sys.exit(1)
    return float(match.group(1))


# read the open items
pending = []
path = pathlib.Path(args.pending)
if path.exists():
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])
print(f"check_flow: {len(pending)} pending rows")
slack_listed = any(row.startswith(f"{args.name}:slack") for row in pending)
routing_listed = any(row.startswith(f"{args.name}:routing") for row in pending)

# collect the figures; a missing one fails
place = read(args.place)
route = read(args.route)
results = [
    ("placed setup WNS, ps", figure(place, r"setup WNS at slow, ps\s+(-?[\d.]+)", "placed setup"), slack_listed),
    ("routed setup WNS at slow, ps", figure(route, r"setup\s+slow\s+WNS\s+(-?[\d.]+)", "routed setup"), slack_listed),
    ("routed hold WNS at fast, ps", figure(route, r"hold\s+fast\s+WNS\s+(-?[\d.]+)", "routed hold"), slack_listed),
    ("routed shift hold WNS, ps", figure(route, r"hold\s+shift_fast\s+WNS\s+(-?[\d.]+)", "shift hold"), slack_listed),
]
markers = read(args.drc).count("violation type")
faults = figure(read(args.wiring), r"wiring faults\s+(\d+)", "wiring fault")

failed = False
for name, value, listed in results:
    state = "met" if value >= 0 else ("pending" if listed else "FAIL")
    print(f"check_flow: {name} {value:.1f}, {state}")
    failed |= state == "FAIL"
for name, value in (("router violations", markers), ("wiring faults", faults)):
    state = "met" if value == 0 else ("pending" if routing_listed else "FAIL")
    print(f"check_flow: {name} {value:.0f}, {state}")
    failed |= state == "FAIL"
sys.exit(1 if failed else 0)
