#!/usr/bin/env python3
# Routing blockage over a block's outline in its abstract LEF

import argparse
import re
import sys
from pathlib import Path


def layer_rules(tech_lef):
    rules = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            rules.setdefault(layer, {})
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] in (["SPACING"], ["PITCH"], ["WIDTH"]) and len(words) >= 2:
            rules[layer].setdefault(words[0].lower(), float(words[1]))
    return rules


def subtract(outline, holes):
    """Cover the outline minus the holes with rectangles, band by band."""
    x0, y0, x1, y1 = outline
    cuts = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    rects = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        x = x0
        for left, right in spans:
            if left > x:
                rects.append((x, low, left, high))
            x = max(x, right)
        if x < x1:
            rects.append((x, low, x1, high))
    return rects


def shapes(block):
    found = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(v) for v in words[1:5])))
    return found


def check(args, layers, rules):
    """Each blocked layer is covered but for its pins, and every pin can be reached from outside."""
    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"lef_blockage: {args.lef} has no SIZE or no OBS")
    width, height = float(size[1]), float(size[2])
    blocked = shapes(obs[1])
    pins = [(name, shape) for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text[:obs.start()], re.M | re.S)
            for shape in shapes(body) if shape[0] in layers]
    failures = 0
    for layer in layers:
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for l, r in blocked if l == layer)
        holes = sum((r[2] - r[0] + 2 * rules[layer]["spacing"]) * (r[3] - r[1] + 2 * rules[layer]["spacing"])
                    for _, (l, r) in pins if l == layer)
        if area + 4 * holes < width * height * 0.999:
            print(f"lef_blockage: FAIL {layer} blocks {area:.1f} of {width * height:.1f} um2")
            failures += 1
    for name, (layer, (x0, y0, x1, y1)) in pins:
        spacing = rules[layer]["spacing"]
        on_edge = x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height
        near = [r for l, r in blocked if l == layer and r[0] < x1 + spacing and r[2] > x0 - spacing
                and r[1] < y1 + spacing and r[3] > y0 - spacing]
        if not on_edge or near:
            print(f"lef_blockage: FAIL pin {name} on {layer} is " + ("off the outline" if not on_edge else "closed by a blockage"))
            failures += 1
    print(f"lef_blockage: {args.lef}: {len(pins)} pins checked on {args.layers}, {failures} failures")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract to rewrite in place")
    parser.add_argument("--tech", required=True, help="technology LEF, for spacing and pitch")
    parser.add_argument("--layers", required=True, help="routing layers to block, such as M1-M7")
    parser.add_argument("--check", action="store_true", help="check the blockage and the pins' access, and write nothing")
    args = parser.parse_args()

    first, last = re.fullmatch(r"M(\d+)-M(\d+)", args.layers).groups()
    layers = [f"M{n}" for n in range(int(first), int(last) + 1)]
    rules = layer_rules(args.tech)
    for layer in layers:
        if "spacing" not in rules.get(layer, {}):
            sys.exit(f"lef_blockage: no spacing for {layer} in {args.tech}")
    if args.check:
        check(args, layers, rules)

    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef_blockage: no SIZE in {args.lef}")
    width, height = float(size[1]), float(size[2])
    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not obs:
        sys.exit(f"lef_blockage: no OBS in {args.lef}")

    # pin shapes on the blocked layers
    pins = {layer: [] for layer in layers}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text[:obs.start()], re.M | re.S):
        layer = None
        for line in pin[2].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in pins:
                pins[layer].append(tuple(float(v) for v in words[1:5]))
    print(f"lef_blockage: {sum(map(len, pins.values()))} pin shapes on {args.layers}")

    # Clear each pin by a pitch along the edge and a pitch inward, so that a
    # wire from outside can land on it at the layer's spacing.
    blocks = {}
    for layer in layers:
        clearance = rules[layer].get("pitch", 2 * rules[layer]["spacing"])
        holes = []
        for x0, y0, x1, y1 in pins[layer]:
            hole = [x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance]
            if x0 <= 0:
                hole[0] = 0.0
            if y0 <= 0:
                hole[1] = 0.0
            if x1 >= width:
                hole[2] = width
            if y1 >= height:
                hole[3] = height
            if not (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height):
                sys.exit(f"lef_blockage: a {layer} pin at {x0} {y0} is not on the outline")
            holes.append(tuple(hole))
        blocks[layer] = subtract((0.0, 0.0, width, height), holes)

    # keep the other layers' shapes as written
    kept = []
    layer = None
    for line in obs[2].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if layer not in layers:
            kept.append(line)
    indent = obs[1]
    lines = [f"{indent}OBS"]
    for layer in layers:
        lines.append(f"{indent}  LAYER {layer} ;")
        lines += [f"{indent}    RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in blocks[layer]]
    lines += kept
    lines.append(f"{indent}END")
    Path(args.lef).write_text(text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():])
    counts = ", ".join(f"{layer} {len(blocks[layer])}" for layer in layers)
    print(f"lef_blockage: {args.lef} blocked over {width} x {height} um ({counts} rectangles)")


if __name__ == "__main__":
    main()
