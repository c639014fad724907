#!/usr/bin/env python3
# Lubango-BTB power estimate

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BENCH_SOURCES = ("rtl/btb_pkg.sv", "model/btb_model.sv", "tb/btb_tb_pkg.sv", "tb/btb_tb.sv")
BENCH_INCLUDES = ("tb", "model", "rtl")
BENCH_SCOPE = ("bench", "dut")
CLOCK_PORTS = ("clk", "reg_clk")
HELD_LOW = ("scan_en",)
MIN_ANNOTATED_PERCENT = 95
# The sign-off adds 34.12 mW of SRAM full-rate estimates to the Liberty
# total, so logic is compared with the total less the SRAMs' own Liberty
# leakage (12 x 0.1289 mW).
SRAM_LEAKAGE_MW = 1.5468
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class EstimateError(Exception):
    pass


def say(text):
    print(f"power: {text}", flush=True)


def run(command, log, what, cwd=REPO, env=None):
    say(f"{what}: {' '.join(shlex.quote(str(word)) for word in command)}")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=env).returncode
        except OSError as error:
            raise EstimateError(f"{what}: cannot start {command[0]}: {error}")
    seconds = time.monotonic() - start
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail), file=sys.stderr)
        raise EstimateError(f"{what} failed with status {status} after {seconds:.1f} s, log {log}")
    say(f"{what}: done in {seconds:.1f} s, log {log}")
    return seconds


# read the netlist

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.wires = set()
        self.cells = []
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", self.path.read_text(), flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if modules != ["btb"]:
            raise EstimateError(f"{path}: expected module btb alone, found {modules or 'none'}")
        header = re.search(r"\bmodule\s+btb\s*\(.*?\)\s*;", text, re.S)
        end = text.find("endmodule", header.end())
        if end < 0:
            raise EstimateError(f"{path}: no endmodule")
        for statement in text[header.end():end].split(";"):
            words = statement.strip()
            if words:
                self.statement(words)

    def statement(self, words):
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_]\w*)$", words)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = plain(name)
            if kind == "wire":
                if high:
                    raise EstimateError(f"{self.path}: bus wire {name} is not expected in a flat netlist")
                self.wires.add(name)
            elif kind == "inout":
                raise EstimateError(f"{self.path}: inout port {name}")
            else:
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = kind
            return
        match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", words, re.S)
        if not match:
            raise EstimateError(f"{self.path}: unparsed statement: {words[:120]}")
        cell, name, body = match.groups()
        pins = {}
        pattern = r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)"
        for pin in re.finditer(pattern, body):
            nets = pin[2].strip()
            if nets.startswith("{"):
                pins[pin[1]] = [plain(net) for net in re.findall(r"\\\S+|[^\s,{}]+", nets)]
            elif nets:
                pins[pin[1]] = [plain(nets)]
        if re.sub(pattern, "", body).replace(",", "").strip():
            raise EstimateError(f"{self.path}: unparsed pin list of {name}")
        self.cells.append((cell, plain(name), pins))

    def nets(self):
        return self.wires | set(self.ports)


def plain(name):
    """A name as the trace and the timer write it: no escape, no trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def simulation_netlist(source, target):
    """The netlist without its physical-only cells, which have neither pins nor models."""
    text = Path(source).read_text()
    kept, count = re.subn(r"^[ \t]*(?:FILLER|TAPCELL|DECAP)\w*[ \t]+\S+[ \t]*\(\);[ \t]*\n", "", text, flags=re.M)
    Path(target).write_text(kept)
    return count


# cell models

def kit_modules(kit_dir):
    modules = {}
    files = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise EstimateError(f"no RVT cell models in {kit_dir}")
    for path in files:
        for match in re.finditer(r"^module\s+(\w+)" + KIT_SUFFIX + r"\b.*?^endmodule\b", path.read_text(), re.M | re.S):
            modules[match[1]] = match[0]
    return modules


def flop_model(cell, base):
    """Zero-delay flop models, since the simulator has no UDP tables."""
    edge = "posedge" if re.match(r"^(SDFH|DFFH)", base) else "negedge"
    if base.startswith(("SDFH", "SDFL")):
        return (f"module {cell} (output reg QN, input D, SE, SI, CLK);\n"
                f"  always @({edge} CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if re.match(r"^DFF[HL]QN", base):
        return f"module {cell} (output reg QN, input D, CLK);\n  always @({edge} CLK) QN <= ~D;\nendmodule\n"
    if re.match(r"^DFF[HL]Q", base):
        return f"module {cell} (output reg Q, input D, CLK);\n  always @({edge} CLK) Q <= D;\nendmodule\n"
    return None


def write_models(cells, kit_dir, sim_dir, target):
    modules = kit_modules(kit_dir)
    own = {path.stem: path for path in Path(sim_dir).glob("*.v")}
    texts = []
    files = []
    outputs = {}
    missing = []
    for cell in sorted(cells):
        if cell in own:
            files.append(own[cell])
            outputs[cell] = output_pins(own[cell].read_text())
            continue
        flavour = next((flavour for flavour in FLAVOURS if cell.endswith(flavour)), "")
        base = cell[: -len(flavour)] if flavour else cell
        text = flop_model(cell, base)
        if re.match(r"^ICGx\d+$", base) and f"ICGx1{flavour}" in own:
            # The clock gate sizes differ only in drive, so each takes the
            # project's x1 model under its own name.
            text = own[f"ICGx1{flavour}"].read_text().replace(f"ICGx1{flavour}", cell)
        elif text is None and flavour and base in modules and "altos_" not in modules[base]:
            text = modules[base].replace(base + KIT_SUFFIX, cell)
            text = re.sub(r"^\s*// Timing\b.*?^\s*endspecify\s*\n", "", text, flags=re.M | re.S)
        if text is None:
            missing.append(cell)
            continue
        texts.append(text)
        outputs[cell] = output_pins(text)
    if missing:
        raise EstimateError(f"no simulation model for {len(missing)} cells: {' '.join(missing)}")
    Path(target).write_text("`timescale 1ns/1ps\n\n" + "\n".join(texts))
    return [Path(target)] + files, outputs


def output_pins(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    names = set()
    identifier = r"[A-Za-z_]\w*"
    keyword = r"(?!input\b|output\b|inout\b)"
    pattern = rf"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?({identifier}(?:\s*,\s*{keyword}{identifier})*)"
    for match in re.finditer(pattern, text):
        names.update(name.strip() for name in match[1].split(","))
    if not names:
        raise EstimateError("a cell model declares no output")
    return names


# clock network, for the groups

def clock_network(netlist, outputs):
    """Cells that pass a clock on: buffers and gates of the tree, clock gates."""
    loads = {}
    for cell, name, pins in netlist.cells:
        for pin, nets in pins.items():
            if pin not in outputs.get(cell, ()):
                for net in nets:
                    loads.setdefault(net, []).append((cell, name, pin))
    cells = {}
    nets = list(CLOCK_PORTS)
    seen = set(nets)
    by_name = {name: (cell, pins) for cell, name, pins in netlist.cells}
    while nets:
        net = nets.pop()
        for cell, name, pin in loads.get(net, []):
            if (is_sequential(cell) and not cell.startswith("ICG")) or is_macro(cell):
                continue
            if cell.startswith("ICG") and pin != "CLK":
                continue
            cells[name] = cell
            for output in outputs[cell]:
                for next_net in by_name[name][1].get(output, []):
                    if next_net not in seen:
                        seen.add(next_net)
                        nets.append(next_net)
    return cells


def is_sequential(cell):
    return re.match(r"^(SDF|DFF|DHL|DLL|ICG)", cell) is not None


def is_macro(cell):
    return cell.startswith("fakeram")


def group_of(cell, name, clock_cells):
    if is_macro(cell):
        return "macro"
    if name in clock_cells:
        return "clock"
    if is_sequential(cell):
        return "sequential"
    return "combinational"


# simulation

TRACE_TOP = """`timescale 1ns/1ps

module power_trace;
  btb_tb bench ();
  initial begin
    $dumpfile("activity.saif");
    $dumpvars;
  end
endmodule
"""


def simulate(args, netlist_path, model_files, work):
    obj = work / "obj"
    top = work / "power_trace.sv"
    top.write_text(TRACE_TOP)
    sources = [REPO / path for path in BENCH_SOURCES] + model_files + [netlist_path, top]
    # Trace to depth 3 (wrapper, bench, dut) to keep the cells' own nets out.
    build = shlex.split(args.sim_cmd) + [
        "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--trace-saif", "--trace-underscore", "--trace-depth", "3",
        "--timescale", "1ns/1ps", "-j", str(args.threads), "--threads", "1",
        *[f"-I{REPO / path}" for path in BENCH_INCLUDES],
        "--top-module", "power_trace", "-Mdir", obj, *sources]
    build_seconds = run(build, work / "build.log", "simulation build")
    binary = obj / "Vpower_trace"
    if not binary.exists():
        raise EstimateError(f"the simulation build wrote no {binary}")
    trace = work / "activity.saif"
    trace.unlink(missing_ok=True)
    log = work / "run.log"
    plusargs = [f"+test={args.test}", f"+period_ns={args.period_ns}",
                f"+verilator+rand+reset+{args.start_values}", f"+verilator+seed+{args.seed}"]
    run_seconds = run([binary, *plusargs], log, f"simulation of test {args.test}", cwd=work)
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH FAIL" in lines or "BENCH PASS" not in lines:
        raise EstimateError(f"the bench did not pass on this netlist, see {log}")
    if not trace.exists():
        raise EstimateError(f"the simulation wrote no trace {trace}")
    return trace, build_seconds, run_seconds


# trace

def read_saif(path, scope):
    """Toggle counts and time at 1 of the nets of one scope, and the duration in ns."""
    text = Path(path).read_text(errors="replace")
    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)
    header = {}
    for key in ("DURATION", "TIMESCALE"):
        match = re.search(rf"\(\s*{key}\s+([^)]*)\)", text)
        if not match:
            raise EstimateError(f"{path}: no {key}")
        header[key] = match[1].strip()
    unit = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([munpf]?s)", header["TIMESCALE"])
    if not unit:
        raise EstimateError(f"{path}: unparsed TIMESCALE {header['TIMESCALE']}")
    tick_ns = float(unit[1]) * TIME_UNITS[unit[2]]
    duration = float(header["DURATION"])

    path_names = []
    kinds = []
    nets = {}
    scopes = set()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                path_names.append(unescape(tokens[index + 2]))
                kinds.append("instance")
                index += 3
                continue
            if keyword == "NET":
                kinds.append("net")
                index += 2
                continue
            if kinds and kinds[-1] == "net":
                values = {}
                position = index + 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    if tokens[position + 3] != ")":
                        raise EstimateError(f"{path}: unparsed value of net {keyword}")
                    position += 4
                if tokens[position] != ")":
                    raise EstimateError(f"{path}: unparsed net {keyword}")
                if tuple(path_names[-len(scope):]) == scope:
                    scopes.add("/".join(path_names))
                    nets[unescape(keyword)] = values
                index = position + 1
                continue
            kinds.append("other")
            index += 1
            continue
        if token == ")":
            if kinds and kinds.pop() == "instance":
                path_names.pop()
        index += 1
    if len(scopes) != 1:
        raise EstimateError(f"{path}: expected one scope ending in {'/'.join(scope)}, found {sorted(scopes) or 'none'}")
    return nets, duration, tick_ns, scopes.pop()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def activities(netlist, nets, duration):
    """Transitions per ns and time at 1 of each net of the netlist."""
    expected = netlist.nets()
    extra = sorted(set(nets) - expected)
    if extra:
        raise EstimateError(f"{len(extra)} traced nets are not in the netlist, e.g. {' '.join(extra[:5])}")
    missing = sorted(expected - set(nets))
    result = {}
    unknown = []
    for name in sorted(expected & set(nets)):
        values = nets[name]
        if values.get("TX", 0) or values.get("TZ", 0):
            unknown.append(name)
            continue
        if "TC" not in values or "T1" not in values:
            raise EstimateError(f"net {name} has no TC or T1 in the trace")
        result[name] = (values["TC"], values["T1"])
    if unknown:
        raise EstimateError(f"{len(unknown)} nets spend time at X or Z, e.g. {' '.join(unknown[:5])}")
    for name in HELD_LOW:
        if name in netlist.ports and result.get(name, (1, 1)) != (0, 0):
            raise EstimateError(f"{name} must stay at 0 over the run, the trace has {result.get(name)}")
    return result, missing


def write_activity_tcl(path, counts, duration, tick_ns, test):
    duration_ns = duration * tick_ns
    lines = [f"# activity of test {test} over {duration_ns:.3f} ns, in transitions per ns and time at 1",
             f"set activity_duration_ns {duration_ns:.6f}",
             "set net_activity [dict create]"]
    for name, (toggles, high) in sorted(counts.items()):
        if re.search(r"[{}\\\s]", name):
            raise EstimateError(f"net name {name!r} cannot be written into the activity file")
        lines.append(f"dict set net_activity {{{name}}} {{{toggles / duration_ns:.9g} {high / duration:.9g}}}")
    Path(path).write_text("\n".join(lines) + "\n")


# analysis session

def analysis_env(args, **values):
    env = dict(os.environ)
    env.setdefault("RELEASE_DIR", "build/release")
    env.setdefault("MACRO_LIB_DIR", "build/macros")
    env.setdefault("FUNC_SDC", "constraints/btb_func.sdc")
    env.setdefault("SHIFT_SDC", "constraints/btb_shift.sdc")
    env["PNR_THREADS"] = str(args.threads)
    env.update({key: str(value) for key, value in values.items()})
    return env


def pnr_command(args):
    return shlex.split(args.pnr_cmd) + ["-threads", str(args.threads), REPO / "scripts/power_estimate.tcl"]


def read_instance_report(path):
    rows = {}
    number = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
    for line in Path(path).read_text().splitlines():
        if not line.strip() or re.match(r"^\s*(Internal|Power|-+)\b", line) or set(line.strip()) == {"-"}:
            continue
        match = re.match(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)\s*$", line)
        if not match:
            raise EstimateError(f"{path}: unparsed line: {line}")
        rows[unescape(match[5])] = tuple(float(match[group]) for group in range(1, 5))
    if not rows:
        raise EstimateError(f"{path}: no instance")
    return rows


def read_total(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            return tuple(float(value) for value in match.groups())
    raise EstimateError(f"{path}: no Total line")


def main():
    parser = argparse.ArgumentParser(description="Power of a stage's layout on the bench's workload, typical corner")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the stage")
    parser.add_argument("--netlist", help="netlist of that DEF; written from the DEF when left out")
    parser.add_argument("--spef", default="", help="extracted parasitics; placement estimates when left out")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="0.833")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start values")
    parser.add_argument("--start-values", type=int, choices=(0, 1, 2), default=0,
                        help="start of registers and memories: 0 zeros (the default), 1 ones, 2 random")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sim-cmd", required=True, help="simulator build command, with Verilator's options")
    parser.add_argument("--pnr-cmd", required=True, help="place and route tool command for the Tcl sessions")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit-models", help="kit's cell models; default from FLOW_HOME")
    args = parser.parse_args()

    started = time.monotonic()
    times = {}
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        raise EstimateError("FLOW_HOME is not set")
    kit_models = Path(args.kit_models or Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell")
    for option in ("layout", "netlist", "spef"):
        path = getattr(args, option)
        if path:
            if not Path(path).is_file():
                raise EstimateError(f"input {path} is missing")
            setattr(args, option, Path(path).resolve())
    say(f"layout {args.layout}, parasitics {args.spef or 'placement estimates'}, test {args.test}, out {out}")

    # write the stage's netlist
    netlist_path = args.netlist
    if not netlist_path:
        netlist_path = out / "netlist.v"
        times["netlist"] = run(pnr_command(args), out / "netlist.log", "netlist from the DEF",
                               env=analysis_env(args, POWER_STEP="netlist", DEF=args.layout, NETLIST=netlist_path))
    start = time.monotonic()
    netlist = Netlist(netlist_path)
    leaf_cells = [(cell, name) for cell, name, _ in netlist.cells if not PHYSICAL_ONLY.match(cell)]
    say(f"netlist {netlist_path}: {len(leaf_cells)} cells, {len(netlist.wires)} wires, {len(netlist.ports)} port bits")

    # prepare the simulation sources
    work = out / "sim"
    work.mkdir(exist_ok=True)
    removed = simulation_netlist(netlist_path, work / "netlist.v")
    model_files, outputs = write_models({cell for cell, _ in leaf_cells}, kit_models, REPO / "sim", work / "cells.v")
    clock_cells = clock_network(netlist, outputs)
    say(f"simulation netlist without {removed} physical cells, {len(outputs)} cell models, "
        f"{len(clock_cells)} cells on the clock trees")
    times["preparation"] = time.monotonic() - start

    # build and run the bench
    trace, times["simulation build"], times["simulation run"] = simulate(args, work / "netlist.v", model_files, work)

    # count each net's toggles and time at 1
    start = time.monotonic()
    nets, duration, tick_ns, scope = read_saif(trace, BENCH_SCOPE)
    counts, missing = activities(netlist, nets, duration)
    say(f"trace {trace}: {len(nets)} nets in {scope}, {duration * tick_ns:.1f} ns, "
        f"{len(missing)} nets of the netlist untraced")
    activity_tcl = out / "activity.tcl"
    write_activity_tcl(activity_tcl, counts, duration, tick_ns, args.test)
    times["activity"] = time.monotonic() - start

    # time the layout and report its power
    group_report = out / "power.rpt"
    instance_report = out / "instances.rpt"
    for path in (group_report, instance_report):
        path.unlink(missing_ok=True)
    times["analysis"] = run(pnr_command(args), out / "analysis.log", "power analysis",
                            env=analysis_env(args, POWER_STEP="power", DEF=args.layout, SPEF=args.spef,
                                             ACTIVITY=activity_tcl, MIN_ANNOTATED_PERCENT=MIN_ANNOTATED_PERCENT,
                                             POWER_REPORT=group_report,
                                             INSTANCE_REPORT=instance_report))
    for path in (group_report, instance_report):
        if not path.is_file():
            raise EstimateError(f"the analysis wrote no {path}")

    # Write the instance table and add up the groups. The clock group holds
    # the clock-tree cells found in the netlist, since the session has no
    # clock to find them by.
    masters = {name: cell for cell, name in leaf_cells}
    rows = read_instance_report(instance_report)
    unknown = sorted(set(rows) - set(masters))
    if unknown:
        raise EstimateError(f"{len(unknown)} reported instances are not in the netlist, e.g. {' '.join(unknown[:5])}")
    if len(rows) != len(masters):
        raise EstimateError(f"{len(masters) - len(rows)} cells of the netlist have no power in {instance_report}")
    groups = {group: [0.0, 0.0, 0.0, 0.0] for group in ("clock", "sequential", "combinational", "macro")}
    table = out / "instances.tsv"
    with open(table, "w") as output:
        output.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name in sorted(rows):
            values = rows[name]
            output.write(f"{name}\t{masters[name]}\t" + "\t".join(f"{value:.6e}" for value in values) + "\n")
            sums = groups[group_of(masters[name], name, clock_cells)]
            for index, value in enumerate(values):
                sums[index] += value
    total = [sum(values[index] for values in groups.values()) for index in range(4)]
    reported = read_total(group_report)
    if abs(total[3] - reported[3]) > 1e-3 * reported[3]:
        raise EstimateError(f"the instances add up to {total[3] * 1e3:.4f} mW, "
                            f"the report says {reported[3] * 1e3:.4f} mW")
    say(f"wrote {table}")

    # print the figures and keep them beside the tables
    coverage = re.search(r"^power: (\d+ of \d+ signal pins .*)$", (out / "analysis.log").read_text(), re.M)
    if not coverage:
        raise EstimateError(f"no pin count in {out / 'analysis.log'}")
    total_mw = reported[3] * 1e3
    times["total"] = time.monotonic() - started
    lines = [f"layout {args.layout}", f"parasitics {args.spef or 'placement estimates'}",
             f"test {args.test}, {duration * tick_ns:.1f} ns, start values {args.start_values}, seed {args.seed}",
             coverage[1], "",
             f"{'group':<14} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (mW)"]
    for group, values in list(groups.items()) + [("total", reported)]:
        lines.append(f"{group:<14} " + " ".join(f"{value * 1e3:10.4f}" for value in values))
    lines += ["", f"power_mw {total_mw:.4f}", f"logic_mw {total_mw - SRAM_LEAKAGE_MW:.4f}",
              "wall time: " + ", ".join(f"{part} {seconds:.1f} s" for part, seconds in times.items())]
    (out / "summary.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except EstimateError as error:
        say(f"FAIL {error}")
        sys.exit(1)
