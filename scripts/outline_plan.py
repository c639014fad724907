#!/usr/bin/env python3
"""Outline of a smaller die from a placed layout: cell area by band and unit,
global-route usage by layer, the die on the site grid within an area goal
and an aspect window, and each band's depth at one target density.

Every figure comes from the inputs or the arguments; a missing section or a
line that cannot be read stops the script with an error.
"""
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L|rd_out.*)$")
UNIT = re.compile(r"^(u_[a-z0-9_]+)[./]")


def fail(message):
    sys.exit(f"outline_plan: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    if not sizes:
        fail("no MACRO sizes in the LEF files")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    statements = [s.strip() for s in match[2].split(";") if s.strip().startswith("-")]
    if len(statements) != int(match[1]):
        fail(f"{name} announces {match[1]} entries and holds {len(statements)}")
    return statements


def read_def(path, sizes):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    cells = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            fail(f"component not placed: {statement.split()[1]}")
        name, master = match[1].replace("\\", ""), match[2]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if match[5] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(match[3]) / dbu, int(match[4]) / dbu
        cells[name] = dict(master=master, box=(x, y, x + width, y + height), area=width * height)
    nets = []
    for statement in section(text, "NETS"):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        nets.append(pins)
    rows = [m.groups() for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        fail("the DEF has no ROW")
    core = (min(int(r[0]) for r in rows) / dbu, min(int(r[1]) for r in rows) / dbu,
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / dbu, None)
    return cells, nets, core


def units_by_fanout(cells, nets):
    """Each cell's unit: its own name's, else that of the first named cell its
    outputs reach, else that of the first named cell that drives it."""
    unit = {}
    for name in cells:
        match = UNIT.match(name)
        if match:
            unit[name] = match[1]
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for pins in nets:
        outs = [inst for inst, pin in pins if inst != "PIN" and OUTPUT_PINS.match(pin)]
        ins = [inst for inst, pin in pins if inst != "PIN" and not OUTPUT_PINS.match(pin)]
        for driver in outs:
            loads[driver].extend(ins)
            for load in ins:
                drivers[load].append(driver)
    for graph in (loads, drivers):
        frontier = [name for name in unit]
        while frontier:
            next_frontier = []
            for name in frontier:
                # walk backwards: a cell feeding a named cell joins its unit
                for other in (drivers if graph is loads else loads).get(name, ()):
                    if other not in unit and other in cells:
                        unit[other] = unit[name]
                        next_frontier.append(other)
            frontier = next_frontier
    return unit


def read_usage(path):
    """Layer, resource, demand and usage of a global-route congestion table."""
    text = Path(path).read_text()
    usage = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            usage[match[1]] = dict(resource=int(match[2]), demand=int(match[3]), percent=float(match[4]),
                                   over=f"{match[5]} / {match[6]} / {match[7]}")
    if not usage:
        fail(f"no layer rows in the usage table of {path}")
    return usage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the reference layout")
    parser.add_argument("--macros", required=True, help="the reference's macro band report")
    parser.add_argument("--groute", required=True, help="the reference's global-route usage table")
    parser.add_argument("--release", required=True, help="memory release folder (lef/)")
    parser.add_argument("--area-goal", type=float, required=True)
    parser.add_argument("--aspect", type=float, nargs=2, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--site", type=float, nargs=2, required=True, help="site width and row height")
    parser.add_argument("--band-height", type=float, required=True)
    parser.add_argument("--macro-columns", type=float, required=True, help="sum of the macro columns' widths")
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--back-gap", type=float, required=True)
    parser.add_argument("--channel-min", type=float, required=True)
    parser.add_argument("--track-step", type=float, required=True, help="grid of the band's south edge")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lefs = [platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "asap7sc7p5t_28_SL_1x_220121a.lef"]
    lefs += sorted(Path(args.release, "lef").glob("*.lef"))
    sizes = lef_sizes(lefs)
    cells, nets, _ = read_def(args.def_file, sizes)

    band = Path(args.macros).read_text()
    core = re.search(r"^core, um\s+([\d.]+) x ([\d.]+)", band, re.M)
    box = re.search(r"^band, um\s+([\d.]+) x ([\d.]+) from \(([\d.]+), ([\d.]+)\)", band, re.M)
    channel = re.search(r"^channel, um\s+([\d.]+)", band, re.M)
    if not (core and box and channel):
        fail(f"{args.macros} lacks the core, band or channel line")
    core_width, core_height = float(core[1]), float(core[2])
    band_y0 = float(box[4])
    band_y1 = band_y0 + float(box[2])
    core_y0 = args.margin
    core_y1 = core_y0 + core_height
    ref_channel = float(channel[1])

    # cell area by band and unit; taps and macros apart
    unit = units_by_fanout(cells, nets)
    bands = ("north", "channels", "south")
    area = defaultdict(float)
    taps = defaultdict(float)
    macros = 0.0
    unnamed = 0.0
    for name, cell in cells.items():
        x0, y0, x1, y1 = cell["box"]
        if cell["master"].startswith("fakeram"):
            macros += cell["area"]
            continue
        centre = (y0 + y1) / 2
        where = "north" if centre >= band_y1 else "south" if centre < band_y0 else "channels"
        if cell["master"].startswith("TAPCELL"):
            taps[where] += cell["area"]
            continue
        owner = unit.get(name)
        if owner is None:
            owner = "(no unit reached)"
            unnamed += cell["area"]
        area[(where, owner)] += cell["area"]

    out = []
    say = out.append
    say("Outline of the compact die, worked out by scripts/outline_plan.py (generated; do not edit)")
    say("")
    say(f"reference layout: {args.def_file}")
    say(f"reference core {core_width:.3f} x {core_height:.3f} um, band {float(box[1]):.3f} x {float(box[2]):.3f} um "
        f"from y = {band_y0:.3f}, channels {ref_channel:.3f} um")
    north_depth = core_y1 - band_y1
    south_depth = band_y0 - core_y0
    say(f"reference band depths: north {north_depth:.3f} um, south {south_depth:.3f} um")
    say("")
    say("placed standard-cell area by band and unit, um2 (taps apart; a gate counts to the unit of the")
    say("first named register, clock gate or macro that it feeds, else to that of one that feeds it)")
    units = sorted({owner for _, owner in area})
    say(f"{'unit':20s} " + " ".join(f"{b:>10s}" for b in bands) + f" {'total':>10s}")
    for owner in units:
        row = [area[(b, owner)] for b in bands]
        say(f"{owner:20s} " + " ".join(f"{v:10.1f}" for v in row) + f" {sum(row):10.1f}")
    totals = {b: sum(v for (w, _), v in area.items() if w == b) for b in bands}
    say(f"{'all cells':20s} " + " ".join(f"{totals[b]:10.1f}" for b in bands) + f" {sum(totals.values()):10.1f}")
    say(f"{'taps':20s} " + " ".join(f"{taps[b]:10.1f}" for b in bands) + f" {sum(taps.values()):10.1f}")
    widths = {"north": core_width, "south": core_width, "channels": args.channels * ref_channel}
    depths = {"north": north_depth, "south": south_depth, "channels": float(box[2])}
    say("density, cells and taps over the band's area: " + ", ".join(
        f"{b} {100 * (totals[b] + taps[b]) / (widths[b] * depths[b]):.1f}%" for b in bands))
    if unnamed > 0.02 * sum(totals.values()):
        fail(f"{unnamed:.1f} um2 of cells reach no named cell")
    say("")

    # global-route usage of the reference
    usage = read_usage(args.groute)
    say("reference global-route usage by layer: resource and demand in tracks, usage, and the tracks over")
    say("the derated capacity (most on one horizontal edge / on one vertical edge / in all)")
    for layer, row in usage.items():
        say(f"  {layer:3s} {row['resource']:8d} {row['demand']:8d} {row['percent']:6.2f}%   {row['over']}")
    say("")

    # every die on the grid within the goal and the aspect window
    site, row = args.site
    low, high = args.aspect
    fits = []
    for rows in range(int(100 / row), int(400 / row)):
        height = rows * row + 2 * args.margin
        for sites in range(int(100 / site), int(500 / site)):
            width = sites * site + 2 * args.margin
            if width * height <= args.area_goal + 1e-9 and low <= width / height <= high:
                fits.append((width * height, rows, sites, width, height))
    if not fits:
        fail("no die on the grid meets the goal and the aspect window")
    fits.sort(reverse=True)
    say(f"largest dies on the grid within {args.area_goal} um2 and {low} to {high}, core margin {args.margin} um:")
    say(f"  {'die area':>10s} {'rows':>5s} {'sites':>6s} {'die, um':>18s} {'aspect':>7s} {'channel':>8s}")
    chosen = None
    for die_area, rows, sites, width, height in fits[:8]:
        core_w = sites * site
        channel_width = (core_w - args.macro_columns - args.channels * args.back_gap) / args.channels
        channel_width = int(channel_width / site + 1e-9) * site
        say(f"  {die_area:10.1f} {rows:5d} {sites:6d} {width:8.3f} x {height:7.3f} {width / height:7.4f} {channel_width:8.3f}")
        if chosen is None and channel_width >= args.channel_min:
            chosen = (die_area, rows, sites, width, height, channel_width)
    if chosen is None:
        fail("none of the largest dies holds the band")
    die_area, rows, sites, width, height, channel_width = chosen
    core_w, core_h = sites * site, rows * row
    say("")
    say(f"chosen: the largest, core {sites} sites x {rows} rows = {core_w:.3f} x {core_h:.3f} um, "
        f"die {width:.3f} x {height:.3f} um = {die_area:.1f} um2 "
        f"({100 * die_area / (241.056 * 162.270):.2f}% of 241.056 x 162.270), aspect {width / height:.4f}")
    say(f"band: {args.channels} channels of {channel_width:.3f} um beside {args.macro_columns} um of macro columns "
        f"and {args.channels} back gaps of {args.back_gap} um; at the {args.channel_min} um minimum it needs "
        f"{args.macro_columns + args.channels * (args.channel_min + args.back_gap):.1f} um")
    say(f"tracks: {100 * (core_w / core_width - 1):+.1f}% across (vertical), {100 * (core_h / core_height - 1):+.1f}% "
        f"up (horizontal) against the reference core")

    # band depths at one density: north and south share what the band leaves
    rows_left = core_h - args.band_height
    channel_area = args.channels * channel_width * args.band_height
    spill = max(0.0, totals["channels"] + taps["channels"] - channel_area * (totals["channels"] + taps["channels"])
                / (widths["channels"] * depths["channels"]))
    north_need = totals["north"] + taps["north"] * core_w / core_width
    south_need = totals["south"] + taps["south"] * core_w / core_width
    density = (north_need + south_need + spill) / (core_w * rows_left)
    north = north_need / (density * core_w)
    south = rows_left - north
    south_snapped = int(south / args.track_step + 0.5) * args.track_step
    say("")
    say(f"rows beside the band: {core_h:.3f} - {args.band_height} = {rows_left:.3f} um "
        f"(reference {north_depth + south_depth:.3f} um, {100 * (rows_left / (north_depth + south_depth) - 1):+.1f}%)")
    say(f"channel cells at the reference's channel density that no longer fit: {spill:.1f} um2, shared by the bands")
    say(f"one density for both bands: ({north_need:.1f} + {south_need:.1f} + {spill:.1f}) / "
        f"({core_w:.3f} x {rows_left:.3f}) = {100 * density:.1f}%")
    say(f"north depth {north_need:.1f} / ({density:.4f} x {core_w:.3f}) = {north:.3f} um; south {south:.3f} um, "
        f"on the {args.track_step} um grid {south_snapped:.3f} um (north {rows_left - south_snapped:.3f} um)")
    say(f"at the reference's split ({south_depth:.3f} of {north_depth + south_depth:.3f} south) the north band "
        f"would be {rows_left * north_depth / (north_depth + south_depth):.3f} um, at "
        f"{100 * north_need / (core_w * rows_left * north_depth / (north_depth + south_depth)):.1f}% against "
        f"{100 * south_need / (core_w * rows_left * south_depth / (north_depth + south_depth)):.1f}% in the south")
    print("\n".join(out))


if __name__ == "__main__":
    main()
