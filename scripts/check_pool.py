#!/usr/bin/env python3
"""Check the spare pool of one stage's layout.

Reads the stage's dump (flow/btb/pool.tcl), the dump of the spares stage
as the plan, the pool's settings in flow/btb/config.tcl and the planned
change's table (flow/btb/spare_change.tsv), and checks:

- every planned spare is there, of its planned master, in its planned place
  and orientation, and fixed, and no spare was added;
- each cluster holds the mix of the settings;
- each logic spare is dont_touch, every input is on a tie cell of the
  pool, and its output drives nothing;
- each tie cell is dont_touch and its net too;
- each spare flop is not dont_touch, its D is on a TIELO, its clock comes
  from the clk port through buffers and inverters only (no clock gate), its
  scan enable from the scan_en port through buffers and inverters, neither
  of them inverted, and its QN drives only the chain: scan inputs of scan
  flops or a scan_out port, through buffers, delay cells and pairs of
  inverters (not checked on the unstitched plan);
- every standard cell has each kind within the reach, centre to centre;
- each tap of the planned change names a register, a register's pin or a
  port or kept net of the layout;
- the planned change maps onto the pool twice, each spare of either copy
  within the map reach of its taps' centre, the second copy from the
  spares that the first one left.

A line it cannot read, a missing section or a tap written as a cell name
of synthesis (numbered, or with its suffix) stops it with a failure. Exit 0
only when every item passes.
"""

import argparse
import math
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^(INV|CKINVDC)")
NUMBERED = re.compile(r"^_[0-9]+_$")
PIN = re.compile(r"^[A-Za-z][A-Za-z0-9_]*$")


def tcl_settings(path, names):
    """Values of 'set NAME VALUE' and 'set NAME { ... }' in a Tcl file."""
    text = open(path).read()
    values = {}
    for name in names:
        match = re.search(r"^set %s (.*)$" % re.escape(name), text, re.M)
        if not match:
            raise CheckError("%s: no setting %s" % (path, name))
        value = match.group(1).strip()
        if value.startswith("{"):
            start = match.start(1)
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        value = text[start + 1:index]
                        break
            else:
                raise CheckError("%s: %s has no closing brace" % (path, name))
        values[name] = value
    return values


def read_dump(path):
    dump = {"stage": None, "core": None, "spares": {}, "pins": defaultdict(dict), "paths": defaultdict(dict),
            "chains": {}, "cells": {}, "terms": defaultdict(dict), "nets": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "stage" and len(fields) == 2:
                    dump["stage"] = fields[1]
                elif kind == "core" and len(fields) == 5:
                    dump["core"] = tuple(float(value) for value in fields[1:])
                elif kind == "spare" and len(fields) == 10:
                    name, master, status, x, y, orient, dont_touch, cx, cy = fields[1:]
                    if dont_touch not in ("0", "1"):
                        raise ValueError("dont_touch flag")
                    dump["spares"][name] = {"master": master, "status": status, "x": float(x), "y": float(y),
                                            "orient": orient, "dont_touch": dont_touch == "1",
                                            "cx": float(cx), "cy": float(cy)}
                elif kind == "pin" and len(fields) == 8:
                    inst, pin, direction, net, driver, loads, net_dont_touch = fields[1:]
                    if net_dont_touch not in ("0", "1"):
                        raise ValueError("net dont_touch flag")
                    dump["pins"][inst][pin] = {"dir": direction, "net": net, "driver": driver,
                                               "loads": [] if loads == "-" else loads.split(","),
                                               "net_dont_touch": net_dont_touch == "1"}
                elif kind == "path" and len(fields) == 5:
                    inst, pin, masters, root = fields[1:]
                    dump["paths"][inst][pin] = ([] if masters == "-" else masters.split(","), root)
                elif kind == "chain" and len(fields) == 3:
                    dump["chains"][fields[1]] = fields[2].split(",") if fields[2] else []
                elif kind == "cell" and len(fields) == 5:
                    dump["cells"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif kind == "term" and len(fields) == 4:
                    dump["terms"][fields[1]][fields[2]] = fields[3]
                elif kind == "net" and len(fields) == 6:
                    name, named, count, x, y = fields[1:]
                    if named not in ("0", "1"):
                        raise ValueError("named flag")
                    dump["nets"][name] = {"named": named == "1", "count": int(count), "x": float(x), "y": float(y)}
                else:
                    raise ValueError("unknown record or field count")
            except ValueError as error:
                raise CheckError("%s:%d: cannot read the line (%s): %s" % (path, number, error, line[:120]))
    if dump["stage"] is None or dump["core"] is None:
        raise CheckError("%s: no stage or core record" % path)
    if not dump["spares"]:
        raise CheckError("%s: no spare cell at all" % path)
    if not dump["cells"]:
        raise CheckError("%s: no standard cell records" % path)
    return dump


def read_change(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise CheckError("%s:%d: wants part, kind, function and taps" % (path, number))
            taps = [tap.strip() for tap in fields[3].split(",")]
            for tap in taps:
                base, _, pin = tap.partition(":")
                if NUMBERED.match(base):
                    raise CheckError("%s:%d: tap %s is a name that synthesis numbered; name a register or net"
                                     % (path, number, tap))
                if "$" in base:
                    raise CheckError("%s:%d: tap %s carries synthesis's suffix; write the register as %s"
                                     % (path, number, tap, base.split("$")[0]))
                if not base or (":" in tap and not PIN.match(pin)):
                    raise CheckError("%s:%d: tap '%s' is not REGISTER, REGISTER:PIN or NET" % (path, number, tap))
            rows.append({"part": fields[0], "kind": fields[1], "function": fields[2], "taps": taps})
    if not rows:
        raise CheckError("%s: no rows" % path)
    return rows


def split_name(name, prefix):
    """cluster and kind of a spare's name: PREFIX_BAND_NN_KIND_I"""
    match = re.match(r"^%s_([a-z]+[0-9]*)_([0-9]+)_([a-z0-9]+)_([0-9]+)$" % re.escape(prefix), name)
    if not match:
        return None
    return "%s_%s_%s" % (prefix, match.group(1), match.group(2)), match.group(3)


def tap_resolver(dump):
    """Place of a tap, found by its register, register pin or net name."""
    registers = {}
    for name, (master, x, y) in dump["cells"].items():
        if SEQUENTIAL.match(master):
            registers.setdefault(name.split("$")[0], []).append(name)

    def net_note(name, count):
        return "net %s on %d pin%s" % (name, count, "" if count == 1 else "s")

    def resolve(tap):
        base, _, pin = tap.partition(":")
        cells = registers.get(base, [])
        if len(cells) > 1:
            return None, "tap %s matches %d registers (%s)" % (tap, len(cells), ", ".join(sorted(cells)[:3]))
        if pin:
            if not cells:
                return None, "tap %s names no register of the layout" % tap
            if not dump["terms"]:
                return None, "tap %s needs the registers' pins, and the dump has none (an older pool.tcl wrote it)" % tap
            net = dump["terms"].get(cells[0], {}).get(pin)
            if net is None:
                return None, "tap %s: %s has no data pin %s" % (tap, cells[0], pin)
            place = dump["nets"].get(net)
            if place is None:
                return None, "tap %s: net %s has no placed cell" % (tap, net)
            return (place["x"], place["y"]), net_note(net, place["count"])
        if cells:
            return dump["cells"][cells[0]][1:], "register %s" % cells[0]
        place = dump["nets"].get(base)
        if place is not None and place["named"]:
            return (place["x"], place["y"]), net_note(base, place["count"])
        if not dump["nets"]:
            return None, "tap %s is no register, and the dump has no nets (an older pool.tcl wrote it)" % tap
        return None, "tap %s names no register or net of the design in the layout" % tap

    return resolve


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--report")
    parser.add_argument("--unstitched", action="store_true", help="the plan itself: chains not yet stitched")
    args = parser.parse_args()

    lines = []
    failures = []

    def item(ok, label, detail=""):
        text = "%s  %s%s" % ("pass" if ok else "FAIL", label, (": " + detail) if detail else "")
        lines.append(text)
        if not ok:
            failures.append(label)

    try:
        settings = tcl_settings(args.config, ["spare_prefix", "spare_mix", "spare_reach", "spare_map_reach"])
        prefix = settings["spare_prefix"].strip()
        words = settings["spare_mix"].split()
        if len(words) % 4:
            raise CheckError("spare_mix wants kind, master, count and tie")
        mix = {}
        for index in range(0, len(words), 4):
            kind, master, count, tie = words[index:index + 4]
            mix[kind] = (master, int(count), tie)
        reach = float(settings["spare_reach"])
        map_reach = float(settings["spare_map_reach"])
        dump = read_dump(args.dump)
        plan = read_dump(args.plan)
        change = read_change(args.change)
    except (CheckError, OSError, ValueError) as error:
        print("check_pool: FAIL %s" % error)
        print("POOL FAIL")
        return 1

    spares = dump["spares"]
    lines.append("stage %s: %d spares, %d other standard cells" % (dump["stage"], len(spares), len(dump["cells"])))

    # against the plan
    missing = sorted(set(plan["spares"]) - set(spares))
    added = sorted(set(spares) - set(plan["spares"]))
    item(not missing, "every planned spare is there (%d planned)" % len(plan["spares"]),
         ", ".join(missing[:8]) + (" and %d more" % (len(missing) - 8) if len(missing) > 8 else ""))
    item(not added, "no spare beyond the plan", ", ".join(added[:8]))
    changed = []
    for name, planned in plan["spares"].items():
        spare = spares.get(name)
        if spare is None:
            continue
        for key in ("master", "x", "y", "orient"):
            if spare[key] != planned[key]:
                changed.append("%s %s %s -> %s" % (name, key, planned[key], spare[key]))
    item(not changed, "each spare keeps its planned master, place and orientation", "; ".join(changed[:6]))
    loose = [name for name, spare in spares.items() if spare["status"] != "FIRM"]
    item(not loose, "each spare is fixed (FIRM in the database, FIXED in DEF)", ", ".join(sorted(loose)[:8]))

    # clusters and mix
    clusters = defaultdict(lambda: defaultdict(list))
    unnamed = []
    for name, spare in spares.items():
        parts = split_name(name, prefix)
        if parts is None or parts[1] not in mix:
            unnamed.append(name)
            continue
        clusters[parts[0]][parts[1]].append(name)
    item(not unnamed, "each spare is named by prefix, band, cluster and kind", ", ".join(unnamed[:8]))
    wrong_mix = []
    for cluster, kinds in sorted(clusters.items()):
        for kind, (master, count, tie) in mix.items():
            have = [name for name in kinds.get(kind, []) if spares[name]["master"] == master]
            if len(have) != count:
                wrong_mix.append("%s has %d %s of %s, wants %d" % (cluster, len(have), kind, master, count))
    item(bool(clusters) and not wrong_mix, "each of %d clusters holds the mix" % len(clusters), "; ".join(wrong_mix[:6]))

    # ties and connections
    def kind_of(name):
        parts = split_name(name, prefix)
        return parts[1] if parts else None

    def is_tie(term, master_prefix):
        fields = term.split(":")
        return len(fields) == 3 and fields[1].startswith(master_prefix) and fields[0].startswith(prefix + "_")

    logic_bad, tie_bad, flop_bad = [], [], []
    for name, spare in sorted(spares.items()):
        kind = kind_of(name)
        if kind is None:
            continue
        pins = dump["pins"].get(name, {})
        if not pins:
            logic_bad.append("%s has no pin records" % name)
            continue
        if kind in ("tielo", "tiehi"):
            output = pins.get("L" if kind == "tielo" else "H")
            if not spare["dont_touch"]:
                tie_bad.append("%s is not dont_touch" % name)
            if output is None or output["net"] == "-" or not output["net_dont_touch"]:
                tie_bad.append("%s has no dont_touch net on its output" % name)
            continue
        if kind == "sdfh":
            if spare["dont_touch"]:
                flop_bad.append("%s is dont_touch" % name)
            d = pins.get("D")
            if d is None or not is_tie(d["driver"], "TIELO"):
                flop_bad.append("%s D is on %s, not a TIELO" % (name, d["driver"] if d else "nothing"))
            for pin, port in (("CLK", "port:clk"), ("SE", "port:scan_en")):
                path = dump["paths"].get(name, {}).get(pin)
                if path is None:
                    flop_bad.append("%s has no %s path record" % (name, pin))
                    continue
                masters, root = path
                gates = [master for master in masters if not (BUFFER.match(master) or INVERTER.match(master))]
                inverted = sum(1 for master in masters if INVERTER.match(master)) % 2
                if root != port or gates or inverted:
                    flop_bad.append("%s %s reaches %s%s through %s" % (
                        name, pin, root, " inverted" if inverted else "", ",".join(masters) or "its own net"))
            if not args.unstitched:
                chain = dump["chains"].get(name)
                if chain is None:
                    flop_bad.append("%s has no chain record" % name)
                    continue
                ends = []
                for entry in chain:
                    if entry.startswith("buffer:") or entry.startswith("inverter:"):
                        continue
                    if entry.endswith(":inverted"):
                        flop_bad.append("%s QN reaches %s through an odd number of inverters" % (name, entry[:-len(":inverted")]))
                        continue
                    if entry.startswith("port:scan_out"):
                        ends.append(entry)
                        continue
                    fields = entry.split(":")
                    if len(fields) == 3 and fields[1].startswith("SDFH") and fields[2] == "SI":
                        ends.append(entry)
                        continue
                    flop_bad.append("%s QN reaches %s" % (name, entry))
                if not ends:
                    flop_bad.append("%s QN reaches no scan input or scan_out" % name)
            continue
        # logic spares
        if not spare["dont_touch"]:
            logic_bad.append("%s is not dont_touch" % name)
        tie = mix[kind][2]
        for pin, record in sorted(pins.items()):
            if record["dir"] == "INPUT":
                want = "TIEHI" if tie == "hi" else "TIELO"
                if not is_tie(record["driver"], want):
                    logic_bad.append("%s %s is on %s, not a %s" % (name, pin, record["driver"], want))
            elif record["dir"] == "OUTPUT":
                if record["loads"]:
                    logic_bad.append("%s %s drives %s" % (name, pin, ",".join(record["loads"][:3])))
            else:
                logic_bad.append("%s %s has direction %s" % (name, pin, record["dir"]))
    item(not logic_bad, "logic spares: dont_touch, inputs on their tie, outputs unloaded", "; ".join(logic_bad[:6]))
    item(not tie_bad, "tie cells and their nets dont_touch", "; ".join(tie_bad[:6]))
    flop_label = "spare flops: not dont_touch, D on TIELO, clock from clk ungated, scan enable from scan_en, neither inverted"
    if not args.unstitched:
        flop_label += ", QN only into the chain"
    item(not flop_bad, flop_label, "; ".join(flop_bad[:6]))

    # reach of each kind from every standard cell, centre to centre: each
    # cell's clusters are taken nearest first, and a cluster can hold a
    # nearer instance only while its centre lies within its radius of the best
    members = defaultdict(lambda: defaultdict(list))
    for name, spare in spares.items():
        parts = split_name(name, prefix)
        if parts and parts[1] in mix and spare["master"] == mix[parts[1]][0]:
            members[parts[0]][parts[1]].append((spare["cx"], spare["cy"]))
    cluster_list = []
    for cluster, kinds in members.items():
        points = [point for kind_points in kinds.values() for point in kind_points]
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        radius = max(math.hypot(point[0] - cx, point[1] - cy) for point in points)
        cluster_list.append((cx, cy, radius, kinds))
    worst = {kind: (0.0, None) for kind in mix}
    reach_ok = bool(cluster_list)
    for cell, (master, x, y) in dump["cells"].items():
        ordered = sorted((math.hypot(cx - x, cy - y), radius, kinds) for cx, cy, radius, kinds in cluster_list)
        for kind in mix:
            best = None
            for centre_distance, radius, kinds in ordered:
                if best is not None and centre_distance - radius > best:
                    break
                for px, py in kinds.get(kind, ()):
                    distance = math.hypot(px - x, py - y)
                    if best is None or distance < best:
                        best = distance
            if best is None:
                best = float("inf")
            if best > worst[kind][0]:
                worst[kind] = (best, cell)
    worst_line = []
    for kind in mix:
        distance, cell = worst[kind]
        if distance > reach:
            reach_ok = False
        worst_line.append("%s %.1f" % (kind, distance))
        lines.append("      reach of %-6s %6.1f um, from %s" % (kind, distance, cell))
    item(reach_ok, "every standard cell has each kind within %.1f um" % reach, ", ".join(worst_line))

    # find each tap of the planned change by name
    places = {}
    lost = {}
    if not args.unstitched:
        resolve = tap_resolver(dump)
        for row in change:
            for tap in row["taps"]:
                if tap in places or tap in lost:
                    continue
                place, note = resolve(tap)
                if place is None:
                    lost[tap] = note
                    continue
                places[tap] = place
                lines.append("      tap %-32s %s, at (%.1f, %.1f)" % (tap, note, place[0], place[1]))
        item(not lost, "each tap names a register, a register's pin or a net (%d taps)" %
             len({tap for row in change for tap in row["taps"]}), "; ".join(list(lost.values())[:6]))

    # map the planned change twice, on a placed design
    used = set()
    map_bad = []
    if args.unstitched:
        lines.append("      not checked on the plan: the chains and the planned change, before placement")
    for copy in () if args.unstitched else (1, 2):
        for row in change:
            missing = [tap for tap in row["taps"] if tap not in places]
            if missing:
                map_bad.append("copy %d: %s %s not mapped, %s not found" % (copy, row["part"], row["kind"], ",".join(missing)))
                continue
            taps = [places[tap] for tap in row["taps"]]
            tx = sum(point[0] for point in taps) / len(taps)
            ty = sum(point[1] for point in taps) / len(taps)
            best = None
            for name, spare in spares.items():
                if kind_of(name) != row["kind"] or name in used or spare["master"] != mix.get(row["kind"], ("",))[0]:
                    continue
                distance = math.hypot(spare["cx"] - tx, spare["cy"] - ty)
                if best is None or distance < best[0]:
                    best = (distance, name)
            if best is None:
                map_bad.append("copy %d: no free %s for %s" % (copy, row["kind"], row["part"]))
                continue
            used.add(best[1])
            lines.append("      copy %d %-8s %-6s %-26s %5.1f um from (%.1f, %.1f)" % (
                copy, row["part"], row["kind"], best[1], best[0], tx, ty))
            if best[0] > map_reach:
                map_bad.append("copy %d: %s %s %.1f um from its taps" % (copy, row["part"], row["kind"], best[0]))
    if not args.unstitched:
        item(not map_bad, "the planned change maps twice, each spare within %.1f um of its taps" % map_reach,
             "; ".join(map_bad[:6]))

    # area, for the record
    lines.append("      pool: %d clusters, %d cells" % (len(clusters), len(spares)))

    verdict = "POOL PASS" if not failures else "POOL FAIL (%d items)" % len(failures)
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("# spare pool check of %s, written by scripts/check_pool.py\n" % args.dump)
            handle.write(text)
    sys.stdout.write(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
