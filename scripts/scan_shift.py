#!/usr/bin/env python3
# Scan shift check of a gate netlist

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
BENCH_PORTS = ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_in", "scan_out")
CLOCK_PORTS = ("clk", "reg_clk")
FLOP_DELAY = "0.02"


class CheckError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


# parse the netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = []
        self.aliases = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if modules != ["btb"]:
            raise CheckError(f"{self.path}: expected module btb alone, found {modules or 'none'}")
        header = re.search(r"\bmodule\s+btb\s*\(.*?\)\s*;", text, re.S)
        end = text.find("endmodule", header.end())
        if end < 0:
            raise CheckError(f"{self.path}: no endmodule")
        body_start = header.end()
        body = text[body_start:end]
        position = 0
        for statement in body.split(";"):
            offset = position
            position += len(statement) + 1
            words = statement.strip()
            if not words:
                continue
            try:
                self.statement(words)
            except CheckError as error:
                line = text.count("\n", 0, body_start + offset + len(statement) - len(statement.lstrip())) + 1
                raise CheckError(f"{self.path}:{line}: {error}: {words[:120]}")

    def statement(self, words):
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_]\w*)$", words)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind == "inout":
                raise CheckError("inout port")
            if kind != "wire":
                width = (int(high), int(low)) if high else None
                self.ports[name] = (kind, width)
            return
        if words.startswith("assign"):
            match = re.match(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", words)
            if not match:
                raise CheckError("unparsed assign")
            self.aliases.append((match[1], match[2]))
            return
        match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", words, re.S)
        if not match:
            raise CheckError("unparsed statement")
        cell, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\s]+|\{[^}]*\})?)\s*\)", pins):
            connections[pin[1]] = pin[2].strip()
        rest = re.sub(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\s]+|\{[^}]*\})?)\s*\)", "", pins)
        if rest.replace(",", "").strip():
            raise CheckError("unparsed pin list")
        self.cells.append((cell, name, connections))

    def bit(self, port, index):
        """Name of one bit of a port as the instance pins write it."""
        kind, width = self.ports[port]
        return f"{port}[{index}]" if width else port


# generate the cell models

def kit_modules(kit_dir):
    """Module and primitive texts of the kit's RVT models, by base name."""
    modules = {}
    primitives = []
    files = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CheckError(f"no RVT models in {kit_dir}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)" + KIT_SUFFIX + r"\b.*?^endmodule\b", text, re.M | re.S):
            modules[match[1]] = match[0]
        for match in re.finditer(r"^`ifdef _udp_def_\w+_\n`else\n.*?^endprimitive\n`endif", text, re.M | re.S):
            primitives.append(match[0])
    return modules, primitives


def functional(text, sequential):
    """A kit model without its timing gates and checks, as a zero-delay function."""
    # The timing checks drive the delayed copies of the inputs. Without them
    # those nets float, so tie each copy to its pin.
    inputs = [pin for pin, direction in port_directions(text).items() if direction == "input"]
    delayed = [pin for pin in inputs if re.search(rf"\bdelayed_{pin}\b", text)]
    text = re.sub(r"^\s*// Timing\b.*?^\s*endspecify\s*\n", "", text, flags=re.M | re.S)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*\n", "", text, flags=re.M | re.S)
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    # Delay the flop outputs slightly. The clock tree has zero delay, and a
    # flop whose clock passes more buffers than its driver's could otherwise
    # take the new value in an event-driven simulator.
    if sequential:
        text = re.sub(r"^(\s*)buf \((\w+), (int_fwire_\w+)\);", rf"\1buf #{FLOP_DELAY} (\2, \3);", text, flags=re.M)
    return text.replace("endmodule", ties + "endmodule") if ties else text


def port_directions(text):
    """Pin directions of one module, from plain or ANSI port declarations."""
    directions = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\b(input|output)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*(?=[;)]|\b(?:input|output)\b)", text):
        for name in match[2].split(","):
            name = name.strip()
            if name:
                directions[name] = match[1]
    return directions


def cell_role(text):
    """buffer, inverter or None, from a single-gate model body."""
    gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(", text, re.M)
    body = re.findall(r"^\s*(buf|not)\s*\((\w+),\s*(\w+)\);", text, re.M)
    if len(gates) != 1 or len(body) != 1:
        return None
    return "buffer" if body[0][0] == "buf" else "inverter"


def write_models(netlist, kit_dir, sim_dir, build):
    used = sorted({cell for cell, _, _ in netlist.cells})
    connected = {cell for cell, _, pins in netlist.cells if pins}
    modules, primitives = kit_modules(kit_dir)
    project = {path.stem: path for path in Path(sim_dir).glob("*.v")}
    generated = []
    files = []
    directions = {}
    roles = {}
    missing = []
    for cell in used:
        if cell in project:
            text = project[cell].read_text()
            files.append(project[cell])
            directions[cell] = port_directions(text)
            continue
        base = next((cell[: -len(flavour)] for flavour in FLAVOURS if cell.endswith(flavour)), None)
        if base in modules:
            text = modules[base].replace(base + KIT_SUFFIX, cell)
            text = functional(text, sequential="altos_" in text)
            generated.append(f"`celldefine\n{text}\n`endcelldefine\n")
            directions[cell] = port_directions(text)
            roles[cell] = cell_role(text)
        elif PHYSICAL_ONLY.match(cell) and cell not in connected:
            generated.append(f"module {cell};\nendmodule\n")
            directions[cell] = {}
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells of the netlist: {' '.join(missing)}")
    path = build / "models.v"
    path.write_text("`timescale 1ns/10ps\n\n" + "\n".join(primitives) + "\n\n" + "\n".join(generated))
    say(f"wrote {path}: {len(generated)} generated models, {len(files)} from {sim_dir}")
    return [path] + files, directions, roles


# trace the chains

class Tracer:
    def __init__(self, netlist, directions, roles):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        self.roles = roles
        for index, (cell, name, pins) in enumerate(netlist.cells):
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{cell} {name}: pin {pin} is not in the cell's model")
                if not net or net.startswith("{"):
                    continue
                if direction == "input":
                    self.loads.setdefault(net, []).append((index, pin))
                else:
                    self.driver[net] = (index, pin)
        self.fanout = {}
        self.source = {}
        for target, source in netlist.aliases:
            self.fanout.setdefault(source, []).append(target)
            self.source[target] = source
        self.outputs = {netlist.bit("scan_out", number) for number in range(CHAINS)}

    def ends(self, net):
        """SI pins and scan outputs reached from net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, parity))
            for index, pin in self.loads.get(net, []):
                cell, name, pins = self.netlist.cells[index]
                role = self.roles.get(cell)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity))
                elif role and pin == "A" and pins.get("Y"):
                    stack.append((pins["Y"], parity ^ (role == "inverter")))
            stack.extend((alias, parity) for alias in self.fanout.get(net, []))
        return found

    def describe(self, end):
        kind, item, _ = end
        return item if kind == "port" else f"SI of {self.netlist.cells[item][1]}"

    def chain(self, number, taken):
        """Flops, output parity and any break of one chain, from scan_in."""
        net = self.netlist.bit("scan_in", number)
        flops = []
        parity = 0
        while True:
            found = self.ends(net)
            where = f"after {len(flops)} flops, net {net}"
            if flops:
                where += f" from QN of {self.netlist.cells[flops[-1]][1]}"
            if not found:
                return flops, parity, f"{where} reaches no SI pin and no scan_out"
            if len(found) > 1:
                return flops, parity, f"{where} forks to {', '.join(self.describe(end) for end in found[:4])}"
            kind, item, step = found[0]
            parity ^= step
            if kind == "port":
                if item != self.netlist.bit("scan_out", number):
                    return flops, parity, f"{where} reaches {item}"
                return flops, parity, None
            if item in taken:
                return flops, parity, f"{where} reaches {self.netlist.cells[item][1]} of chain {taken[item]} again"
            taken[item] = number
            flops.append(item)
            parity ^= 1
            net = self.netlist.cells[item][2].get("QN")
            if not net:
                return flops, parity, f"{self.netlist.cells[item][1]} has no QN net"

    def clock(self, index):
        """Clock port and inversion seen at a flop's CLK pin."""
        cell, name, pins = self.netlist.cells[index]
        net = pins.get("CLK")
        inverted = 0
        for _ in range(1000):
            if net in self.netlist.ports and self.netlist.ports[net][0] == "input":
                return net, inverted
            if net in self.source:
                net = self.source[net]
                continue
            if net not in self.driver:
                return f"undriven net {net}", inverted
            driver, pin = self.driver[net]
            driver_cell, driver_name, driver_pins = self.netlist.cells[driver]
            role = self.roles.get(driver_cell)
            if role:
                inverted ^= role == "inverter"
                net = driver_pins.get("A")
            elif CLOCK_GATE.match(driver_cell):
                net = driver_pins.get("CLK")
            else:
                return f"{driver_cell} {driver_name}", inverted
        return f"a loop at {net}", inverted


def trace(netlist, tracer):
    taken = {}
    chains = []
    for number in range(CHAINS):
        flops, parity, fault = tracer.chain(number, taken)
        clocks = {}
        for index in flops:
            clocks.setdefault(tracer.clock(index), index)
        clock = None
        if len(clocks) == 1:
            (port, inverted), = clocks
            if port in CLOCK_PORTS and not inverted:
                clock = port
        if fault is None and clock is None:
            seen = ", ".join(f"{port}{' inverted' if inverted else ''} at {netlist.cells[index][1]}"
                             for (port, inverted), index in list(clocks.items())[:3])
            fault = f"flops are not all on the rising edge of clk or reg_clk: {seen}"
        chains.append({"number": number, "flops": flops, "length": len(flops), "parity": parity,
                       "clock": clock or "none", "fault": fault})
        state = f"length {len(flops)}, {'inverting' if parity else 'non-inverting'}, on {clock}" if fault is None \
            else f"BROKEN {fault}"
        say(f"chain {number}: {state}")

    scan_flops = {index for index, (cell, _, _) in enumerate(netlist.cells) if SCAN_FLOP.match(cell)}
    on_chains = set(taken)
    say(f"{len(scan_flops)} scan flops in the netlist, {len(on_chains)} on the chains")
    off_chains = sorted(scan_flops - on_chains)
    if off_chains:
        names = " ".join(netlist.cells[index][1] for index in off_chains[:5])
        say(f"FAIL {len(off_chains)} scan flops are on no chain, first {names}")
    return chains, len(off_chains)


# write and run the bench

def write_bench(netlist, chains, build, cycles, seed, template):
    missing = [port for port in BENCH_PORTS if port not in netlist.ports]
    if missing:
        raise CheckError(f"netlist has no port {' '.join(missing)}")
    values = {"clk": "1'b0", "reg_clk": "1'b0", "rst_n": "1'b0", "reg_rst_n": "1'b0", "scan_en": "1'b1"}
    lines = []
    for port, (kind, width) in sorted(netlist.ports.items()):
        span = f" [{width[0]}:{width[1]}]" if width else ""
        value = " = " + values.get(port, "'0") if kind == "input" else ""
        lines.append(f"  logic{span} {port}{value};")

    generator = random.Random(seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    stimulus_path = build / "stimulus.mem"
    stimulus_path.write_text("".join(f"{word:08b}\n" for word in stimulus))

    on_reg_clk = "".join("1" if chains[number]["clock"] == "reg_clk" else "0" for number in reversed(range(CHAINS)))
    text = Path(template).read_text()
    for key, value in (("CYCLES", str(cycles)), ("ON_REG_CLK", on_reg_clk), ("PORTS", "\n".join(lines)),
                       ("STIMULUS", str(stimulus_path.resolve()))):
        text = text.replace(f"@{key}@", value)
    if re.search(r"@\w+@", text):
        raise CheckError(f"{template}: placeholder left in the bench")
    bench = build / "btb_scan_shift_tb.sv"
    bench.write_text(text)
    return bench, stimulus


def simulate(command, files, build, timeout):
    file_list = build / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    words = [word.replace("{files}", str(file_list.resolve())).replace("{top}", "btb_scan_shift_tb")
             for word in shlex.split(command)]
    log = build / "sim.log"
    say(f"running {' '.join(words)}, log {log}")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=build)
        except FileNotFoundError as error:
            raise CheckError(f"simulator not found: {error}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulator timed out after {timeout} s, see {log}")
    text = log.read_text()
    say(f"simulator exit {process.returncode} after {time.monotonic() - start:.0f} s")
    if process.returncode != 0 or "BENCH DONE" not in text:
        tail = "\n".join(text.rstrip().splitlines()[-15:])
        raise CheckError(f"simulator failed (exit {process.returncode}, see {log}):\n{tail}")
    return text


def compare(chains, stimulus, text):
    samples = {}
    for match in re.finditer(r"^scan_out (\d+) ([01xzXZ]{8})$", text, re.M):
        samples[int(match[1])] = match[2].lower()
    if sorted(samples) != list(range(len(stimulus))):
        raise CheckError(f"simulator gave {len(samples)} samples of scan_out, expected {len(stimulus)}")

    say("chain  clock    length  parity     compared  mismatches  unknown  result")
    failed = 0
    for chain in chains:
        number, length = chain["number"], chain["length"]
        compared = mismatches = unknown = 0
        first = None
        if chain["fault"] is None:
            for cycle in range(length, len(stimulus)):
                seen = samples[cycle][CHAINS - 1 - number]
                expected = str((stimulus[cycle - length] >> number & 1) ^ chain["parity"])
                compared += 1
                if seen not in "01":
                    unknown += 1
                if seen != expected:
                    mismatches += 1
                    if first is None:
                        first = cycle
        passed = chain["fault"] is None and mismatches == 0 and compared > 0
        failed += not passed
        result = "PASS" if passed else "FAIL"
        if chain["fault"] is not None:
            result += " broken chain, not compared"
        elif first is not None:
            result += f" first mismatch at cycle {first}"
        parity = "inverting" if chain["parity"] else "non-inverting"
        say(f"{number:<5}  {chain['clock']:<7}  {length:<6}  {parity:<9}  {compared:<8}  {mismatches:<10}  "
            f"{unknown:<7}  {result}")
    return failed


# break a chain on purpose

def break_chain(netlist, chains, number, pin, path):
    """Copy of the netlist with one pin of the middle flop of a chain tied low."""
    flops = chains[number]["flops"]
    if not flops:
        raise CheckError(f"chain {number} has no flops to break")
    cell, name, pins = netlist.cells[flops[len(flops) // 2]]
    text = Path(netlist.path).read_text()
    found = re.search(rf"^\s*{re.escape(cell)}\s+{re.escape(name)}\s*\(", text, re.M)
    if not found:
        raise CheckError(f"cannot find {name} in {netlist.path}")
    start, end = found.start(), text.find(";", found.start())
    broken, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        raise CheckError(f"cannot find pin {pin} of {name} in {netlist.path}")
    path.write_text(text[:start] + broken + text[end:])
    say(f"chain {number}: tied {pin} of {name} (flop {len(flops) // 2 + 1} of {len(flops)}, was {pins[pin]}) "
        f"low in {path}")


def main():
    parser = argparse.ArgumentParser(description="Shift a random sequence through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("build")
    parser.add_argument("--sim-cmd", default=os.environ.get("SCAN_SIM_CMD"),
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--kit-models", default=os.environ.get("SCAN_KIT_MODELS"))
    parser.add_argument("--sim-models", default=str(REPO / "sim"))
    parser.add_argument("--template", default=str(REPO / "tb" / "btb_scan_shift_tb.sv.in"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--break", dest="break_pin", choices=("SI", "SE"),
                        help="tie this pin of the middle flop of --chain low in a copy, and check the copy")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--parity", help="each chain's expected output parity, as eight letters of i "
                        "(inverting) and n (non-inverting), chain 0 first")
    args = parser.parse_args()

    try:
        if not args.sim_cmd:
            raise CheckError("no simulator command (--sim-cmd or SCAN_SIM_CMD)")
        if not args.kit_models:
            raise CheckError("no kit model folder (--kit-models or SCAN_KIT_MODELS)")
        for path in (args.netlist, args.kit_models, args.sim_models, args.template):
            if not Path(path).exists():
                raise CheckError(f"missing {path}")
        build = Path(args.build)
        build.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()

        # trace the netlist as given
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        say(f"{len(netlist.cells)} instances, {len(netlist.ports)} ports")
        files, directions, roles = write_models(netlist, args.kit_models, args.sim_models, build)
        chains, off_chains = trace(netlist, Tracer(netlist, directions, roles))

        # swap in a copy with one flop cut off its chain
        if args.break_pin:
            if not 0 <= args.chain < CHAINS or chains[args.chain]["fault"]:
                raise CheckError(f"chain {args.chain} cannot be broken on purpose")
            copy = build / "broken.v"
            break_chain(netlist, chains, args.chain, args.break_pin, copy)
            say(f"reading {copy}")
            netlist = Netlist(copy)
            files, directions, roles = write_models(netlist, args.kit_models, args.sim_models, build)
            chains, off_chains = trace(netlist, Tracer(netlist, directions, roles))

        # shift twice the longest chain, and compare
        longest = max(chain["length"] for chain in chains)
        cycles = 2 * longest + 32
        bench, stimulus = write_bench(netlist, chains, build, cycles, args.seed, args.template)
        say(f"shifting {cycles} cycles, seed {args.seed}")
        text = simulate(args.sim_cmd, [*files, Path(netlist.path), bench], build, args.timeout)
        broken = compare(chains, stimulus, text)
        changed = 0

        # A chain whose parity changed still shifts, but a test program
        # written for the released chains would read it inverted.
        if args.parity:
            if not re.fullmatch(r"[in]{%d}" % CHAINS, args.parity):
                raise CheckError(f"--parity {args.parity} is not {CHAINS} letters of i and n")
            for chain in chains:
                wanted = args.parity[chain["number"]] == "i"
                kept = chain["fault"] is None and bool(chain["parity"]) == wanted
                say(f"chain {chain['number']} parity {'kept' if kept else 'CHANGED'}, "
                    f"{'inverting' if wanted else 'non-inverting'} expected")
                changed += not kept
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)

    # count one item a chain, and one for the flop count
    failed = broken + changed + (off_chains > 0)
    verdict = "PASS" if failed == 0 else "FAIL"
    say(f"{verdict} {CHAINS - broken} of {CHAINS} chains shift, {off_chains} scan flops on no chain, "
        + (f"{changed} chains changed parity, " if args.parity else "") + f"{time.monotonic() - start:.0f} s")
    items = CHAINS + 1 + (CHAINS if args.parity else 0)
    print(f"scan: {items - failed} passed, {failed} failed")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
