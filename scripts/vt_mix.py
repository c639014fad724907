#!/usr/bin/env python3
# Threshold-voltage mix of a netlist

import argparse
import gzip
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"_ASAP7_75t_(\w+)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SET_ASIDE = (("macros", re.compile(r"^fakeram")), ("taps", re.compile(r"^TAPCELL")),
             ("ties", re.compile(r"^TIE(HI|LO)")), ("fillers", re.compile(r"^FILLER")))
KEYWORDS = {"module", "macromodule", "input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
            "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "integer", "genvar"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][\w?]+|\d+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>[()\[\]{},;.#:=?+\-*/&|^~!<>@%])
  | (?P<other>.)
""", re.S | re.X)


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def kind_of(path):
    suffixes = [s for s in path.suffixes if s != ".gz"]
    if suffixes and suffixes[-1] in (".v", ".vg"):
        return "verilog"
    if suffixes and suffixes[-1] == ".def":
        return "def"
    text = read_text(path)
    if re.search(r"^\s*COMPONENTS \d+ ;", text, re.M):
        return "def"
    if re.search(r"^\s*module\s", text, re.M):
        return "verilog"
    raise Unreadable("neither a Verilog netlist nor a DEF")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def verilog_masters(text):
    """Master of every instance of a structural netlist."""
    masters = []

    # cut the token stream into statements
    statement = []
    statements = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        if kind == "symbol" and text.startswith("/*", match.start()):
            raise Unreadable(f"line {line_of(text, match.start())}: a comment that is never closed")
        if kind == "other":
            raise Unreadable(f"line {line_of(text, match.start())}: cannot read '{match[0]}'")
        if kind == "name" and match[0] == "endmodule":
            if statement:
                raise Unreadable(f"line {line_of(text, statement[0][2])}: statement without a ';' before endmodule")
            continue
        statement.append((kind, match[0], match.start()))
        if match[0] == ";":
            statements.append(statement)
            statement = []
    if statement:
        raise Unreadable(f"line {line_of(text, statement[0][2])}: statement without a ';' at the end of the file")

    # read each instance statement: MASTER [#(...)] NAME [range] (...) [, NAME (...)] ;
    for tokens in statements:
        if tokens[0][0] == "name" and tokens[0][1] in KEYWORDS:
            continue
        try:
            masters += statement_masters(tokens)
        except (Unreadable, IndexError) as error:
            raise Unreadable(f"line {line_of(text, tokens[0][2])}: {error or 'statement cut short'}")
    return masters


def statement_masters(tokens):
    if tokens[0][0] not in ("name", "escaped"):
        raise Unreadable(f"not an instance: {' '.join(t[1] for t in tokens[:6])}")
    master = tokens[0][1]
    masters = []
    index = 1
    if tokens[index][1] == "#":
        index = skip_group(tokens, index + 1)
    while True:
        if tokens[index][0] not in ("name", "escaped"):
            raise Unreadable(f"no instance name after {master}")
        index += 1
        if tokens[index][1] == "[":
            index = skip_group(tokens, index)
        if tokens[index][1] != "(":
            raise Unreadable(f"no connection list for an instance of {master}")
        index = skip_group(tokens, index)
        masters.append(master)
        if tokens[index][1] == ";":
            return masters
        if tokens[index][1] != ",":
            raise Unreadable(f"'{tokens[index][1]}' after an instance of {master}")
        index += 1


def skip_group(tokens, index):
    """Index past the bracketed group that opens at index."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    if tokens[index][1] not in pairs:
        raise Unreadable(f"expected a bracket, found '{tokens[index][1]}'")
    depth = 0
    for position in range(index, len(tokens)):
        value = tokens[position][1]
        if value in pairs:
            depth += 1
        elif value in pairs.values():
            depth -= 1
            if depth == 0:
                return position + 1
    raise Unreadable("unbalanced brackets")


def def_masters(path):
    """Master of every entry of a DEF's COMPONENTS section."""
    opener = gzip.open if path.suffix == ".gz" else open
    masters = []
    declared = None
    entry, start = "", 0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                header = re.match(r"\s*COMPONENTS\s+(\d+)\s*;\s*$", line)
                if header:
                    declared = int(header[1])
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                if entry.strip():
                    raise Unreadable(f"line {start}: entry without a ';' before END COMPONENTS")
                break

            # gather an entry up to its ';', then read it
            for piece in re.split(r"(;)", line):
                if piece == ";":
                    match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(\s+\+\s.*)?\s*", entry, re.S)
                    if not match:
                        text = " ".join(entry.split())[:80]
                        raise Unreadable(f"line {start}: cannot parse the COMPONENTS entry '{text} ;'")
                    masters.append(match[2])
                    entry = ""
                elif piece.strip():
                    if not entry:
                        start = number
                    entry += " " + piece
        else:
            raise Unreadable("no COMPONENTS section" if declared is None else "no END COMPONENTS")
    if len(masters) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} entries, {len(masters)} read")
    return masters


def tally(masters):
    # count by master
    counts = {}
    for master in masters:
        counts[master] = counts.get(master, 0) + 1

    # sort masters into flavours, set-asides and others
    flavours, aside, others, decaps = {}, {kind: 0 for kind, _ in SET_ASIDE}, {}, 0
    for master, count in counts.items():
        suffix = SUFFIX.search(master)
        kind = next((kind for kind, pattern in SET_ASIDE if pattern.match(master)), None)
        if kind == "macros":
            aside[kind] += count
        elif not suffix:
            others[master] = count
        elif kind:
            aside[kind] += count
        else:
            flavour = FLAVOURS.get(suffix[1], suffix[1])
            flavours[flavour] = flavours.get(flavour, 0) + count
            if master.startswith("DECAP"):
                decaps += count
    return flavours, aside, others, decaps


def judge(path, limit):
    """Report lines of one file and whether it holds the limit."""
    try:
        kind = kind_of(path)
        masters = def_masters(path) if kind == "def" else verilog_masters(read_text(path))
    except (OSError, UnicodeDecodeError, EOFError, Unreadable) as error:
        return [f"{path}: cannot read: {error}", f"{path}: FAIL, no count"], False

    flavours, aside, others, decaps = tally(masters)
    standard = sum(flavours.values())
    slvt = flavours.get("SLVT", 0)
    shares = {**{"SLVT": 0}, **flavours}
    mix = ", ".join(f"{name} {count} ({100 * count / standard if standard else 0:.1f}%)"
                    for name, count in sorted(shares.items()))
    kept = ", ".join(f"{kind} {count}" for kind, count in aside.items())
    lines = [f"{path}: {standard} standard cells, {mix}; set aside: {kept}"]
    if decaps:
        lines.append(f"{path}: decap cells, counted as standard cells: {decaps}")

    # judge the share, a netlist without cells or with unknown cells fails
    if others:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(others.items())[:5])
        more = ", ..." if len(others) > 5 else ""
        lines.append(f"{path}: FAIL, other masters, not library cells: {listed}{more}")
        return lines, False
    if not standard:
        lines.append(f"{path}: FAIL, no standard cell found")
        return lines, False
    share = 100 * slvt / standard
    if slvt * 100 > limit * standard:
        lines.append(f"{path}: FAIL, SLVT is {share:.1f}% of the standard cells, above {limit:.1f}%")
        return lines, False
    lines.append(f"{path}: PASS, SLVT is {share:.1f}% of the standard cells, limit {limit:.1f}%")
    return lines, True


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold-voltage flavour among the standard cells")
    parser.add_argument("netlists", nargs="+", type=Path, help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--max-percent", type=float, default=25.0, help="highest SLVT share, in percent")
    parser.add_argument("--out", type=Path, help="a copy of the report")
    args = parser.parse_args()
    if not 0 <= args.max_percent <= 100:
        parser.error(f"--max-percent {args.max_percent} is not a share")

    report = ["# generated by scripts/vt_mix.py"]
    failed = 0
    for path in args.netlists:
        lines, ok = judge(path, args.max_percent)
        failed += not ok
        for line in lines:
            print(f"vt_mix: {line}", flush=True)
        report += lines

    # sum up over the files
    if failed:
        summary = f"FAILED, files failing: {failed} of {len(args.netlists)}"
    else:
        files = f"{len(args.netlists)} file" + ("s" if len(args.netlists) > 1 else "")
        summary = f"PASS, {files} within {args.max_percent:.1f}% SLVT"
    print(f"vt_mix: {summary}")
    report.append(summary)
    if args.out:
        args.out.write_text("\n".join(report) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
