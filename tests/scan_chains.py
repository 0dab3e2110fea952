#!/usr/bin/env python3
# Scan chains of a gate-level netlist, traced from each scan_in bit through SI and QN to scan_out
# Usage: scan_chains.py --top MODULE --out DIR [--cells MODELS]... NETLIST...
# A copy of another module among the netlists is traced through that module's own chains.
import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.=:#]|\S")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF)")
RISING_SCAN_FLOP = re.compile(r"^(SDFHx|DFFASRHQNx)")
# A flop with an asynchronous clear has no scan twin, and takes its chain at B1 of an AO22 mux in front of D.
CLEARED_FLOP = re.compile(r"^DFFASRHQNx")
SCAN_MUX = re.compile(r"^AO22x")
# A scan output gated by scan_en passes the chain through an AND gate whose other input carries scan_en.
SCAN_GATE = re.compile(r"^AND2x")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                # port names in header order
        self.direction = {}            # port name -> input/output
        self.ranges = {}               # bus name -> (msb, lsb), ports and wires
        self.instances = []            # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []              # (left bit nets, right bit nets)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]) if not re.search("[xXzZ]", digits) else 0
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def parse(path, modules, ports_only=False):
    words = tokens(open(path).read())
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        if expected is not None and word != expected:
            raise SyntaxError(f"{path}: expected '{expected}' but found '{word}' at token {position}")
        position += 1
        return word

    def peek():
        return words[position]

    def expression(module):
        # a net, a bit select, a constant or a concatenation, as bit nets msb first
        word = take()
        if word == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    while position < len(words):
        word = take()
        if word != "module":
            continue
        module = Module(take())
        if peek() == "(":
            take("(")
            direction = None
            span = None
            while peek() != ")":
                name = take()
                if name in ("input", "output", "inout"):
                    direction = name
                    span = None
                elif name == "[":
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                elif name not in (",", "wire", "logic", "reg"):
                    if span:
                        module.ranges[name] = span
                    module.ports.append(name)
                    if direction:
                        module.direction[name] = direction
            take(")")
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout") or (not ports_only and word in ("wire", "reg", "logic", "supply0", "supply1")):
                span = None
                while peek() in ("wire", "reg", "logic", "signed"):
                    take()
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                        if name not in module.ports:
                            module.ports.append(name)
                    separator = take()
                    if separator == ";":
                        break
                    if separator == "=":
                        # an initialized declaration is an assign in disguise
                        module.assigns.append((module.bits(name), expression(module)))
                        if take() == ";":
                            break
                continue
            if ports_only:
                # cell models: only their ports matter, so every other word is skipped
                continue
            if word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
                continue
            if word in ("always", "initial", "always_ff", "always_comb", "always_latch", "function", "task"):
                raise SyntaxError(f"{path}: module {module.name} is behavioural ('{word}'), not a netlist")
            # an instance: CELL [#(...)] NAME ( .PIN(EXPR), ... );
            cell = word
            if peek() == "#":
                raise SyntaxError(f"{path}: parameterized instance of {cell} in {module.name}")
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                if peek() == ",":
                    take(",")
                    continue
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else expression(module)
                take(")")
            take(")")
            take(";")
            module.instances.append((cell, name, pins))
        modules[module.name] = module


class Chains:
    """Scan chains of one module, with the chains of the modules it instantiates."""

    def __init__(self, modules, top, problems):
        self.modules = modules
        self.problems = problems
        self.results = {}
        self.cache = {}
        self.top = top

    def direction(self, cell, pin):
        module = self.modules.get(cell)
        if module is None:
            raise KeyError(f"no model of cell {cell}")
        return module.direction.get(pin)

    def trace_module(self, name):
        if name in self.cache:
            return self.cache[name]
        module = self.modules[name]
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                ra, rb = find(a), find(b)
                if ra != rb:
                    alias[ra] = rb

        loads = defaultdict(list)
        drivers = {}
        scan_flops = []
        other_flops = []
        for cell, instance, pins in module.instances:
            if SCAN_FLOP.match(cell):
                scan_flops.append(instance)
            elif PLAIN_FLOP.match(cell):
                other_flops.append(instance)
            for pin, bits in pins.items():
                is_hierarchical = cell in self.modules and self.modules[cell].instances
                if is_hierarchical:
                    sub = self.modules[cell]
                    sub_bits = sub.bits(pin)
                    for index, net in enumerate(bits):
                        port_bit = sub_bits[index] if index < len(sub_bits) else f"{pin}[?]"
                        if sub.direction.get(pin) == "input":
                            loads[find(net)].append((cell, instance, port_bit))
                        else:
                            drivers[(instance, port_bit)] = find(net)
                    continue
                role = self.direction(cell, pin)
                for net in bits:
                    if role == "input":
                        loads[find(net)].append((cell, instance, pin))
                    elif role == "output":
                        drivers[(instance, pin)] = find(net)
        outputs = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    outputs[find(bit)] = bit

        cells = {instance: cell for cell, instance, _ in module.instances}
        # Nets that carry scan_en itself, through its repeaters
        enable_nets = set()
        pending = [find(bit) for port in module.ports if port == "scan_en" for bit in module.bits(port)]
        while pending:
            net = pending.pop()
            if net in enable_nets:
                continue
            enable_nets.add(net)
            for cell, instance, pin in loads.get(net, []):
                if REPEATER.match(cell) and pin == "A" and (instance, "Y") in drivers:
                    pending.append(drivers[(instance, "Y")])
        gate_inputs = {}
        for cell, instance, pins in module.instances:
            if SCAN_GATE.match(cell):
                gate_inputs[instance] = {pin: find(bits[0]) for pin, bits in pins.items() if bits}
        # Cleared flops behind a scan mux count as scan flops.
        for cell, instance, pins in module.instances:
            if not SCAN_MUX.match(cell) or not pins.get("Y"):
                continue
            for load_cell, load, pin in loads.get(find(pins["Y"][0]), []):
                if CLEARED_FLOP.match(load_cell) and pin == "D" and load in other_flops:
                    other_flops.remove(load)
                    scan_flops.append(load)
        chains = {}
        on_chain = set()
        inputs = [bit for port in module.ports if port == "scan_in" for bit in module.bits(port)]
        for start in inputs:
            index = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
            net = find(start)
            parity = 0
            length = 0
            members = []
            end = None
            seen = set()
            while True:
                stops = self.next_stops(net, parity, loads, drivers, outputs, find, enable_nets, gate_inputs)
                if len(stops) != 1:
                    where = members[-1] if members else start
                    if not stops:
                        self.problems.append(f"{name} chain {index}: nothing follows {where}")
                    else:
                        self.problems.append(f"{name} chain {index}: forks after {where} into "
                                             + ", ".join(str(stop[1]) for stop in stops[:4]))
                    break
                kind, target, parity = stops[0]
                if kind == "port":
                    end = target
                    break
                if kind == "flop":
                    if target in seen:
                        self.problems.append(f"{name} chain {index}: loops at {target}")
                        break
                    seen.add(target)
                    members.append(target)
                    if not RISING_SCAN_FLOP.match(cells[target]):
                        self.problems.append(f"{name} chain {index}: {target} ({cells[target]}) shifts on the falling edge")
                    length += 1
                    parity ^= 1
                    net = drivers.get((target, "QN"))
                    if net is None:
                        self.problems.append(f"{name} chain {index}: {target} has no QN net")
                        break
                    continue
                # a copy of a hardened module: its own chain k, from scan_in[k] to scan_out[k]
                instance, port_bit = target
                sub_index = int(re.search(r"\[(\d+)\]", port_bit).group(1))
                sub_chains = self.trace_module(cells[instance])["chains"]
                sub = sub_chains.get(str(sub_index))
                if sub is None or sub["end"] != f"scan_out[{sub_index}]":
                    self.problems.append(f"{name} chain {index}: {instance} has no whole chain {sub_index}")
                    break
                length += sub["length"]
                parity ^= sub["invert"]
                members.append(f"{instance}:{sub_index}")
                net = drivers.get((instance, f"scan_out[{sub_index}]"))
                if net is None:
                    self.problems.append(f"{name} chain {index}: {instance}/scan_out[{sub_index}] drives no net")
                    break
            on_chain.update(member for member in members if ":" not in member)
            chains[str(index)] = {"length": length, "invert": parity, "end": end, "first": members[:1],
                                  "last": members[-1:], "copies": [m for m in members if ":" in m]}
            if end is not None and end != f"scan_out[{index}]":
                self.problems.append(f"{name} chain {index}: ends at {end}")
        left_out = sorted(set(scan_flops) - on_chain)
        if left_out:
            self.problems.append(f"{name}: {len(left_out)} scan flops on no chain, such as {left_out[:3]}")
        # Only the first stage of a synchronizer may stay out of scan.
        unscanned = [flop for flop in other_flops if "first_stage" not in flop]
        if unscanned:
            self.problems.append(f"{name}: {len(unscanned)} flops outside scan that are no synchronizer's first stage, "
                                 f"such as {unscanned[:3]}")
        result = {"chains": chains, "scan_flops": len(scan_flops), "on_chains": len(on_chain),
                  "other_flops": sorted(other_flops)}
        self.cache[name] = result
        return result

    def next_stops(self, net, parity, loads, drivers, outputs, find, enable_nets, gate_inputs):
        """The scan flops, copies and scan-out ports that a net reaches through repeaters and scan gates."""
        stops = []
        frontier = [(net, parity)]
        visited = {net}
        for _ in range(32):
            following = []
            for current, polarity in frontier:
                if current in outputs and outputs[current].startswith("scan_out"):
                    stops.append(("port", outputs[current], polarity))
                for cell, instance, pin in loads.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        stops.append(("flop", instance, polarity))
                    elif SCAN_MUX.match(cell) and pin == "B1":
                        muxed = [load for load_cell, load, load_pin in loads.get(drivers.get((instance, "Y")), [])
                                 if CLEARED_FLOP.match(load_cell) and load_pin == "D"]
                        stops += [("flop", flop, polarity) for flop in muxed]
                    elif pin.startswith("scan_in[") and cell in self.modules and self.modules[cell].instances:
                        stops.append(("copy", (instance, pin), polarity))
                    elif SCAN_GATE.match(cell) and pin in ("A", "B"):
                        other = gate_inputs.get(instance, {}).get("B" if pin == "A" else "A")
                        out = drivers.get((instance, "Y"))
                        if other in enable_nets and out is not None and out not in visited:
                            visited.add(out)
                            following.append((out, polarity))
                    elif (REPEATER.match(cell) or INVERTER.match(cell)) and pin == "A":
                        out = drivers.get((instance, "Y"))
                        if out is not None and out not in visited:
                            visited.add(out)
                            following.append((out, polarity ^ (1 if INVERTER.match(cell) else 0)))
            frontier = following
            if not frontier:
                break
        return stops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.cells:
            parse(path, modules, ports_only=True)
        for path in arguments.netlists:
            parse(path, modules)
    except (SyntaxError, ValueError, IndexError) as error:
        print(f"FAIL scan trace: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL scan trace: no module {arguments.top} in the netlists")
        return 1

    problems = []
    chains = Chains(modules, arguments.top, problems)
    try:
        result = chains.trace_module(arguments.top)
    except KeyError as error:
        print(f"FAIL scan trace: {error.args[0]}")
        return 1
    top = modules[arguments.top]
    order = sorted(result["chains"], key=int)
    if not order:
        problems.append(f"{arguments.top} has no scan_in port")

    # Flops on chains, the copies' own counted once for each copy
    flops = result["on_chains"]
    scan_flops = result["scan_flops"]
    for cell, instance, _ in top.instances:
        if cell in chains.cache:
            flops += chains.cache[cell]["on_chains"]
            scan_flops += chains.cache[cell]["scan_flops"]

    with open(f"{arguments.out}/chains.json", "w") as handle:
        json.dump({"top": arguments.top, "chains": result["chains"], "flops_on_chains": flops,
                   "scan_flops": scan_flops, "other_flops": result["other_flops"],
                   "problems": problems}, handle, indent=1)

    lengths = [result["chains"][key]["length"] for key in order]
    inverts = [result["chains"][key]["invert"] for key in order]
    with open(f"{arguments.out}/scan_chains.svh", "w") as handle:
        handle.write("// Generated by tests/scan_chains.py from the netlist's traced chains\n")
        handle.write(f"localparam int CHAINS = {len(order)};\n")
        handle.write(f"localparam int LONGEST = {max(lengths, default=0)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")

    # Design under test: both clocks on the shift clock, scan_en and test_mode from the testbench,
    # resets released and every other input at 0.
    lines = [f"{arguments.top} dut ("]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        width = len(top.bits(port))
        if port in ("clk", "pclk"):
            value = "clk"
        elif port in ("scan_en", "test_mode"):
            value = port
        elif port in ("rst_n", "presetn"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(f"{arguments.out}/scan_dut.svh", "w") as handle:
        handle.write("// Generated by tests/scan_chains.py from the netlist's ports\n")
        handle.write("\n".join(lines) + "\n")

    for key in order:
        chain = result["chains"][key]
        print(f"INFO chain {key}: {chain['length']} flops, {'inverted' if chain['invert'] else 'upright'}, "
              f"ends at {chain['end']}{', through ' + ' '.join(chain['copies']) if chain['copies'] else ''}")
    print(f"INFO {flops} of {scan_flops} scan flops on chains; flops outside scan: "
          f"{len(result['other_flops'])} {' '.join(result['other_flops'][:12])}")
    for problem in problems:
        print(f"FAIL scan trace: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
