#!/usr/bin/env python3
# Added cells by cause

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
ROW_HEIGHT = 0.27
CAUSES = [
    (r"clkbuf_", "clock tree buffer"),
    (r"clkload", "clock tree dummy load"),
    (r"sram_clock_buffer_\d+$", "SRAM clock buffer"),
    (r"redirect_hold\d+$", "redirect hold delay"),
    (r"hold\d+$", "hold repair"),
    (r"input\d+$", "input port buffer"),
    (r"output\d+$", "output port buffer"),
    (r"load_slew\d+$", "slew repair"),
    (r"max_cap\d+$", "capacitance repair"),
    (r"max_length\d+$", "wire length repair"),
    (r"wire\d+$", "wire repair"),
    (r"fanout\d+$", "fanout repair"),
    (r"rebuffer\d+$", "setup repair, buffers"),
    (r"split\d+$", "setup repair, load split"),
    (r"clone\d+$|_clone\d*$", "setup repair, gate clone"),
    (r"remap\d+$", "setup repair, logic rebuilt"),
    (r"scan_out_buffer_\d+$", "scan out buffer"),
    (r"ANTENNA|diode", "antenna diode"),
]
HOLD_CLASSES = ("hold repair", "redirect hold delay")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][\w?]+|\d+)
  | (?P<symbol>[()\[\]{},;.#:=])
  | (?P<other>.)
""", re.S | re.X)
LIBERTY_TOKEN = re.compile(r'\b(cell|pin|direction)\s*(?:\(\s*"?([^"()\s]+)"?\s*\)|:\s*"?(\w+)"?\s*;)')
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


class InputError(Exception):
    pass


def say(text):
    print(f"cell_classes: {text}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain(word):
    return word[1:] if word.startswith("\\") else word


def read_text(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f"{path}: cannot read: {error}")


# views

def read_lef(path, masters):
    master = pin = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"class": None, "size": None, "pins": {}}
            masters[words[1]] = master
            name, pin = words[1], None
        elif master is None:
            continue
        elif words == ["END", name]:
            if master["class"] is None or master["size"] is None:
                raise InputError(f"{path} line {number}: {name} has no CLASS or SIZE")
            master = None
        elif words[0] == "CLASS" and master["class"] is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = None
        elif words[0] == "DIRECTION" and pin:
            master["pins"][pin] = words[1].lower()
    if master is not None:
        raise InputError(f"{path}: MACRO {name} never ends")


def read_liberty(path, directions):
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(read_text(path)):
        keyword, group, value = match.groups()
        if keyword == "cell":
            cell, pin = group, None
            directions.setdefault(cell, {})
        elif keyword == "pin" and group is not None:
            pin = group
        elif keyword == "direction" and cell and pin:
            directions[cell][pin] = value


# netlists

class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.nets = defaultdict(list)
        self.vectors = {}

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.nets[net].append((instance, pin))


def read_verilog(path):
    text = read_text(path)
    design = Design(path)
    statements, statement = [], []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise InputError(f"{path} line {text.count(chr(10), 0, match.start()) + 1}: cannot read '{match[0]}'")
        if kind == "name" and match[0] == "endmodule":
            statements.append(statement)
            statement = []
            continue
        statement.append((kind, match[0], match.start()))
        if match[0] == ";":
            statements.append(statement)
            statement = []
    if statement or not statements:
        raise InputError(f"{path}: the netlist ends inside a statement or holds none")

    modules = 0
    for tokens in statements:
        if not tokens:
            continue
        try:
            modules += read_statement(design, tokens)
        except (InputError, IndexError, ValueError) as error:
            line = text.count("\n", 0, tokens[0][2]) + 1
            raise InputError(f"{path} line {line}: {error or 'statement cut short'}")
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, expected one flat module")
    return design


def read_statement(design, tokens):
    words = [token[1] for token in tokens]
    if words[0] == "module":
        return 1
    if words[0] in ("input", "output", "inout", "wire"):
        index, bits = 1, [None]
        if words[1] == "[":
            high, low = int(words[2]), int(words[4])
            if words[3] != ":" or words[5] != "]":
                raise InputError("cannot read the range")
            bits = range(min(high, low), max(high, low) + 1)
            index = 6
        for word in words[index:-1]:
            if word == ",":
                continue
            name = plain(word)
            if bits != [None]:
                design.vectors[name] = bits
            if words[0] != "wire":
                for bit in bits:
                    port = name if bit is None else f"{name}[{bit}]"
                    design.ports[port] = (words[0], port)
        return 0
    if words[0] == "assign" or words[1] == "#":
        raise InputError(f"'{words[0]} {words[1]}' is not a plain instance")

    # MASTER NAME ( .PIN(NET), ... ) ;
    master, instance = words[0], plain(words[1])
    if tokens[1][0] not in ("name", "escaped") or words[2] != "(" or words[-2:] != [")", ";"]:
        raise InputError(f"cannot read the instance {instance}")
    design.masters[instance] = master
    index = 3
    while index < len(words) - 2:
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise InputError(f"cannot read a connection of {instance}")
        pin, index = words[index + 1], index + 3
        start = index
        while words[index] != ")":
            index += 1
        index += 1
        nets = connection_nets(tokens[start:index - 1], design.vectors)
        if nets is None:
            raise InputError(f"cannot read the net on {instance}/{pin}: {' '.join(words[start:index - 1])[:80]}")
        if len(nets) == 1:
            bits = [(pin, nets[0])]
        else:
            bits = [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
        for bit, net in bits:
            if net is not None:
                design.connect(instance, bit, net)
    return 0


def connection_nets(tokens, vectors):
    """Nets of a connection, most significant first; None for a constant bit."""
    words = [token[1] for token in tokens]
    if not words:
        return []
    if words[0] == "{" and words[-1] == "}":
        parts, part = [], []
        for token in tokens[1:-1]:
            if token[1] == ",":
                parts.append(part)
                part = []
            else:
                part.append(token)
        parts.append(part)
        nets = [connection_nets(part, vectors) for part in parts]
        if any(net is None for net in nets):
            return None
        return [bit for net in nets for bit in net]
    if len(tokens) == 1 and tokens[0][0] == "number":
        return [None]
    if len(tokens) == 1 and tokens[0][0] in ("name", "escaped"):
        name = plain(words[0])
        return [f"{name}[{bit}]" for bit in reversed(vectors[name])] if name in vectors else [name]
    if len(tokens) == 4 and tokens[0][0] in ("name", "escaped") and words[1] == "[" and words[3] == "]":
        return [f"{plain(words[0])}[{int(words[2])}]"]
    return None


def def_section(text, path, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        raise InputError(f"{path}: no {name} section")
    entries = [entry for entry in text[start.end():end].split(";") if entry.strip()]
    if len(entries) != int(start[1]):
        raise InputError(f"{path}: {name} declares {start[1]} entries, {len(entries)} read")
    return entries


def read_def(path):
    text = read_text(path)
    design = Design(path)

    # components, pins, then the nets' connections ahead of their wiring
    for entry in def_section(text, path, "COMPONENTS"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        design.masters[unescape(words[1])] = words[2]
    for entry in def_section(text, path, "PINS"):
        words = entry.split()
        if words[0] != "-" or "DIRECTION" not in words or "NET" not in words:
            raise InputError(f"{path}: cannot read the pin '{' '.join(words[:8])}'")
        port = unescape(words[1])
        design.ports[port] = (words[words.index("DIRECTION") + 1].lower(), unescape(words[words.index("NET") + 1]))
    for entry in def_section(text, path, "NETS"):
        words = entry.split("+", 1)[0].split()
        if words[0] != "-" or (len(words) - 2) % 4:
            raise InputError(f"{path}: cannot read the net '{' '.join(words[:8])}'")
        net = unescape(words[1])
        design.nets.setdefault(net, [])
        for index in range(2, len(words), 4):
            left, instance, pin, right = words[index:index + 4]
            if left != "(" or right != ")" or instance == "*":
                raise InputError(f"{path}: cannot read a connection of net {net}")
            if instance != "PIN":
                design.connect(unescape(instance), pin, net)
    return design


def read_design(path):
    say(f"reading {path}")
    design = read_def(path) if ".def" in Path(path).suffixes else read_verilog(path)
    say(f"{path}: {len(design.masters)} instances, {len(design.nets)} nets, {len(design.ports)} ports")
    return design


# power and activity

def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: not a power table, header '{lines[0] if lines else ''}'")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], float(fields[5]))
        except (ValueError, IndexError):
            raise InputError(f"{path} line {number}: cannot read '{line[:80]}'")
    return power


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY_LINE.fullmatch(line.strip())
        if match:
            try:
                activity[unescape(match[1])] = float(match[2])
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read '{line[:80]}'")
        elif "::so::activity(" in line and line.lstrip().startswith("set "):
            raise InputError(f"{path} line {number}: cannot read '{line[:80]}'")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# classes

def cause_of(name):
    for pattern, cause in CAUSES:
        if re.match(pattern, name):
            return cause
    return "other, " + re.sub(r"\d+", "N", name)


class Netlist:
    """Connectivity of one design with its views."""

    def __init__(self, design, masters, directions, added):
        self.design = design
        self.masters = masters
        self.added = added
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = defaultdict(list)
        for instance, pins in design.pins.items():
            cell = design.masters[instance]
            for pin, net in pins.items():
                direction = masters[cell]["pins"].get(pin) or directions.get(cell, {}).get(pin)
                if direction is None:
                    raise InputError(f"no direction for pin {pin} of {cell} ({instance})")
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs.setdefault(instance, net)
        self.port_loads = defaultdict(list)
        for port, (direction, net) in design.ports.items():
            if direction == "input":
                self.drivers.setdefault(net, ("PORT", port))
            else:
                self.port_loads[net].append(port)

    def is_buffer(self, instance):
        return BUFFER.match(self.design.masters.get(instance, "")) is not None

    def origin(self, instance):
        """Driver ahead of the buffers and inverters in front of an instance."""
        for _ in range(256):
            driver = self.drivers.get(self.inputs.get(instance))
            if driver is None:
                return ("none", "")
            if driver[0] == "PORT" or not self.is_buffer(driver[0]):
                return driver
            instance = driver[0]
        raise InputError(f"buffer loop ahead of {instance}")

    def ends(self, instance):
        """Loads behind the buffers and inverters that follow an instance, and those buffers."""
        ends, buffers, stack = [], [], list(self.outputs.get(instance, []))
        while stack:
            net = stack.pop()
            ends += [("PORT", port) for port in self.port_loads.get(net, [])]
            for load, pin in self.loads.get(net, []):
                if self.is_buffer(load):
                    buffers.append(load)
                    stack += self.outputs.get(load, [])
                else:
                    ends.append((load, pin))
            if len(buffers) > 100000:
                raise InputError(f"buffer loop behind {instance}")
        return ends, buffers

    def cone(self, cells, depth=8, limit=5000):
        """Kinds of the first non-logic loads within a few levels of logic."""
        kinds, seen = set(), set(cells)
        for _ in range(depth):
            following = []
            for cell in cells:
                for net in self.outputs.get(cell, []):
                    kinds |= {"port"} if self.port_loads.get(net) else set()
                    for load, pin in self.loads.get(net, []):
                        kind = self.kind((load, pin))
                        if kind != "logic":
                            kinds.add(kind)
                        elif load not in seen and len(seen) < limit:
                            seen.add(load)
                            following.append(load)
            cells = following
        return kinds | ({"deep logic"} if cells else set())

    def group_of(self, driver):
        """Register or port group of a driver, indices taken out."""
        instance, pin = driver
        if instance == "PORT":
            return "port " + re.sub(r"\[\d+\]", "[*]", pin)
        if instance == "none" or self.kind(driver) not in ("flop", "si"):
            return "logic" if instance != "none" else "nothing"
        return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", instance))

    def kind(self, end):
        instance, pin = end
        if instance == "PORT":
            return "port"
        cell = self.design.masters[instance]
        if self.masters[cell]["class"].startswith("BLOCK"):
            return "sram"
        if FLOP.match(cell):
            return "si" if pin == "SI" else "flop"
        if GATE.match(cell):
            return "gate"
        return "logic"

    def place(self, instance):
        """Where a hold buffer sits, from the driver ahead and the loads behind."""
        driver = self.origin(instance)
        ends, _ = self.ends(instance)
        kinds = {self.kind(end) for end in ends}
        source = self.kind(driver) if driver[0] not in ("PORT", "none") else driver[0].lower()
        if source == "port":
            group = re.sub(r"\[\d+\]$", "", driver[1])
            if group.startswith("fe_redirect"):
                return driver, "redirect port, fe_redirect_*"
            return driver, ("scan, scan_in port to first SI" if kinds == {"si"} else f"input port {group}")
        if "port" in kinds:
            ports = {re.sub(r"\[\d+\]$", "", end[1]) for end in ends if end[0] == "PORT"}
            return driver, ("scan, last flop to scan_out" if ports == {"scan_out"} else
                            "output port " + ",".join(sorted(ports)))
        if kinds == {"si"}:
            return driver, "scan, flop to next SI" if source == "flop" else f"scan, {source} to SI"
        through = ""
        if "logic" in kinds:
            kinds = kinds - {"logic"} | self.cone([end[0] for end in ends if self.kind(end) == "logic"])
            through = " through logic"
        names = {"sram": "SRAM pins", "flop": "flop D", "si": "scan SI", "gate": "clock gate", "port": "port",
                 "deep logic": "deep logic"}
        target = "+".join(names[kind] for kind in sorted(kinds)) or "nothing"
        return driver, f"functional, {source} to {target}{through}"


def classify(synth, later, masters, directions):
    std = {name: cell for name, cell in later.masters.items() if is_standard(masters, cell)}
    physical = sum(1 for cell in later.masters.values() if masters[cell]["class"] in PHYSICAL)
    added = {name: cell for name, cell in std.items() if name not in synth.masters}
    netlist = Netlist(later, masters, directions, added)
    classes = defaultdict(list)
    for name in added:
        classes[cause_of(name)].append(name)
    places = {}
    for cause in HOLD_CLASSES:
        for name in classes.get(cause, []):
            places[name] = netlist.place(name)
    return std, physical, added, classes, places, netlist


def is_standard(masters, cell):
    return masters[cell]["class"].startswith("CORE") and masters[cell]["class"] not in PHYSICAL


def area(masters, cells):
    return sum(masters[cell]["size"][0] * ROW_HEIGHT for cell in cells)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    release = os.environ.get("RELEASE_DIR", str(REPO / "build/release"))
    parser = argparse.ArgumentParser(description="Cells added after synthesis, by the cause that added them")
    parser.add_argument("synth", help="synthesized netlist (.v)")
    parser.add_argument("later", nargs="+", help="later netlists (.v) or DEFs, in flow order; the last is reported in full")
    parser.add_argument("--power", help="instance power table (TSV) of the last netlist")
    parser.add_argument("--activity", help="pin activity (Tcl) of the last netlist")
    parser.add_argument("--lef", action="append", help="LEF with the cells' sizes (repeatable)")
    parser.add_argument("--liberty", action="append", help="Liberty with the cells' pin directions (repeatable)")
    parser.add_argument("--fanout", action="append", default=[], help="also count the buffers behind instances matching GLOB")
    parser.add_argument("--scan-links", help="write every SI link of the last netlist to this TSV")
    parser.add_argument("--top", type=int, default=10, help="busy nets and fanout nets to list")
    args = parser.parse_args()
    lefs = args.lef or [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"] + sorted(
        glob.glob(f"{release}/lef/*.lef"))
    liberties = args.liberty or sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_*.lib*"))

    try:
        # views
        masters, directions = {}, {}
        for path in lefs:
            say(f"reading {path}")
            read_lef(path, masters)
        if not liberties:
            raise InputError("no Liberty given or found")
        for path in liberties:
            say(f"reading {path}")
            read_liberty(path, directions)

        # stages
        synth = read_design(args.synth)
        rows = []
        for path in args.later:
            later = read_design(path)
            for design in (synth, later):
                unknown = sorted({cell for cell in design.masters.values() if cell not in masters})
                if unknown:
                    raise InputError(f"{design.path}: masters in no LEF: {', '.join(unknown[:5])}")
            say(f"classifying {path}")
            result = classify(synth, later, masters, directions)
            if path != args.later[-1]:
                result = result[:5] + (None,)
            rows.append((path, result))
        power = read_power(args.power) if args.power else None
        activity = read_activity(args.activity) if args.activity else None
        report(args, masters, synth, rows, power, activity)
    except InputError as error:
        say(f"FAIL {error}")
        sys.exit(1)


def report(args, masters, synth, rows, power, activity):
    path, (std, physical, added, classes, places, netlist) = rows[-1]
    later = netlist.design
    synth_std = {name: cell for name, cell in synth.masters.items() if is_standard(masters, cell)}
    removed = [name for name in synth_std if name not in std]
    changed = [name for name in synth_std if name in std and std[name] != synth_std[name]]
    swapped = {name for name in changed if FLOP.match(synth_std[name]) and std[name].startswith("SDF")}
    resized = [name for name in changed if name not in swapped]
    width = 56

    def watts(names):
        if power is None:
            return None
        total = 0.0
        for name in names:
            if name not in power:
                raise InputError(f"{args.power}: no power for {name}")
            if power[name][0] != later.masters[name]:
                raise InputError(f"{args.power}: {name} is {power[name][0]} there, {later.masters[name]} in {path}")
            total += power[name][1]
        return total

    def area_of(names, design=later):
        return area(masters, [design.masters[name] for name in names])

    def row(label, names, design=later):
        value = watts(names) if design is later else None
        text = "" if value is None else f" {value * 1e6:10.1f}"
        return f"{label:{width}s} {len(names):7d} {area_of(names, design):10.1f}{text}"

    def busy(names):
        densities = [pin_activity(activity, netlist, name) for name in names]
        moving = [d for d in densities if d > 0]
        return f"  busy {len(moving)}, mean {sum(moving) / len(moving) / 1e6 if moving else 0:.1f} M/s"

    # totals
    out = [f"Added cells, {args.synth} to {path}", "", f"{'netlist':{width}s} {'cells':>7s} {'area um2':>10s}"
           + (f" {'power uW':>10s}" if power else "")]
    out.append(row(args.synth, list(synth_std), synth))
    out.append(row(path, list(std)))
    out.append(row("  removed from synthesis", removed, synth))
    out.append(row("  added", list(added)))
    for label, names in (("  kept, scan flop swap", swapped), ("  kept, resized", resized)):
        delta = area(masters, [std[n] for n in names]) - area(masters, [synth_std[n] for n in names])
        out.append(f"{label:{width}s} {len(names):7d} {delta:+10.1f}")
    out.append(f"{'  physical cells, not counted':{width}s} {physical:7d}")

    # classes
    out += ["", f"{'class':{width}s} {'count':>7s} {'area um2':>10s}" + (f" {'power uW':>10s}" if power else "")]
    for cause in sorted(classes, key=lambda c: -len(classes[c])):
        out.append(row(cause, classes[cause]))
        groups = defaultdict(list)
        if cause in HOLD_CLASSES:
            for name in classes[cause]:
                groups[places[name][1]].append(name)
        elif cause.startswith("setup repair"):
            for name in classes[cause]:
                groups["behind " + netlist.group_of(netlist.origin(name))].append(name)
        ranked = sorted(groups, key=lambda g: -(watts(groups[g]) if power else len(groups[g])))
        if cause not in HOLD_CLASSES and len(ranked) > args.top:
            rest = [name for group in ranked[args.top:] for name in groups[group]]
            ranked = ranked[:args.top]
            groups["behind other drivers"] = rest
            ranked.append("behind other drivers")
        for group in ranked:
            out.append(row("  " + group, groups[group]) + (busy(groups[group]) if activity and cause in HOLD_CLASSES
                                                             else ""))

    # classes at each stage
    if len(rows) > 1:
        names = [Path(p).name for p, _ in rows]
        out += ["", "Count of each class at each stage", "", f"{'class':{width}s}" + "".join(f" {n:>10s}" for n in names)]
        for cause in sorted({c for _, r in rows for c in r[3]}, key=lambda c: -len(classes.get(c, []))):
            out.append(f"{cause:{width}s}" + "".join(f" {len(r[3].get(cause, [])):10d}" for _, r in rows))
            if cause in HOLD_CLASSES:
                labels = sorted({place for _, r in rows for _, place in r[4].values()})
                for label in labels:
                    counts = [sum(1 for n in r[3].get(cause, []) if r[4][n][1] == label) for _, r in rows]
                    if any(counts):
                        out.append(f"{'  ' + label:{width}s}" + "".join(f" {c:10d}" for c in counts))
        out.append(f"{'added, all':{width}s}" + "".join(f" {len(r[2]):10d}" for _, r in rows))

    # nets under hold buffers, by their buffers' power
    if activity is not None:
        nets = defaultdict(list)
        for name, (driver, place) in places.items():
            nets[(driver, place)].append(name)
        rank = (lambda item: -watts(item[1])) if power else (lambda item: -pin_activity(activity, netlist, item[1][0]))
        out += ["", "Nets under hold buffers, by the buffers' power", "",
                f"{'driver':44s} {'M/s':>8s} {'buffers':>7s} {'uW':>7s}  place"]
        for (driver, place), names in sorted(nets.items(), key=rank)[:args.top]:
            used = watts(names)
            out.append(f"{driver[0] + '/' + driver[1]:44s} {pin_activity(activity, netlist, names[0]) / 1e6:8.1f} "
                       f"{len(names):7d} {used * 1e6 if used is not None else 0:7.1f}  {place}")

    # fanout trees
    for pattern in args.fanout:
        roots = [name for name in later.masters if fnmatch.fnmatchcase(name, pattern)]
        if not roots:
            raise InputError(f"no instance of {path} matches {pattern}")
        trees = [(root, *netlist.ends(root)) for root in roots]
        buffers = [b for _, _, tree in trees for b in tree]
        repair = [b for b in buffers if b in added]
        out += ["", f"Fanout of {pattern}: {len(roots)} instances, {sum(len(t[1]) for t in trees)} loads",
                row("  buffers and inverters in the trees", buffers), row("  of them added after synthesis", repair),
                "  added by " + ", ".join(f"{c} {n}" for c, n in Counter(map(cause_of, repair)).most_common())]
        for root, ends, tree in sorted(trees, key=lambda t: -len(t[2]))[:args.top]:
            out.append(row(f"  {root}, {len(ends)} loads", tree))

    if args.scan_links:
        write_links(args.scan_links, netlist)
    print("\n".join(out))


def pin_activity(activity, netlist, name):
    cell = netlist.design.masters[name]
    pins = [pin for pin, net in netlist.design.pins[name].items() if net == netlist.inputs.get(name)]
    key = f"{name.replace('/', '.')}.{pins[0] if pins else '?'}"
    if key not in activity:
        raise InputError(f"no activity for {key} ({cell})")
    return activity[key]


def write_links(path, netlist):
    # one row per SI pin: launch, capture and the buffers between
    count = 0
    with open(path, "w") as handle:
        handle.write("launch\tcapture\tbuffers\thold_buffers\n")
        for instance, cell in netlist.design.masters.items():
            if not FLOP.match(cell) or "SI" not in netlist.design.pins[instance]:
                continue
            chain, net = [], netlist.design.pins[instance]["SI"]
            driver = netlist.drivers.get(net)
            while driver and driver[0] != "PORT" and netlist.is_buffer(driver[0]):
                chain.append(driver[0])
                driver = netlist.drivers.get(netlist.inputs.get(driver[0]))
            if driver is None:
                raise InputError(f"SI of {instance} has no driver")
            launch = driver[1] if driver[0] == "PORT" else driver[0]
            holds = sum(1 for b in chain if re.match(r"hold\d+$", b))
            handle.write(f"{launch}\t{instance}\t{len(chain)}\t{holds}\n")
            count += 1
    say(f"wrote {count} scan links to {path}")


if __name__ == "__main__":
    main()
