#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import math
import re
import sys
from pathlib import Path

UNITS = ("u_fa", "u_l0", "u_l1", "u_l2", "u_pq", "u_upd", "u_regs")
KINDS = ("clock", "registers", "hold", "buffers", "logic", "sram")
CLOCKS = ("clk", "reg_clk")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM = re.compile(r"^fakeram")
FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
HOLD = re.compile(r"^hold\d+$")
FULL_RATE = 0.9
IDLE_TOGGLES = 0.05

ACTIVITY = re.compile(r'set "::so::activity\(((?:\\.|[^\\"$\[\]\s])+)\)" \{(\S+) (\S+)\}')
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\d+:\d+\])?\s*(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^(){}\s,]+(?:\s*\[\d+\])?)?\s*\)\s*(,|$)")
TERM = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d+'[bBhH][0-9a-fA-FxXzZ_]+))\s*")


class InputError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: '{text}' is not a finite number")
    return value


# read the inputs

def read_instances(path):
    instances = {}
    with open(path) as table:
        for line, text in enumerate(table, 1):
            if not text.endswith("\n"):
                raise InputError(f"{path}:{line}: row without a line end, so the table may be cut short")
            fields = text[:-1].split("\t")
            if line == 1:
                if fields != HEADER:
                    raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{line}: {len(fields)} fields, wanted {len(HEADER)}")
            name, cell = fields[:2]
            if name in instances:
                raise InputError(f"{path}:{line}: {name} is listed twice")
            powers = [number(field, path, line) for field in fields[2:]]
            instances[name] = (cell, powers[3], line)
    if not instances:
        raise InputError(f"{path}: no rows")
    return instances


def read_activity(path):
    activity = {}
    tail = []
    with open(path) as script:
        for line, text in enumerate(script, 1):
            match = ACTIVITY.fullmatch(text.rstrip("\n"))
            if tail and (match or "::so::activity(" in text and text.startswith("set ")):
                raise InputError(f"{path}:{line}: activity line after the closing foreach block")
            if tail or text.startswith("foreach "):
                tail.append(text)
                continue
            if not match:
                raise InputError(f"{path}:{line}: cannot parse '{text.strip()[:100]}'")
            name = re.sub(r"\\(.)", r"\1", match[1])
            if name in activity:
                raise InputError(f"{path}:{line}: {name} is set twice")
            density, duty = number(match[2], path, line), number(match[3], path, line)
            if density < 0 or not 0 <= duty <= 1:
                raise InputError(f"{path}:{line}: density {density} or duty {duty} out of range")
            activity[name] = (density, duty)

    # The script ends by applying the values. A file without that block, or
    # with its braces unbalanced, was cut short.
    body = "".join(tail)
    if not tail or body.count("{") != body.count("}"):
        raise InputError(f"{path}: no complete foreach block at the end, so the file may be cut short")
    return activity


def net_names(expression, path, line):
    if expression.startswith("{"):
        terms = expression[1:-1].split(",")
    else:
        terms = [expression]
    nets = []
    for term in terms:
        match = TERM.fullmatch(term)
        if not match:
            raise InputError(f"{path}:{line}: cannot parse the net '{term.strip()}'")
        if match[4]:
            nets.append(None)
        else:
            nets.append(match[1] or match[2] + (match[3] or ""))
    return nets[0] if not expression.startswith("{") else tuple(nets)


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda comment: re.sub(r"[^\n]", " ", comment[0]), text, flags=re.S)
    statements = text.split(";")
    tail = statements.pop().strip()
    if tail != "endmodule":
        raise InputError(f"{path}: ends with '{tail[:60]}', not endmodule")

    # module header
    header = re.fullmatch(r"\s*module\s+(\w+)\s*\(([^()]*)\)\s*", statements[0])
    if not header:
        raise InputError(f"{path}:1: no module header")
    inputs = set()
    cells = {}
    line = 1 + statements[0].count("\n")

    # declarations and instances
    for statement in statements[1:]:
        start = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        words = statement.strip()
        declaration = DECLARATION.fullmatch(words)
        if declaration:
            if declaration[1] == "input":
                inputs.add(declaration[2].lstrip("\\"))
            continue
        instance = INSTANCE.fullmatch(words)
        if not instance or instance[1] in ("module", "assign", "endmodule"):
            raise InputError(f"{path}:{start}: cannot parse '{' '.join(words.split())[:100]}'")
        cell, name, body = instance[1], instance[2].lstrip("\\"), instance[3]
        pins = {}
        position = 0
        while position < len(body) and body[position:].strip():
            connection = CONNECTION.match(body, position)
            if not connection or (connection[3] == "" and connection.end() < len(body)):
                raise InputError(f"{path}:{start}: cannot parse the pins of {name}")
            if connection[1] in pins:
                raise InputError(f"{path}:{start}: pin {connection[1]} of {name} is connected twice")
            pins[connection[1]] = net_names(connection[2], path, start) if connection[2] else None
            position = connection.end()
        if name in cells:
            raise InputError(f"{path}:{start}: instance {name} appears twice")
        cells[name] = (cell, pins, start)

    missing = [clock for clock in CLOCKS if clock not in inputs]
    if missing:
        raise InputError(f"{path}: no input port {', '.join(missing)}")
    return cells


# trace the clock networks

def trace(cells, netlist):
    loads = {}
    for name, (cell, pins, line) in cells.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                loads.setdefault(net, []).append((name, pin))

    # walk forward from each port through buffers, inverters and gates
    tree, registers, srams, others = {}, {}, {}, {clock: 0 for clock in CLOCKS}
    stack = [(clock, clock, None, None) for clock in CLOCKS]
    while stack:
        net, clock, gate, driver = stack.pop()
        for name, pin in loads.get(net, ()):
            if name == driver:
                continue
            cell, pins, line = cells[name]
            if BUFFER.match(cell) and pin == "A":
                output, next_gate = "Y", gate
            elif GATE.match(cell) and pin == "CLK":
                output, next_gate = "GCLK", name
            elif FLOP.match(cell) and pin == "CLK":
                registers[name] = (clock, gate)
                continue
            elif SRAM.match(cell) and pin == "clk":
                srams[name] = clock
                continue
            else:
                others[clock] += 1
                continue
            if name in tree:
                raise InputError(f"{netlist}:{line}: {name} is reached by {tree[name][0]} and {clock}")
            tree[name] = (clock, gate)
            if isinstance(pins.get(output), str):
                stack.append((pins[output], clock, next_gate, name))
    return tree, registers, srams, others


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = []
    for row in [headings, ["-" * width for width in widths], *rows]:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def breakdown(instances, activity, cells, args):
    # match the table with the netlist
    physical_absent = 0
    for name, (cell, power, line) in instances.items():
        if name not in cells:
            if not PHYSICAL.match(cell):
                raise InputError(f"{args.instances}:{line}: {name} is not in {args.netlist}")
            physical_absent += 1
        elif cells[name][0] != cell:
            raise InputError(f"{args.instances}:{line}: {name} is a {cell}, the netlist has {cells[name][0]}")
    for name, (cell, pins, line) in cells.items():
        if name not in instances and not PHYSICAL.match(cell):
            raise InputError(f"{args.netlist}:{line}: {name} is not in {args.instances}")
    tree, registers, srams, others = trace(cells, args.netlist)
    say(f"traced {', '.join(CLOCKS)}: {len(tree)} clock-tree cells, {len(registers)} flops, {len(srams)} SRAMs")

    def pin(name, pin_name, role):
        key = name.replace("/", ".") + "." + pin_name if pin_name else name
        if key not in activity:
            place = f" ({args.netlist}:{cells[name][2]})" if name in cells else ""
            raise InputError(f"{args.activity}: no activity for {role} {name} pin {pin_name or '(port)'}{place}")
        return activity[key]

    root = {clock: pin(clock, None, "clock port")[0] for clock in CLOCKS}
    for clock in CLOCKS:
        if root[clock] <= 0:
            raise InputError(f"{args.activity}: clock {clock} does not toggle")

    # sort every instance by unit and kind
    power = {unit: {kind: [0, 0.0] for kind in KINDS} for unit in UNITS + ("top",)}
    physical = [0, 0.0]
    total = 0.0
    for name, (cell, watts, line) in instances.items():
        total += watts
        if PHYSICAL.match(cell):
            physical[0] += 1
            physical[1] += watts
            continue
        first = name.split("/", 1)[0] if "/" in name else None
        unit = first if first in UNITS else "top"
        if SRAM.match(cell):
            kind = "sram"
        elif name in tree:
            kind = "clock"
        elif FLOP.match(cell):
            kind = "registers"
        elif HOLD.match(name):
            kind = "hold"
        elif BUFFER.match(cell):
            kind = "buffers"
        else:
            kind = "logic"
        power[unit][kind][0] += 1
        power[unit][kind][1] += watts

    report = ["Power breakdown", "", f"Instances {args.instances}", f"Activity  {args.activity}",
              f"Netlist   {args.netlist}", ""]
    counted = total - physical[1]
    report.append(f"Total power {milliwatts(total)} mW, of which {milliwatts(counted)} mW in "
                  f"{len(instances) - physical[0]} cells and macros.")
    report.append(f"Tap, filler and decap cells: {physical[0]} ({physical_absent} of them not in the netlist), "
                  f"{milliwatts(physical[1])} mW, left out below.")
    for clock in CLOCKS:
        report.append(f"Clock {clock}: {root[clock] / 2e9:.4f} GHz ({root[clock]:.5g} transitions/s).")

    # unit by kind tables
    units = UNITS + ("top",)
    for title, index, show in (("Power by unit and kind, mW", 1, milliwatts), ("Instances by unit and kind", 0, str)):
        rows = []
        for unit in units:
            rows.append([unit] + [show(power[unit][kind][index]) for kind in KINDS]
                        + [show(sum(power[unit][kind][index] for kind in KINDS))])
        rows.append(["total"] + [show(sum(power[unit][kind][index] for unit in units)) for kind in KINDS]
                    + [show(sum(power[unit][kind][index] for unit in units for kind in KINDS))])
        report += ["", title, ""] + table(["unit", *KINDS, "total"], rows)
    report.append("The netlist is flat, so cells named without a unit (tree, repair, hold and most logic cells) "
                  "count under top.")

    # clock gating by clock
    flops = {name for name, (cell, pins, line) in cells.items() if FLOP.match(cell)}
    gates = {name for name, (cell, pins, line) in cells.items() if GATE.match(cell)}
    unclocked = sorted(flops - registers.keys())
    rows = []
    gating = {}
    for clock in CLOCKS:
        mine = [gate for name, (owner, gate) in registers.items() if owner == clock]
        gated = sum(1 for gate in mine if gate)
        share = 100 * gated / len(mine) if mine else None
        gating[clock] = {"flops": len(mine), "gated": gated, "gated_percent": share, "other_loads": others[clock]}
        rows.append([clock, len(mine), gated, "n/a" if share is None else f"{share:.1f}", others[clock]])
    report += ["", "Clock gating", ""] + table(["clock", "flops", "behind a gate", "%", "other loads"], rows)
    report.append(f"Flops reached by no clock: {len(unclocked)}" + (f" (first {unclocked[0]})" if unclocked else "") + ".")
    report.append("Other loads are clock-net pins that are neither a buffer input, a gate CLK, a flop CLK nor an SRAM clk.")

    # each clock gate's enable duty
    governed = {gate: 0 for gate in gates}
    for name, (clock, gate) in registers.items():
        if gate:
            governed[gate] += 1
    rows = []
    icgs = []
    for gate in sorted(gates, key=lambda gate: (-governed[gate], gate)):
        clock_in, clock_out, enable = (pin(gate, pin_name, "clock gate")
                                       for pin_name in ("CLK", "GCLK", "ENA"))
        duty = clock_out[0] / clock_in[0] if clock_in[0] else None
        clock = tree[gate][0] if gate in tree else "none"
        icgs.append({"instance": gate, "clock": clock, "flops": governed[gate], "gclk_over_clk": duty,
                     "ena_duty": enable[1], "power_mw": instances[gate][1] * 1e3})
        rows.append([gate, clock, governed[gate], "n/a" if duty is None else f"{duty:.3f}", f"{enable[1]:.3f}",
                     milliwatts(instances[gate][1])])
    report += ["", "Clock gates, by flops governed (enable duty is GCLK over CLK density)", ""]
    report += table(["gate", "clock", "flops", "enable duty", "ENA duty", "mW"], rows)

    # clock tree at full rate and gated
    rows = []
    split = {}
    for clock in CLOCKS:
        full, gated = [0, 0.0], [0, 0.0]
        for name, (owner, gate) in tree.items():
            if owner != clock:
                continue
            output = "GCLK" if GATE.match(cells[name][0]) else "Y"
            bucket = full if pin(name, output, "clock-tree cell")[0] > FULL_RATE * root[clock] else gated
            bucket[0] += 1
            bucket[1] += instances[name][1]
        split[clock] = {"full_rate_cells": full[0], "full_rate_mw": full[1] * 1e3,
                        "gated_cells": gated[0], "gated_mw": gated[1] * 1e3}
        rows.append([clock, full[0], milliwatts(full[1]), gated[0], milliwatts(gated[1]),
                     milliwatts(full[1] + gated[1])])
    report += ["", f"Clock tree power, full rate is an output above {FULL_RATE} of the clock's density", ""]
    report += table(["clock", "full-rate cells", "mW", "gated cells", "mW", "total mW"], rows)

    # flops clocked nearly every cycle whose output seldom moves
    groups = {}
    for name in sorted(flops):
        output = next((pin_name for pin_name in ("QN", "Q") if pin_name in cells[name][1]), None)
        if not output:
            raise InputError(f"{args.netlist}:{cells[name][2]}: flop {name} has no Q or QN pin")
        clock_pin = pin(name, "CLK", "flop")
        data = pin(name, output, "flop")
        if name not in registers:
            continue
        clock = registers[name][0]
        toggles = data[0] / (root[clock] / 2)
        if clock_pin[0] > FULL_RATE * root[clock] and toggles < IDLE_TOGGLES:
            register = re.sub(r"\[\d+\]", "", re.sub(r"\$_\w*_$", "", name))
            group = groups.setdefault((register, clock), [0, 0.0, 0.0])
            group[0] += 1
            group[1] += instances[name][1]
            group[2] += toggles
    ordered = sorted(groups.items(), key=lambda item: -item[1][1])
    rows = [[register, clock, count, milliwatts(watts), f"{toggles / count:.4f}"]
            for (register, clock), (count, watts, toggles) in ordered]
    rows.append(["total", "", sum(group[0] for group in groups.values()),
                 milliwatts(sum(group[1] for group in groups.values())), ""])
    report += ["", f"Registers clocked in over {FULL_RATE:.0%} of their clock's cycles whose output toggles in under "
               f"{IDLE_TOGGLES:.0%} of them, by power", ""]
    report += table(["register", "clock", "flops", "mW", "toggles/cycle"], rows)

    # SRAM macros
    rows = []
    macros = []
    for name in sorted(name for name, (cell, pins, line) in cells.items() if SRAM.match(cell)):
        clock = srams.get(name, "none")
        clock_pin, enable, write = (pin(name, pin_name, "SRAM") for pin_name in ("clk", "ce_in", "we_in"))
        rate = clock_pin[0] / root[clock] if clock in root else None
        macros.append({"instance": name, "cell": cells[name][0], "clock": clock, "clk_rate": rate,
                       "power_mw": instances[name][1] * 1e3, "ce_duty": enable[1], "we_duty": write[1]})
        rows.append([name, cells[name][0], clock, "n/a" if rate is None else f"{rate:.3f}",
                     milliwatts(instances[name][1]), f"{enable[1]:.3f}", f"{write[1]:.3f}"])
    rows.append(["total", "", "", "", milliwatts(sum(macro["power_mw"] for macro in macros) / 1e3), "", ""])
    report += ["", "SRAM macros (clk rate is the clk pin's density over the clock's, "
               "ce_in duty the share of cycles enabled)", ""]
    report += table(["instance", "cell", "clock", "clk rate", "mW", "ce_in duty", "we_in duty"], rows)

    figures = {
        "total_mw": total * 1e3, "physical_cells": physical[0], "physical_mw": physical[1] * 1e3,
        "clock_ghz": {clock: root[clock] / 2e9 for clock in CLOCKS},
        "by_unit": {unit: {kind: {"cells": power[unit][kind][0], "mw": power[unit][kind][1] * 1e3} for kind in KINDS}
                    for unit in units},
        "gating": gating, "unclocked_flops": len(unclocked), "clock_gates": icgs, "clock_tree": split,
        "idle_registers": [{"register": register, "clock": clock, "flops": count, "mw": watts * 1e3,
                            "toggles_per_cycle": toggles / count}
                           for (register, clock), (count, watts, toggles) in ordered],
        "srams": macros,
    }
    return report, figures


def main():
    parser = argparse.ArgumentParser(
        description="Power of a sign-off run by unit and kind, clock gating, idle registers and SRAMs")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off")
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--json", help="figures for other scripts")
    args = parser.parse_args()

    try:
        instances = read_instances(args.instances)
        say(f"read {args.instances}: {len(instances)} instances")
        activity = read_activity(args.activity)
        say(f"read {args.activity}: {len(activity)} pins and ports")
        cells = read_netlist(args.netlist)
        say(f"read {args.netlist}: {len(cells)} instances")
        report, figures = breakdown(instances, activity, cells, args)
        text = "\n".join(report) + "\n"
        Path(args.out).write_text(text)
        if args.json:
            Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    except (OSError, UnicodeDecodeError) as error:
        say(f"FAIL cannot read or write {getattr(error, 'filename', None) or 'a file'}: {error}")
        sys.exit(1)
    except InputError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    print(text, end="")
    say(f"wrote {args.out}" + (f" and {args.json}" if args.json else ""))


if __name__ == "__main__":
    main()
