#!/usr/bin/env python3
"""Workload power of a channel partition by unit and class, from its sign-off output.

Usage: python3 flow/power/power_breakdown.py SIGNOFF_DIR [--csv FILE]
"""
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

SRAM_CELL = "fakeregfile_128x64"
SRAM_ESTIMATE_MW = 3.0
SRAM_OUTPUTS = {"rdata_out"}
SRAM_CLOCKS = {"wclk", "rclk"}

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")
GATE_PREFIX = "ICG"
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
CLOCK_NAME_PREFIXES = ("clkbuf_", "clkload")

SPLIT_UNITS = {"u_window.u_age": "age matrix"}
TOP_UNIT = "top"
PORT_UNIT = "ports"
NO_UNIT = "unattributed"

CLASSES = ["clock tree", "register clock pins", "registers", "combinational", "SRAM"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def name_unit(name):
    if "." not in name:
        return None
    for unit in SPLIT_UNITS:
        if name.startswith(unit + "."):
            return unit
    return name.split(".", 1)[0]


def unit_label(unit):
    if unit in SPLIT_UNITS:
        return f"{unit} ({SPLIT_UNITS[unit]})"
    return unit


def literal(text):
    return f"``{text}``"


def mw(value):
    return f"{value:.3f}"


# Readers

def read_power_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}:1: header is {header}, expected {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected 6 tab-separated fields: {line.strip()!r}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: power is not a number: {line.strip()!r}")
            if fields[0] in table:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            table[fields[0]] = (fields[1], *values)
    return table


def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        lines = handle.read().splitlines()

    # The file ends with the loop that applies the array, which has no settings of its own.
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            if any(rest.startswith("set ") for rest in lines[number:]):
                raise InputError(f"{path}: settings follow the loop at line {number}")
            break
        if not line.strip():
            continue
        match = setting.fullmatch(line)
        if not match:
            raise InputError(f"{path}:{number}: not an activity setting: {line!r}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"{path}:{number}: activity is not a number: {line!r}")
        activity[match.group(1).replace("\\", "")] = (rate, duty)
    return activity


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no module {top}")

    declaration = re.compile(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.+)", re.S)
    instance = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    inputs, outputs, aliases, instances = [], [], {}, {}

    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue

        # Ports and wires
        found = declaration.fullmatch(statement)
        if found:
            kind, high, low, names = found.groups()
            bits = [""] if high is None else [f"[{i}]" for i in range(int(low), int(high) + 1)]
            if kind in ("input", "output"):
                for name in names.split(","):
                    target = inputs if kind == "input" else outputs
                    target.extend(name.strip().lstrip("\\") + bit for bit in bits)
            continue

        # Assignments
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            if not right:
                raise InputError(f"{path}: cannot read {statement!r}")
            aliases[left.strip().lstrip("\\")] = right.strip().lstrip("\\")
            continue

        # Cells
        found = instance.fullmatch(statement)
        if not found:
            raise InputError(f"{path}: cannot read statement {statement[:120]!r}")
        cell, name, body = found.groups()
        if connection.sub("", body).strip(" \n\t,"):
            raise InputError(f"{path}: cannot read the connections of {name}")
        pins = []
        for pin, expression in connection.findall(body):
            nets = [net.strip().lstrip("\\") for net in expression.strip().strip("{}").split(",")]
            pins.append((pin, [net for net in nets if net and "'" not in net]))
        instances[name.lstrip("\\")] = (cell, pins)
    return inputs, outputs, aliases, instances


def read_figures(path):
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return report.get("top") or report.get("name"), figures


# Tables

def simple_table(title, headers, rows):
    columns = list(zip(headers, *rows))
    widths = [max(len(str(item)) for item in column) for column in columns]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(items):
        cells = []
        for index, (item, width) in enumerate(zip(items, widths)):
            item = str(item)
            numeric = index > 0 and re.fullmatch(r"-?[0-9.]+(e[-+]?\d+)?", item)
            cells.append(item.rjust(width) if numeric else item.ljust(width))
        return ("   " + "  ".join(cells)).rstrip()

    text = [f".. table:: {title}", "", rule, line(headers), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def paragraph(text):
    return text.strip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Workload power of a channel partition by unit and class.")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--csv", type=Path, help="also write the unit by class table to this file")
    parser.add_argument("--before", type=Path, help="unit by class table of an earlier run, written by --csv")
    arguments = parser.parse_args()

    folder = arguments.signoff_dir
    paths = {
        "table": folder / "power" / "instances.tsv",
        "activity": folder / "activity" / "activity.tcl",
        "netlist": folder / "layout" / "final.v",
        "report": folder / "report.json",
    }
    missing = [str(path) for path in paths.values() if not path.is_file()]
    if missing:
        fail("missing input " + ", ".join(missing))

    try:
        top, figures = read_figures(paths["report"])
        table = read_power_table(paths["table"])
        activity = read_activity(paths["activity"])
        inputs, outputs, aliases, instances = read_netlist(paths["netlist"], top)
    except (InputError, json.JSONDecodeError, UnicodeDecodeError) as error:
        fail(str(error))

    # Table against netlist
    physical = {name for name, row in table.items() if row[0].startswith(PHYSICAL_PREFIXES)}
    powered_physical = [name for name in physical if any(table[name][1:])]
    if powered_physical:
        fail(f"fill, decap or tap cell {powered_physical[0]} has power in {paths['table']}")
    absent = sorted(name for name in table if name not in physical and name not in instances)
    if absent:
        fail(f"instance {absent[0]} of {paths['table']} is not in {paths['netlist']} ({len(absent)} in all)")
    unlisted = sorted(name for name in instances if name not in table)
    if unlisted:
        fail(f"instance {unlisted[0]} of {paths['netlist']} is not in {paths['table']} ({len(unlisted)} in all)")
    for name, (cell, _) in instances.items():
        if table[name][0] != cell:
            fail(f"{name} is {cell} in the netlist but {table[name][0]} in the power table")
        if cell != SRAM_CELL and not STANDARD_CELL.match(cell):
            fail(f"{name} is of unknown cell {cell}")

    # Roles
    role = {}
    for name, (cell, _) in instances.items():
        if cell == SRAM_CELL:
            role[name] = "sram"
        elif cell.startswith(FLOP_PREFIXES):
            role[name] = "flop"
        elif cell.startswith(GATE_PREFIX):
            role[name] = "gate"
        elif name.startswith(CLOCK_NAME_PREFIXES):
            role[name] = "clock"
        else:
            role[name] = "comb"

    # Connectivity
    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def is_output(name, pin):
        return pin in (SRAM_OUTPUTS if instances[name][0] == SRAM_CELL else CELL_OUTPUTS)

    driver, loads, output_nets = {}, defaultdict(list), defaultdict(list)
    for port in inputs:
        driver[canonical(port)] = (None, port)
    port_nets = {canonical(port) for port in outputs}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins:
            for net in map(canonical, nets):
                if is_output(name, pin):
                    if net in driver:
                        fail(f"net {net} has two drivers, {driver[net]} and {(name, pin)}")
                    driver[net] = (name, pin)
                    output_nets[name].append(net)
                else:
                    loads[net].append((name, pin))

    def is_clock_pin(name, pin):
        kind = role[name]
        if kind == "sram":
            return pin in SRAM_CLOCKS
        return kind in ("flop", "gate") and pin == "CLK"

    def is_clock_input(name, pin):
        return role[name] == "clock" or is_clock_pin(name, pin)

    # Buffers that drive only clock pins
    changed = True
    while changed:
        changed = False
        for name, kind in role.items():
            if kind != "comb" or not instances[name][0].startswith(BUFFER_PREFIXES):
                continue
            sinks = [load for net in output_nets[name] for load in loads[net]]
            driven_ports = any(net in port_nets for net in output_nets[name])
            if sinks and not driven_ports and all(is_clock_input(*load) for load in sinks):
                role[name] = "clock"
                changed = True

    # Clock root
    roots = set()
    for name, kind in role.items():
        if kind not in ("clock", "gate"):
            continue
        for pin, nets in instances[name][1]:
            if is_output(name, pin) or (kind == "gate" and pin != "CLK"):
                continue
            for net in map(canonical, nets):
                source = driver.get(net)
                if source is None:
                    fail(f"clock net {net} at {name}.{pin} has no driver")
                if source[0] is None or role[source[0]] not in ("clock", "gate"):
                    roots.add(source[1] if source[0] is None else f"{source[0]}.{source[1]}")
    if not roots:
        fail("no clock root found")
    for root in roots:
        if root not in activity:
            fail(f"no activity for clock root {root}")
    root = max(roots, key=lambda item: activity[item][0])
    root_rate = activity[root][0]
    cycle_rate = root_rate / 2

    # Clock pins below each clock cell
    def unit_of_register(name):
        return name_unit(name) or TOP_UNIT

    direct_sinks = {}
    behind = {}

    def clock_sinks(name):
        if name in direct_sinks:
            return direct_sinks[name], behind[name]
        units, counts = Counter(), Counter()
        for net in output_nets[name]:
            for load, pin in loads[net]:
                kind = role[load]
                if kind == "clock":
                    below, below_counts = clock_sinks(load)
                    units.update(below)
                    counts.update(below_counts)
                elif is_clock_pin(load, pin):
                    units[unit_of_register(load)] += 1
                    if kind == "gate":
                        counts.update(clock_sinks(load)[1])
                    else:
                        counts[kind] += 1
        direct_sinks[name], behind[name] = units, counts
        return units, counts

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    clock_share = {}
    for name, kind in role.items():
        if kind in ("clock", "gate"):
            clock_sinks(name)
    for name, kind in role.items():
        if kind not in ("clock", "gate"):
            continue
        units = direct_sinks[name]
        current = name

        # Dummy clock loads drive nothing, so they take the share of the buffer that drives them.
        while not units:
            sources = [driver.get(canonical(net)) for pin, nets in instances[current][1]
                       if not is_output(current, pin) for net in nets]
            source = sources[0] if sources else None
            if not source or source[0] is None or role[source[0]] not in ("clock", "gate"):
                break
            current = source[0]
            units = direct_sinks[current]
        total = sum(units.values())
        clock_share[name] = {unit: count / total for unit, count in units.items()} if total else {NO_UNIT: 1.0}

    # Combinational fan-out
    unit_names = sorted({name_unit(name) for name in instances if name_unit(name)} | {TOP_UNIT, PORT_UNIT})
    unit_bit = {unit: 1 << index for index, unit in enumerate(unit_names)}
    combinational = [name for name, kind in role.items() if kind == "comb"]
    end_mask, successors, pending = {}, {}, {}
    for name in combinational:
        mask, following = 0, []
        for net in output_nets[name]:
            if net in port_nets:
                mask |= unit_bit[PORT_UNIT]
            for load, pin in loads[net]:
                if role[load] == "comb":
                    following.append(load)
                elif role[load] == "clock":
                    mask |= sum(unit_bit[unit] for unit in clock_share[load] if unit in unit_bit)
                else:
                    mask |= unit_bit[unit_of_register(load)]
        end_mask[name], successors[name] = mask, following
        pending[name] = len(following)

    # Cells are settled from the endpoints backwards, each once all its loads are settled.
    predecessors = defaultdict(list)
    for name, following in successors.items():
        for load in following:
            predecessors[load].append(name)
    ready = [name for name in combinational if pending[name] == 0]
    reach = {}
    while ready:
        name = ready.pop()
        mask = end_mask[name]
        for load in successors[name]:
            mask |= reach[load]
        reach[name] = mask
        for source in predecessors[name]:
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)
    if len(reach) != len(combinational):
        looped = sorted(name for name in combinational if name not in reach)
        fail(f"combinational loop through {len(looped)} cells, for example {looped[0]}")

    comb_share = {}
    unreached = 0
    for name in combinational:
        unit = name_unit(name)
        if unit:
            comb_share[name] = {unit: 1.0}
            continue
        reached = [unit for unit in unit_names if reach[name] & unit_bit[unit]]
        if not reached:
            unreached += 1
            reached = [NO_UNIT]
        comb_share[name] = {unit: 1.0 / len(reached) for unit in reached}

    # Flop clock-pin fit
    flops = [name for name, kind in role.items() if kind == "flop"]
    rates = {}
    for name in flops:
        output_pin = "QN" if f"{name}.QN" in activity else "Q"
        for pin in ("CLK", output_pin):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for flop pin {name}.{pin}")
        rates[name] = (activity[f"{name}.CLK"][0], activity[f"{name}.{output_pin}"][0])

    by_type = defaultdict(list)
    for name in flops:
        by_type[instances[name][0]].append(name)
    fits = {}
    for cell, members in by_type.items():
        design = np.array([rates[name] for name in members])
        measured = np.array([table[name][1] for name in members]) * 1e-3
        coefficients = np.linalg.lstsq(design, measured, rcond=None)[0]
        residual = float(((measured - design @ coefficients) ** 2).sum())
        spread = float(((measured - measured.mean()) ** 2).sum())
        r_squared = 1 - residual / spread if len(members) > 2 and spread > 0 else None
        fits[cell] = (coefficients[0], coefficients[1], r_squared)

    clock_pin_mw = {name: fits[instances[name][0]][0] * rates[name][0] * 1e3 for name in flops}
    overstated = [name for name in flops if clock_pin_mw[name] > table[name][1]]
    overstated_mw = sum(clock_pin_mw[name] - table[name][1] for name in overstated)

    # Power by unit and class
    breakdown = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    owners = {}
    for name, kind in role.items():
        total = table[name][4]
        if kind == "flop":
            unit = unit_of_register(name)
            breakdown[unit]["register clock pins"] += clock_pin_mw[name]
            breakdown[unit]["registers"] += total - clock_pin_mw[name]
            owners[name] = ("flop", {unit: 1.0})
        elif kind == "sram":
            unit = unit_of_register(name)
            breakdown[unit]["SRAM"] += total
            owners[name] = ("SRAM", {unit: 1.0})
        elif kind in ("clock", "gate"):
            for unit, share in clock_share[name].items():
                breakdown[unit]["clock tree"] += total * share
            owners[name] = ("clock tree", clock_share[name])
        else:
            for unit, share in comb_share[name].items():
                breakdown[unit]["combinational"] += total * share
            owners[name] = ("combinational", comb_share[name])

    class_totals = {item: sum(row[item] for row in breakdown.values()) for item in CLASSES}
    sram_count = sum(1 for kind in role.values() if kind == "sram")
    estimate_mw = SRAM_ESTIMATE_MW * sram_count
    grand_total = sum(class_totals.values()) + estimate_mw

    # Introduction
    print(paragraph(f"""
Power of {top} at the typical corner on the simulated workload, from the sign-off
per-instance table ({len(table)} instances, of which {len(physical)} fill, decap and tap
cells carry no power and are skipped). The clock root is ``{root}`` at {root_rate:.4g}
transitions per second, so one cycle is {1e9 / cycle_rate:.4f} ns.
"""))
    print(paragraph(f"""
Each flop's clock-pin power is a times its clock transition rate, where a and b come from a
least-squares fit of internal power = a x clock rate + b x output rate over all flops of its cell
type. The rest of a flop's power counts as register power. A combinational cell with a flat name
is split equally among the units whose register, clock-gate enable, SRAM or output-port inputs it
reaches through combinational cells only. A clock buffer or clock gate is split by the register
clock pins that it drives through clock buffers, counted per unit and stopping at each clock gate.
"""))

    # Totals
    sequential = class_totals["register clock pins"] + class_totals["registers"]
    sram_total = class_totals["SRAM"] + estimate_mw
    rows = [
        ["clock tree", mw(class_totals["clock tree"]), "clock_power_mw", mw(figures["clock_power_mw"])],
        ["register clock pins", mw(class_totals["register clock pins"]), "", ""],
        ["registers", mw(class_totals["registers"]), "", ""],
        ["flops, all", mw(sequential), "sequential_power_mw", mw(figures["sequential_power_mw"])],
        ["combinational", mw(class_totals["combinational"]), "combinational_power_mw",
         mw(figures["combinational_power_mw"])],
        ["SRAM, Liberty", mw(class_totals["SRAM"]), "", ""],
        [f"SRAM estimate, {sram_count} x {SRAM_ESTIMATE_MW:.1f}", mw(estimate_mw), "", ""],
        ["SRAM, all", mw(sram_total), "macro_power_mw", mw(figures["macro_power_mw"])],
        ["total", mw(grand_total), "power_mw", mw(figures["power_mw"])],
    ]
    print(simple_table("Power by class (mW)", ["Class", "mW", "Sign-off figure", "Sign-off mW"], rows))

    component_totals = [sum(row[index] for row in table.values()) for index in (1, 2, 3)]
    rows = [[label, mw(value), name, mw(figures[name])] for label, value, name in zip(
        ["internal", "switching", "leakage"], component_totals,
        ["internal_power_mw", "switching_power_mw", "leakage_power_mw"])]
    rows.append(["sum", mw(sum(component_totals)), "", ""])
    print(simple_table("Power by component, without the SRAM estimate (mW)",
                       ["Component", "mW", "Sign-off figure", "Sign-off mW"], rows))

    difference = grand_total - figures["power_mw"]
    macro_excess = figures["macro_power_mw"] - class_totals["SRAM"]
    print(paragraph(f"""
The classes add up to {mw(grand_total)} mW against the sign-off power_mw of
{mw(figures["power_mw"])} mW (difference {abs(difference):.4f} mW). Clock tree, flops and
combinational cells are the same sets of cells as the sign-off clock, sequential and
combinational figures. The sign-off macro_power_mw less the SRAMs' Liberty power is
{macro_excess:.3f} mW, against an estimate of {SRAM_ESTIMATE_MW:.1f} mW for each of the
{sram_count} SRAMs ({mw(estimate_mw)} mW). The estimate is in power_mw and macro_power_mw but not
in the internal, switching and leakage figures.
"""))

    # Unit by class
    units = sorted(breakdown, key=lambda unit: -sum(breakdown[unit].values()))
    unit_rows = []
    for unit in units:
        values = [breakdown[unit][item] for item in CLASSES]
        unit_rows.append([unit_label(unit)] + values + [sum(values)])
    unit_rows.append(["SRAM estimate", 0.0, 0.0, 0.0, 0.0, estimate_mw, estimate_mw])
    unit_rows.append(["total"] + [class_totals[item] for item in CLASSES[:-1]]
                     + [class_totals["SRAM"] + estimate_mw, grand_total])
    print(simple_table("Power by unit and class (mW)", ["Unit"] + CLASSES + ["total"],
                       [[row[0]] + [mw(value) for value in row[1:]] for row in unit_rows]))
    notes = [f"The row of {unit.split('.')[0]} does not include {unit_label(unit)}." for unit in SPLIT_UNITS]
    notes.append(f"The row {TOP_UNIT} holds the registers of {top} itself, and the row {PORT_UNIT} the "
                 "logic that reaches only output ports.")
    if unreached:
        notes.append(f"There are {unreached} combinational cells that reach no register, SRAM or port, "
                     f"listed as {NO_UNIT}.")
    print(paragraph(" ".join(notes)))

    # Flop fit
    rows = []
    for cell in sorted(fits, key=natural_key):
        a, b, r_squared = fits[cell]
        members = by_type[cell]
        rows.append([literal(cell), len(members), f"{a * 1e15:.3f}", f"{b * 1e15:.3f}",
                     "n/a" if r_squared is None else f"{r_squared:.3f}",
                     mw(sum(clock_pin_mw[name] for name in members)),
                     mw(sum(table[name][1] for name in members))])
    print(simple_table("Flop internal power fit, a in fJ per clock transition and b in fJ per output transition",
                       ["Cell", "Flops", "a (fJ)", "b (fJ)", "R^2", "Clock pins mW", "Internal mW"], rows))
    print(paragraph(f"""
R^2 is n/a where a type has two flops or fewer, which the fit matches exactly. For
{len(overstated)} of {len(flops)} flops the fitted clock-pin part exceeds the internal power, by
{overstated_mw:.3f} mW in all, which the register part of those flops absorbs.
"""))

    # Flops by unit
    flop_units = defaultdict(list)
    for name in flops:
        flop_units[unit_of_register(name)].append(name)
    rows = []
    for unit in sorted(flop_units, key=lambda item: -len(flop_units[item])):
        members = flop_units[unit]
        free = [name for name in members if rates[name][0] >= 0.99 * root_rate]
        toggles = np.mean([rates[name][1] / cycle_rate for name in members])
        free_toggles = f"{np.mean([rates[name][1] / cycle_rate for name in free]):.3f}" if free else "n/a"
        rows.append([unit_label(unit), len(members), len(free),
                     mw(sum(clock_pin_mw[name] for name in members)),
                     mw(sum(clock_pin_mw[name] for name in free)),
                     f"{toggles:.3f}", free_toggles])
    print(simple_table("Flops by unit (toggles are output transitions per cycle)",
                       ["Unit", "Flops", "Free-running", "Clock pins mW", "Free-running mW",
                        "Toggles", "Free-running toggles"], rows))

    # Clock gates
    gates = sorted((name for name, kind in role.items() if kind == "gate"),
                   key=lambda name: (natural_key(unit_of_register(name)), natural_key(name)))
    rows = []
    gate_units = defaultdict(list)
    for name in gates:
        for pin in ("ENA", "GCLK"):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for clock gate pin {name}.{pin}")
        unit = unit_of_register(name)
        enable = activity[f"{name}.ENA"][1]
        gated = activity[f"{name}.GCLK"][0] / root_rate
        gate_units[unit].append((enable, behind[name]["flop"]))
        rows.append([literal(name), unit_label(unit), f"{enable:.3f}", behind[name]["flop"],
                     behind[name]["sram"], f"{gated:.3f}"])
    print(simple_table("Clock gates",
                       ["Clock gate", "Unit", "Enable", "Flops", "SRAM clock pins", "Gated clock / root"], rows))

    rows = []
    for unit in sorted(gate_units, key=natural_key):
        entries = gate_units[unit]
        flop_count = sum(count for _, count in entries)
        weighted = sum(enable * count for enable, count in entries) / flop_count if flop_count else 0.0
        rows.append([unit_label(unit), len(entries), f"{np.mean([enable for enable, _ in entries]):.3f}",
                     flop_count, f"{weighted:.3f}", len(flop_units[unit])])
    print(simple_table("Clock gates by unit",
                       ["Unit", "Gates", "Mean enable", "Gated flops", "Enable by flop", "All flops"], rows))

    # Largest instances
    rows = []
    largest = sorted((name for name in instances), key=lambda name: -table[name][4])[:25]
    for name in largest:
        kind, shares = owners[name]
        owner = ", ".join(unit_label(unit) for unit in sorted(shares)) if len(shares) <= 3 else f"{len(shares)} units"
        cell, internal, switching, leakage, total = table[name]
        rows.append([literal(name), literal(cell), kind, owner, mw(internal), mw(switching), mw(leakage), mw(total)])
    print(simple_table("Largest instances (mW)",
                       ["Instance", "Cell", "Class", "Unit", "Internal", "Switching", "Leakage", "Total"], rows))

    # CSV
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit"] + [item.replace(" ", "_") + "_mw" for item in CLASSES] + ["total_mw"])
            for row in unit_rows:
                writer.writerow([row[0]] + [f"{value:.6f}" for value in row[1:]])

    # Against an earlier run
    if arguments.before:
        if not arguments.before.is_file():
            fail(f"missing input {arguments.before}")
        with open(arguments.before, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            expected = ["unit"] + [item.replace(" ", "_") + "_mw" for item in CLASSES] + ["total_mw"]
            if header != expected:
                fail(f"{arguments.before} does not start with the header {','.join(expected)}")
            earlier = {}
            for number, row in enumerate(reader, start=2):
                try:
                    earlier[row[0]] = [float(value) for value in row[1:]]
                except (ValueError, IndexError):
                    fail(f"{arguments.before}:{number}: not a row of mW figures")
                if len(earlier[row[0]]) != len(CLASSES) + 1:
                    fail(f"{arguments.before}:{number}: expected {len(CLASSES) + 1} figures")
        now = {row[0]: row[1:] for row in unit_rows}
        names = [name for name in now if name != "total"] + [name for name in earlier if name not in now]
        rows = []
        for name in names + ["total"]:
            before = earlier.get(name, [0.0] * (len(CLASSES) + 1))
            after = now.get(name, [0.0] * (len(CLASSES) + 1))
            rows.append([name] + [f"{old_value:.3f} / {new_value:.3f}" for old_value, new_value in zip(before, after)]
                        + [f"{after[-1] - before[-1]:+.3f}"])
        print(simple_table(f"Power by unit and class, {arguments.before.name} / this run (mW)",
                           ["Unit"] + CLASSES + ["total", "change"], rows))

    # Checks
    problems = []
    if abs(difference) > TOLERANCE_MW:
        problems.append(f"the classes add up to {grand_total:.4f} mW, but power_mw is {figures['power_mw']:.4f} mW")
    if abs(macro_excess - estimate_mw) > TOLERANCE_MW:
        problems.append(f"macro_power_mw exceeds the SRAMs' Liberty power by {macro_excess:.4f} mW, "
                        f"not by {estimate_mw:.1f} mW")
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
