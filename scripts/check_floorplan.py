#!/usr/bin/env python3
# Floorplan and scan check of a placed design

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TARGET_UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SIDES = [
    (re.compile(r"^(fe_|clk$|rst_n$)"), "north"),
    (re.compile(r"^up_"), "south"),
    (re.compile(r"^(rp_|reg_clk$|reg_rst_n$)"), "west"),
    (re.compile(r"^scan_"), "east"),
]
MACRO_COUNT = 20
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def tcl_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    text = path.read_text()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match[1]] = match[2].strip("{}")
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def def_sections(text):
    """COMPONENTS, PINS, NETS and SPECIALNETS as lists of statements."""
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        body = match[1] if match else ""
        sections[name] = [s.strip() for s in body.split(";") if s.strip().startswith("-")]
    return sections


TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def nanometres(value):
    return round(value * 1000)


def abstract(path, design):
    """Size and pin shapes of a block's LEF abstract, in nanometres."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read the reference: {error}")
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_floorplan: {path} has no MACRO {design}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro[1], re.M)
    if not size:
        sys.exit(f"check_floorplan: {path} gives MACRO {design} no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", macro[1], re.M)
    if origin and (float(origin[1]), float(origin[2])) != (0, 0):
        sys.exit(f"check_floorplan: {path} puts the origin of {design} at {origin[1]} {origin[2]}, not at 0 0")

    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro[1], re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", pin[2], re.M)
        shapes, unread = [], []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin[2], re.M | re.S):
            layer = None
            for statement in (" ".join(s.split()) for s in port.split(";")):
                words = statement.split()
                if not words or words[0] == "CLASS":
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    x0, y0, x1, y1 = (nanometres(float(w)) for w in words[1:])
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                else:
                    unread.append(statement)
        if not shapes and not unread:
            unread.append("no PORT shape")
        pins[pin[1].replace("\\", "")] = dict(use=use[1] if use else "SIGNAL", shapes=sorted(shapes), unread=unread)
    if not pins:
        sys.exit(f"check_floorplan: {path} gives MACRO {design} no pin")
    return dict(size=(nanometres(float(size[1])), nanometres(float(size[2]))), pins=pins)


def pin_shapes(statement, dbu):
    """Absolute shapes of a DEF pin, in nanometres, and what could not be read."""
    text = " ".join(statement.split())
    parts = re.split(r" \+ PORT\b", text)
    ports = parts[1:] if len(parts) > 1 else parts
    shapes, unread = [], []
    for port in ports:
        if re.search(r"\+ (POLYGON|VIA)\b", port):
            unread.append("a POLYGON or VIA shape")
        layers = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if len(layers) != port.count("+ LAYER "):
            unread.append("a LAYER shape")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place or place[3] not in TURNS:
            unread.append("no placement" if not place else f"orientation {place[3]}")
            continue

        # turn each shape about the pin's point, then move it there
        x, y, turn = int(place[1]), int(place[2]), TURNS[place[3]]
        for layer, *corners in layers:
            x0, y0 = turn(int(corners[0]), int(corners[1]))
            x1, y1 = turn(int(corners[2]), int(corners[3]))
            box = [nanometres(v / dbu) for v in (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))]
            shapes.append((layer, tuple(box)))
    if not shapes and not unread:
        unread.append("no shape")
    return sorted(shapes), unread


def supply_shapes(statement, dbu, layers):
    """Wire and rectangle shapes of a DEF special net on the given layers, in nanometres, and what could not be read."""
    text = " ".join(statement.split())
    near = {LAYER_ORDER[i + step] for i, layer in enumerate(LAYER_ORDER) if layer in layers
            for step in (-1, 0, 1) if 0 <= i + step < len(LAYER_ORDER)}
    shapes, unread = [], []
    for part in re.split(r" (?=NEW |\+ (?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA) )", text)[1:]:
        rect = re.match(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
        if part.startswith("+ RECT ") and (not rect or rect[1] in layers):
            if not rect:
                unread.append("a RECT")
                continue
            x0, y0, x1, y1 = (int(v) for v in rect.groups()[1:])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append((rect[1], tuple(nanometres(v / dbu) for v in box)))
            continue
        if part.startswith("+ POLYGON ") and part.split()[2] in layers:
            unread.append(f"a POLYGON on {part.split()[2]}")
        if part.startswith(("+ RECT ", "+ POLYGON ", "+ VIA ")):
            continue

        # read layer, width, points and vias up to the next net attribute
        wire = re.match(r"(?:NEW|\+ (?:ROUTED|FIXED|COVER)|\+ SHIELD \S+) (\S+) (\d+)((?: \+ (?:SHAPE|MASK) \S+)*)(.*)", part)
        if not wire:
            unread.append(f"the wire '{part[:40]}'")
            continue
        layer, width = wire[1], int(wire[2])
        path = re.sub(r"\bMASK \d+ ", "", wire[4].split(" + ")[0])
        if layer not in near:
            continue
        if layer in layers and " + STYLE " in wire[4]:
            unread.append(f"a wire on {layer} with a STYLE")
            continue
        if layer in layers and width % 2:
            unread.append(f"a wire on {layer} {width} units wide, an odd number")
            continue

        # Special wires end flush with their points unless a point gives an extension, which is how
        # the abstract's rectangles are written. Segments after a via lie on another layer.
        items = re.findall(r"\( ([^)]*) \)|(\S+)", path)
        points, via = [], False
        for values, name in items:
            if name:
                via = True
                continue
            if via:
                unread.append(f"a path on {layer} that goes on past a via")
                break
            values = values.split()
            previous = points[-1] if points else (None, None, 0)
            if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", v) for v in values) \
                    or ("*" in values[:2] and not points) or (len(values) == 3 and values[2] == "*"):
                unread.append(f"the point ( {' '.join(values)} ) on {layer}")
                break
            point = tuple(previous[k] if values[k] == "*" else int(values[k]) for k in range(2)) \
                + (int(values[2]) if len(values) == 3 else 0,)
            points.append(point)
        if layer not in layers:
            continue
        if len(points) < 2 and not via:
            unread.append(f"a wire on {layer} without a segment")
        half = width // 2
        for (x0, y0, extension0), (x1, y1, extension1) in zip(points, points[1:]):
            if x0 == x1 and y0 != y1:
                (low, low_extension), (high, high_extension) = sorted(((y0, extension0), (y1, extension1)))
                box = (x0 - half, low - low_extension, x0 + half, high + high_extension)
            elif y0 == y1 and x0 != x1:
                (low, low_extension), (high, high_extension) = sorted(((x0, extension0), (x1, extension1)))
                box = (low - low_extension, y0 - half, high + high_extension, y0 + half)
            else:
                unread.append(f"a segment on {layer} from ( {x0} {y0} ) to ( {x1} {y1} )")
                continue
            shapes.append((layer, tuple(nanometres(v / dbu) for v in box)))
    return sorted(shapes), unread


def describe(shapes):
    return " ".join(f"{layer} ({' '.join(f'{v / 1000:g}' for v in box)})" for layer, box in shapes) or "nothing"


def cell_class(master):
    if master.startswith("FILLER"):
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("HB"):
        return "delay cells"
    if master.startswith(("BUF", "INV", "CKINV")):
        return "buffers and inverters"
    return "logic"


CLASSES = ("registers", "clock gates", "logic", "buffers and inverters", "delay cells", "taps")


def band_notes(checker, cells, macros, core):
    """Utilization over the core and in each band, with the cell area by class."""
    if not macros:
        checker.note("utilization by band", "no macro band")
        return
    band_y0 = min(m["box"][1] for m in macros)
    band_y1 = max(m["box"][3] for m in macros)
    band_x0 = min(m["box"][0] for m in macros)
    band_x1 = max(m["box"][2] for m in macros)
    width = core[2] - core[0]
    regions = {"north": width * (core[3] - band_y1), "south": width * (band_y0 - core[1]),
               "channels": (band_x1 - band_x0) * (band_y1 - band_y0)
               - sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
               + (width - (band_x1 - band_x0)) * (band_y1 - band_y0)}
    area = {(region, kind): 0.0 for region in regions for kind in CLASSES}
    for cell in cells:
        centre = (cell["box"][1] + cell["box"][3]) / 2
        region = "north" if centre >= band_y1 else "south" if centre < band_y0 else "channels"
        if cell_class(cell["master"]) is None:
            continue
        area[(region, cell_class(cell["master"]))] += (cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1])
    for region, room in regions.items():
        total = sum(area[(region, kind)] for kind in CLASSES)
        detail = ", ".join(f"{kind} {area[(region, kind)]:.0f}" for kind in CLASSES)
        checker.note(f"utilization of the {region} band",
                     f"{100 * total / room:.1f}% of {room:.0f} um2 free of macros ({detail}, um2)")
    total = sum(area.values())
    checker.note("standard-cell area by class", ", ".join(
        f"{kind} {sum(area[(r, kind)] for r in regions):.0f}" for kind in CLASSES) + f", in all {total:.0f} um2")


GROUPS = ("utilization", "outline", "macros", "pins", "layers", "scan")


class Checker:
    def __init__(self, groups):
        self.failures = 0
        self.passes = 0
        self.skipped = 0
        self.groups = groups
        self.group = None

    def check(self, ok, label, detail=""):
        if self.group and self.group not in self.groups:
            print(f"  SKIP  {label}: the {self.group} items are judged on another layout")
            self.skipped += 1
            return
        verdict = "PASS" if ok else "FAIL"
        print(f"  {verdict}  {label}" + (f": {detail}" if detail else ""))
        if ok:
            self.passes += 1
        else:
            self.failures += 1

    def note(self, label, detail):
        print(f"  NOTE  {label}: {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--floorplan", help="the floorplan stage's report")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reference", help="LEF abstract of the release whose die and pins the layout keeps")
    parser.add_argument("--order-reference",
                        help="LEF abstract whose signal pins' edges, layers and order along each edge the layout keeps")
    parser.add_argument("--die-goal", type=float, help="largest die area, um2")
    parser.add_argument("--die-aspect", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="window of the die's width over its height")
    parser.add_argument("--items", default=",".join(GROUPS),
                        help=f"groups of items to judge, of {', '.join(GROUPS)}")
    args = parser.parse_args()
    groups = set(args.items.split(","))
    if not groups <= set(GROUPS):
        sys.exit(f"check_floorplan: unknown item groups {sorted(groups - set(GROUPS))}")

    checker = Checker(groups)
    settings = tcl_settings(Path(args.config))
    shapes = set((Path(args.release) / "shapes.txt").read_text().split())
    platform = Path(__import__("os").environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lefs = args.lef or [platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "asap7sc7p5t_28_SL_1x_220121a.lef"]
    lefs += sorted(Path(args.release, "lef").glob("*.lef"))
    sizes = lef_sizes(lefs)

    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = def_sections(text)
    reference = order_reference = None
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if (args.reference or args.order_reference) and not design:
        sys.exit(f"check_floorplan: {args.def_file} names no DESIGN to look up in the reference")
    if args.reference:
        reference = abstract(args.reference, design[1])
    if args.order_reference:
        order_reference = abstract(args.order_reference, design[1])
    print(f"check_floorplan: {args.def_file}" + (f", against {args.reference}" if reference else ""))

    # rows give the core
    rows = [tuple(m.groups()) for m in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    site_height = 0.27
    core = [min(int(r[1]) for r in rows) / dbu, min(int(r[2]) for r in rows) / dbu,
            max(int(r[1]) + int(r[3]) * int(r[4]) for r in rows) / dbu,
            max(int(r[2]) for r in rows) / dbu + site_height]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # components by kind
    macros, cells = [], []
    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            checker.check(False, "every component is placed", statement.split()[1])
            continue
        name, master, x, y, orient = match[1], match[2], int(match[3]) / dbu, int(match[4]) / dbu, match[5]
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        entry = dict(name=name.replace("\\", ""), master=master, x=x, y=y, orient=orient,
                     halo=[int(v) / dbu for v in halo.groups()] if halo else None)
        width, height = sizes.get(master, (None, None))
        if width is None:
            checker.check(False, "every master has a LEF size", master)
            continue
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        entry["box"] = (x, y, x + width, y + height)
        (macros if master.startswith("fakeram") or master.startswith("fakeregfile") else cells).append(entry)

    # utilization: cells, taps and macros over the core
    checker.group = "utilization"
    area = sum((e["box"][2] - e["box"][0]) * (e["box"][3] - e["box"][1]) for e in cells + macros
               if not e["master"].startswith("FILLER"))
    utilization = 100 * area / (core_width * core_height)
    planned = None
    if args.floorplan:
        report = Path(args.floorplan).read_text()
        planned = re.search(r"utilization at first placement\s+([\d.]+)%", report)
    band_notes(checker, cells, macros, core)
    if reference:
        # record the figure only: the reference fixes the die, and with it the utilization
        figures = f"{utilization:.1f}% of the core, fillers left out"
        if planned:
            figures += f", floorplan report {planned[1]}% planned"
        checker.note("utilization of cells, taps and macros", figures)
        if args.floorplan and not planned:
            checker.check(False, "utilization figure in the floorplan report", "none found")
    else:
        checker.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"utilization within {UTILIZATION_TOLERANCE} points of {TARGET_UTILIZATION}%", f"{utilization:.1f}%")
        if args.floorplan:
            checker.check(bool(planned) and abs(float(planned[1]) - TARGET_UTILIZATION) <= 0.5,
                          "floorplan sized at 63%", planned[1] + "%" if planned else "no figure in the report")

    # outline shape and orientation
    checker.group = "outline"
    aspect = core_width / core_height
    checker.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE and core_width > core_height,
                  "core 1.5:1 with the long side north", f"{core_width:.3f} x {core_height:.3f} um, {aspect:.3f}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if args.die_goal is not None:
        checker.check(die_width * die_height <= args.die_goal + 1e-9, f"die within {args.die_goal} um2",
                      f"{die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2")
    if args.die_aspect:
        low, high = args.die_aspect
        checker.check(low <= die_width / die_height <= high and die_width > die_height,
                      f"die {low} to {high} wide over high, long side north", f"{die_width / die_height:.4f}")
    if reference:
        corners = re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"^DIEAREA (.*?);", text, re.M | re.S)[1])
        corners = [nanometres(int(v) / dbu) for corner in corners for v in corner]
        width, height = reference["size"]
        found = (f"{(corners[2] - corners[0]) / 1000:.3f} x {(corners[3] - corners[1]) / 1000:.3f} um"
                 f" from ({corners[0] / 1000:.3f}, {corners[1] / 1000:.3f})" if len(corners) == 4 else f"{len(corners) // 2} corners")
        checker.check(corners == [0, 0, width, height], f"die as in the reference, {width / 1000:.3f} x {height / 1000:.3f} um", found)
        margin = float(settings.get("core_margin", 0))
        inside = (len(corners) == 4 and core[0] >= corners[0] / 1000 + margin - 1e-3 and core[1] >= corners[1] / 1000 + margin - 1e-3
                  and core[2] <= corners[2] / 1000 - margin + 1e-3 and core[3] <= corners[3] / 1000 - margin + 1e-3)
        checker.check(inside, f"core inside the die by the {margin} um margin",
                      f"core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um")
    else:
        checker.check(float(settings.get("aspect_ratio", 0)) == ASPECT and float(settings.get("target_utilization", 0)) == 0.63,
                      "settings hold 1.5:1 and 63%", f"{settings.get('aspect_ratio')} and {settings.get('target_utilization')}")

    # macros: count, shapes, orientation, keep-outs
    checker.group = "macros"
    checker.check(len(macros) == MACRO_COUNT, f"{MACRO_COUNT} macros", str(len(macros)))
    foreign = sorted({m["master"] for m in macros if m["master"] not in shapes})
    checker.check(not foreign, "every macro is a shape of the release", ", ".join(foreign))
    withdrawn = sorted({m["name"] for m in macros if m["master"] == "fakeram7_256x256"})
    checker.check(not withdrawn, "no withdrawn shape", ", ".join(withdrawn))
    turned = [f"{m['name']} {ORIENTATIONS.get(m['orient'], m['orient'])}" for m in macros if m["orient"] not in ("N", "FN")]
    checker.check(not turned, "macros in R0 or MY only", ", ".join(turned))
    halo = float(settings.get("macro_halo", 0))
    no_halo = [m["name"] for m in macros if not m["halo"] or min(m["halo"]) < halo - 1e-6]
    checker.check(halo > 0 and not no_halo, f"a halo of {halo} um on every macro", ", ".join(no_halo))
    blockages = [tuple(int(v) / dbu for v in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", b).groups())
                 for b in sections["BLOCKAGES"] if "PLACEMENT" in b]
    uncovered = [m["name"] for m in macros if not any(
        b[0] <= m["box"][0] - halo + 1e-3 and b[1] <= m["box"][1] - halo + 1e-3 and
        b[2] >= m["box"][2] + halo - 1e-3 and b[3] >= m["box"][3] + halo - 1e-3 for b in blockages)]
    checker.check(not uncovered, "a placement blockage over every macro and its halo", ", ".join(uncovered))
    intruders = []
    for cell in cells:
        for macro in macros:
            box = macro["box"]
            if (cell["box"][0] < box[2] + halo - 1e-3 and cell["box"][2] > box[0] - halo + 1e-3 and
                    cell["box"][1] < box[3] + halo - 1e-3 and cell["box"][3] > box[1] - halo + 1e-3):
                intruders.append(cell["name"])
    checker.check(not intruders, "no cell inside a macro's keep-out", ", ".join(intruders[:5]))
    outside = [m["name"] for m in macros if m["box"][0] < core[0] - 1e-3 or m["box"][2] > core[2] + 1e-3
               or m["box"][1] < core[1] - 1e-3 or m["box"][3] > core[3] + 1e-3]
    checker.check(not outside, "macros inside the core", ", ".join(outside))

    # pins by side
    checker.group = "pins"
    wrong_side, pin_layers, signal_pins = [], {}, {}
    for statement in sections["PINS"]:
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "USE POWER" in statement or "USE GROUND" in statement:
            pin_layers.setdefault("supply", set()).add(layer[1] if layer else "none")
            continue
        pin_layers.setdefault("signal", set()).add(layer[1] if layer else "none")
        signal_pins[name.replace("\\", "")] = statement
        if not place:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = int(place[1]) / dbu, int(place[2]) / dbu
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda item: item[1])[0]
        wanted = next((s for pattern, s in SIDES if pattern.search(name.replace("\\", ""))), None)
        if wanted != side:
            wrong_side.append(f"{name} on the {side} edge, wanted {wanted}")
    checker.check(not wrong_side, "pins on the edge of their interface", "; ".join(wrong_side[:5]))

    # compare with the reference's signal pins
    if reference:
        wanted = {name: pin for name, pin in reference["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        missing = sorted(set(wanted) - set(signal_pins))
        added = sorted(set(signal_pins) - set(wanted))
        gaps = [f"{label} {len(names)}: " + ", ".join(names[:5]) for label, names in (("missing", missing), ("added", added)) if names]
        checker.check(not gaps, "the reference's signal pins, none missing or added", "; ".join(gaps) or f"{len(wanted)} in both")
        moved = []
        shared = sorted(set(wanted) & set(signal_pins))
        for name in shared:
            shapes, unread = pin_shapes(signal_pins[name], dbu)
            if unread or wanted[name]["unread"]:
                moved.append(f"{name} unread: " + ", ".join(unread + [f"reference {u}" for u in wanted[name]["unread"]]))
            elif shapes != wanted[name]["shapes"]:
                moved.append(f"{name} {describe(shapes)}, reference {describe(wanted[name]['shapes'])}")
        checker.check(bool(shared) and not moved, "signal pins on the reference's layer and rectangle",
                      f"{len(shared)} compared" + (f", {len(moved)} differ: " + "; ".join(moved[:3]) if moved else ""))

        # compare the reference's supply pins with the special nets' straps on the same layers
        supplies = {name: pin for name, pin in reference["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        layers = sorted({layer for pin in supplies.values() for layer, _ in pin["shapes"]})
        special = {s.split()[1].replace("\\", ""): s for s in sections["SPECIALNETS"]
                   if re.search(r"\+ USE (POWER|GROUND)\b", s)}
        differ, counts = [], []
        for name in sorted(set(supplies) | set(special)):
            wanted = supplies.get(name)
            if not wanted:
                differ.append(f"{name} is no supply pin of the reference")
                continue
            if name not in special:
                differ.append(f"{name} has no special net")
                continue
            shapes, unread = supply_shapes(special[name], dbu, set(layers))
            unread = unread + [f"reference {u}" for u in wanted["unread"]]
            if unread:
                differ.append(f"{name} unread: " + ", ".join(unread[:3]))
                continue
            missing = sorted((Counter(wanted["shapes"]) - Counter(shapes)).elements())
            added = sorted((Counter(shapes) - Counter(wanted["shapes"])).elements())
            if missing or added:
                differ.append(f"{name} {len(shapes)} against {len(wanted['shapes'])}, "
                              f"missing {describe(missing[:2])}, added {describe(added[:2])}")
            counts.append(f"{name} {len(shapes)}")
        checker.check(bool(supplies) and bool(layers) and not differ,
                      f"supply pins as the reference's {' '.join(layers) or 'supply'} straps",
                      "; ".join(differ[:3]) if differ else ", ".join(counts) + f" on {' '.join(layers)}"
                      if supplies else "the reference has no supply pin")

    # edge, layer and order along the edge, against the order reference
    checker.group = "pins"
    if order_reference:
        ref_width, ref_height = (v / 1000 for v in order_reference["size"])
        wanted = {name: pin for name, pin in order_reference["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        edge_of = {}
        problems = []
        for name, pin in sorted(wanted.items()):
            if pin["unread"] or len(pin["shapes"]) != 1:
                problems.append(f"reference {name} unread")
                continue
            layer, box = pin["shapes"][0]
            x, y = (box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000
            edge = min((("west", x), ("east", ref_width - x), ("south", y), ("north", ref_height - y)), key=lambda e: e[1])[0]
            edge_of[name] = (edge, layer, x if edge in ("north", "south") else y)
        found = {}
        for name, statement in signal_pins.items():
            shapes, unread = pin_shapes(statement, dbu)
            if unread or len(shapes) != 1:
                problems.append(f"{name} unread")
                continue
            layer, box = shapes[0]
            x, y = (box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000
            edge = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                       key=lambda e: e[1])[0]
            found[name] = (edge, layer, x if edge in ("north", "south") else y)
        missing = sorted(set(edge_of) - set(found))
        added = sorted(set(found) - set(edge_of))
        if missing or added:
            problems.append(f"missing {', '.join(missing[:3]) or 'none'}, added {', '.join(added[:3]) or 'none'}")
        for name in sorted(set(edge_of) & set(found)):
            if found[name][:2] != edge_of[name][:2]:
                problems.append(f"{name} on the {found[name][0]} edge on {found[name][1]}, "
                                f"reference {edge_of[name][0]} on {edge_of[name][1]}")
        for edge in ("north", "south", "west", "east"):
            ref_order = [n for n, _ in sorted(((n, e[2]) for n, e in edge_of.items() if e[0] == edge), key=lambda i: i[1])]
            new_order = [n for n, _ in sorted(((n, e[2]) for n, e in found.items() if e[0] == edge), key=lambda i: i[1])]
            if ref_order != new_order:
                first = next((k for k, (a, b) in enumerate(zip(ref_order, new_order)) if a != b), min(len(ref_order), len(new_order)))
                problems.append(f"{edge} edge order differs from position {first}: "
                                f"{' '.join(new_order[first:first + 2])}, reference {' '.join(ref_order[first:first + 2])}")
        counts = ", ".join(f"{edge} {sum(1 for e in found.values() if e[0] == edge)}" for edge in ("north", "south", "west", "east"))
        checker.check(bool(edge_of) and not problems, "signal pins keep the order reference's edge, layer and order",
                      "; ".join(problems[:4]) if problems else f"{len(edge_of)} pins: {counts}")

    # layers: signals up to M7, nothing but supply above
    checker.group = "layers"
    top = settings.get("signal_layers", "")
    checker.check(top == "M1-M7", "signal layers M1 to M7 in the settings", top)
    high = [layer for layer in pin_layers.get("signal", ()) if layer in ("M8", "M9", "Pad")]
    checker.check(not high, "no signal pin above M7", ", ".join(sorted(high)))
    signal_high = [s.split()[1] for s in sections["NETS"] if re.search(r"\b(M8|M9|Pad)\b", s)]
    checker.check(not signal_high, "no signal wire above M7", ", ".join(signal_high[:5]))
    supply_high = [s.split()[1] for s in sections["SPECIALNETS"]
                   if re.search(r"\b(M8|M9)\b", s) and "USE POWER" not in s and "USE GROUND" not in s]
    checker.check(not supply_high, "M8 and M9 carry power only", ", ".join(supply_high))
    checker.check(pin_layers.get("supply") == {"M9"}, "the block's supply pins on M9",
                  ", ".join(sorted(pin_layers.get("supply", {"none"}))))

    # scan: every flop a scan flop, each chain joined at both ends
    checker.group = "scan"
    plain = sorted({c["master"] for c in cells if re.match(r"(DFF|ASYNC_DFF)", c["master"])})
    checker.check(not plain, "every flip-flop is a scan flop", ", ".join(plain))
    scan_flops = {c["name"] for c in cells if c["master"].startswith("SDFH")}
    net_pins = {}
    for statement in sections["NETS"]:
        net = statement.split()[1]
        net_pins[net] = re.findall(r"\( (\S+) (\S+) \)", statement)
    si_connected = {inst.replace("\\", "") for pins in net_pins.values() for inst, pin in pins if pin == "SI"}
    se_connected = {inst.replace("\\", "") for pins in net_pins.values() for inst, pin in pins if pin == "SE"}
    open_si = sorted(scan_flops - si_connected)
    open_se = sorted(scan_flops - se_connected)
    checker.check(bool(scan_flops) and not open_si, "every scan flop's SI is joined", f"{len(open_si)} open")
    checker.check(bool(scan_flops) and not open_se, "every scan flop's SE is joined", f"{len(open_se)} open")
    masters = {c["name"]: c["master"] for c in cells}
    pin_net = {(inst.replace("\\", ""), pin): net for net, pins in net_pins.items() for inst, pin in pins}

    def loads_through_buffers(net, depth=0):
        """Cell pins that a net reaches, through buffers and inverters that repair put in."""
        found = []
        for inst, pin in net_pins.get(net, []):
            inst = inst.replace("\\", "")
            master = masters.get(inst, "")
            if inst == "PIN" or pin == "Y":
                continue
            if re.match(r"(BUF|INV|CKINV|HB)", master) and depth < 16:
                found += loads_through_buffers(pin_net.get((inst, "Y")), depth + 1)
            else:
                found.append((inst, pin))
        return found

    def driver_through_buffers(net, depth=0):
        for inst, pin in net_pins.get(net, []):
            inst = inst.replace("\\", "")
            master = masters.get(inst, "")
            if pin != "Y" and pin != "QN":
                continue
            if re.match(r"(BUF|INV|CKINV|HB)", master) and depth < 16:
                return driver_through_buffers(pin_net.get((inst, "A")), depth + 1)
            return (inst, pin, master)
        return None

    outputs = {"Y", "GCLK", "QN", "Q", "H", "L"}

    def net_driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN" or pin in outputs:
                return inst.replace("\\", ""), pin
        return None

    def clock_root(inst, depth=0):
        driver = net_driver(pin_net.get((inst, "CLK")))
        while driver and driver[0] != "PIN" and depth < 32:
            master = masters.get(driver[0], "")
            through = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
            if not through:
                return None
            driver = net_driver(pin_net.get((driver[0], through)))
            depth += 1
        return pin_net.get(driver) if driver else None

    def synchronizer_input(flop):
        driver = net_driver(pin_net.get((flop, "D")))
        for _ in range(16):
            if not driver:
                return False
            if driver[0] == "PIN":
                return True
            if driver[0] in scan_flops:
                return clock_root(driver[0]) != clock_root(flop)
            if not re.match(r"(BUF|INV|CKINV|HB)", masters.get(driver[0], "")):
                return False
            driver = net_driver(pin_net.get((driver[0], "A")))
        return False

    unjoined = []
    synchronizer_ends = []
    for index in range(8):
        start = next((n for n, p in net_pins.items() if ("PIN", f"scan_in[{index}]") in p), None)
        if not any(pin == "SI" and inst in scan_flops for inst, pin in loads_through_buffers(start)):
            unjoined.append(f"scan_in[{index}]")
        end = next((n for n, p in net_pins.items() if ("PIN", f"scan_out[{index}]") in p), None)
        driver = driver_through_buffers(end)
        if not driver or driver[1] != "QN" or driver[0] not in scan_flops:
            unjoined.append(f"scan_out[{index}]")
        elif synchronizer_input(driver[0]):
            synchronizer_ends.append(f"chain {index} on {driver[0]}")
    checker.check(not unjoined, "scan ports joined to the chains", ", ".join(unjoined))
    checker.check(not synchronizer_ends, "no chain ends on a synchronizer's first stage", ", ".join(synchronizer_ends))

    print(f"check_floorplan: {checker.passes} passed, {checker.failures} failed, {checker.skipped} left to another layout")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
