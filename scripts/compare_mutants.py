#!/usr/bin/env python3
# Mutant-by-mutant comparison of two benches

import argparse
import csv
import sys

VERDICTS = {"caught", "survived", "equivalent", "set aside"}
COUNTED = {"caught", "survived"}
DRAWS = ("all", "control")


def read_mutants(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"compare_mutants: cannot read {path}: {error}")
    if not rows:
        sys.exit(f"compare_mutants: {path} lists no mutant")
    mutants = {}
    for line, row in enumerate(rows, start=2):
        number, draw, verdict, change = (row.get(key) for key in ("number", "draw", "verdict", "change"))
        if None in (number, draw, verdict, change) or not number.isdigit():
            sys.exit(f"compare_mutants: {path}:{line}: row not understood: {row}")
        if verdict not in VERDICTS or draw not in DRAWS:
            sys.exit(f"compare_mutants: {path}:{line}: unknown draw or verdict '{draw}', '{verdict}'")
        mutants[int(number)] = (draw, verdict, change, row.get("run") or "")
    return mutants


def rate(mutants, draw):
    counted = [m for m in mutants.values() if m[0] == draw and m[1] in COUNTED]
    caught = sum(1 for m in counted if m[1] == "caught")
    return caught, len(counted)


def compare(label, old_path, new_path, equal=False):
    old = read_mutants(old_path)
    new = read_mutants(new_path)
    problems = []
    notes = []

    # with the same RTL and bench, every mutant must come out as before
    if equal:
        for number in sorted(set(old) | set(new)):
            before = old[number][1] if number in old else "not drawn"
            after = new[number][1] if number in new else "not drawn"
            if before != after:
                change = (old.get(number) or new.get(number))[2]
                problems.append(f"mutant {number} is {before} in the old file and {after} in the new one: {change}")

    # same draw on both sides
    for number in sorted(set(old) & set(new)):
        if old[number][0] != new[number][0] or old[number][2] != new[number][2]:
            problems.append(f"mutant {number} differs between the files: {old[number][2]!r} against {new[number][2]!r}")

    # The command replaces a mutant that its own analysis sets aside or proves
    # equivalent within a time limit, so a loaded machine can keep one as a
    # survivor and draw no replacement. Only the old bench's catches must be
    # in both files.
    for number in sorted(set(old) ^ set(new)):
        side, name = (old, "old") if number in old else (new, "new")
        note = f"mutant {number} is only in the {name} file ({side[number][1]})"
        if side is old and side[number][1] == "caught":
            problems.append(f"{note}, so its catch cannot be compared: {side[number][2]}")
        else:
            notes.append(f"{note}: {side[number][2]}")
    for number in sorted(set(old) & set(new)):
        if old[number][1] != new[number][1] and "caught" not in (old[number][1], new[number][1]):
            notes.append(f"mutant {number} is {old[number][1]} in the old file and {new[number][1]} in the new one: {old[number][2]}")

    # every old catch kept
    lost = [n for n in sorted(set(old) & set(new)) if old[n][1] == "caught" and new[n][1] != "caught"]
    gained = [n for n in sorted(set(old) & set(new)) if old[n][1] != "caught" and new[n][1] == "caught"]
    for number in lost:
        problems.append(f"mutant {number} caught by the old bench ({old[number][3]}) is {new[number][1]} with the new one: {old[number][2]}")

    print(f"draw {label}")
    for draw in DRAWS:
        old_caught, old_total = rate(old, draw)
        new_caught, new_total = rate(new, draw)
        print(f"  {draw:8s} old bench {old_caught} of {old_total}, new bench {new_caught} of {new_total}")
    for note in notes:
        print(f"  note {note}")
    for number in gained:
        print(f"  newly caught {number} ({new[number][3]}): {new[number][2]}")
    for number in sorted(new):
        if new[number][1] == "survived":
            print(f"  survives {number} ({new[number][0]}): {new[number][2]}")
    for problem in problems:
        print(f"  FAIL {problem}")
    if not problems:
        print(f"  pass every mutant that the old bench caught, the new one catches ({len([n for n in old if old[n][1] == 'caught'])})")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="compare the verdicts of two benches on the same draws of mutants")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "OLD_CSV", "NEW_CSV"),
                        help="a draw's label, then mutants.csv of the old bench and of the new one")
    parser.add_argument("--equal", action="store_true",
                        help="every mutant must have the same verdict in both files, not only the old catches")
    args = parser.parse_args()
    results = [compare(*pair, equal=args.equal) for pair in args.pair]
    print("COMPARE PASS" if all(results) else "COMPARE FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
