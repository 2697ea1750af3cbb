#!/usr/bin/env python3
# ============================================================================
# occ_netlist.py : clock controller netlist with corner delays
# ============================================================================

import argparse
import itertools
import re
import sys

PORTS = ["core_clk", "dev_clk", "scan_clk", "test_mode", "test_scan_enable", "test_trigger", "core_rst_n", "dev_rst_n"]
DOMAINS = ["core", "dev"]
SINKS_PER_DOMAIN = 4

TRIPLE = r"\(([^()]*)\)"
IOPATH_PATTERN = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+" + TRIPLE + r"(?:\s+" + TRIPLE + r")?")
INTERCONNECT_PATTERN = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"(?:\s+" + TRIPLE + r")?")
INSTANCE_PATTERN = re.compile(r"^\s*\(INSTANCE\s*(\S*?)\)\s*$")


def fail(message):
    print(f"OCC-NETLIST FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(escaped):
    match = re.match(r"^(.*[^\\])/([^/]+)$", escaped)
    if match is None:
        return None, unescape(escaped)
    return unescape(match.group(1)), match.group(2)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

# Precedence from high to low: !, ^, * (or juxtaposition), +
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError("trailing tokens")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def to_verilog(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1], names)} {operator} {to_verilog(node[2], names)})"


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def sense(node, pins, pin):
    rises = falls = False
    others = [name for name in pins if name != pin]
    for combination in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, combination))
        low = evaluate(node, {**values, pin: 0})
        high = evaluate(node, {**values, pin: 1})
        rises |= high > low
        falls |= high < low
    if rises and falls:
        return "non_unate"
    if rises:
        return "positive"
    if falls:
        return "negative"
    return None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_cells(path):
    cells = {}
    functions = {}
    ports = {}
    probes = []
    parasitics = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell":
                cells[unescape(fields[1])] = {"master": fields[2], "pins": {}}
            elif fields[0] == "pin":
                _, inst, pin, direction, kind, value = fields
                cells[unescape(inst)]["pins"][pin] = (direction, kind, value)
            elif fields[0] == "function":
                functions[(fields[1], fields[2])] = line.split(None, 3)[3].strip() if len(fields) > 3 else ""
            elif fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "probe":
                probes.append({"name": fields[1], "label": fields[2], "inst": unescape(fields[3]), "pin": fields[4], "net": fields[5]})
            elif fields[0] == "parasitics":
                parasitics = line.split(None, 1)[1].strip()
    return cells, functions, ports, probes, parasitics


def triple_value(text, field):
    text = text.strip()
    if text == "":
        return None
    parts = text.split(":")
    if len(parts) == 1:
        return float(parts[0])
    chosen = parts[0] if field == "min" else parts[-1]
    if chosen == "":
        chosen = next(part for part in parts if part != "")
    return float(chosen)


def read_sdf(path, kept, load_pins, field):
    arcs = {}
    wires = {}
    instance = None
    condition = None
    with open(path) as handle:
        for line in handle:
            if "(INSTANCE" in line:
                match = INSTANCE_PATTERN.match(line)
                if match is None:
                    fail(f"unparsed SDF line {line.strip()}")
                instance = unescape(match.group(1))
                continue
            if "(INTERCONNECT" in line:
                match = INTERCONNECT_PATTERN.search(line)
                if match is None:
                    fail(f"unparsed SDF line {line.strip()}")
                load = split_pin(match.group(2))
                if load in load_pins:
                    rise = triple_value(match.group(3), field)
                    fall = triple_value(match.group(4), field) if match.group(4) is not None else rise
                    wires[load] = (rise, fall)
                continue
            if instance not in kept:
                continue
            if line.strip().startswith("(COND"):
                condition = line.strip()[len("(COND"):].strip()
                if "(IOPATH" not in line:
                    continue
            if "(IOPATH" in line:
                match = IOPATH_PATTERN.search(line)
                if match is None:
                    fail(f"unparsed SDF line {line.strip()}")
                source = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", match.group(1))
                rise = triple_value(match.group(3), field)
                fall = triple_value(match.group(4), field) if match.group(4) is not None else rise
                entry = arcs.setdefault((instance, source, match.group(2)), {"default": None, "conditional": []})
                if condition is None:
                    entry["default"] = (rise, fall)
                else:
                    entry["conditional"].append((rise, fall, condition))
                condition = None
    return arcs, wires


def arc_delay(arcs, key):
    entry = arcs.get(key)
    if entry is None:
        fail(f"no delay for arc {key[0]} {key[1]} -> {key[2]}")
    rise, fall = entry["default"] if entry["default"] is not None else (None, None)
    spread = 0.0
    for conditional_rise, conditional_fall, _ in entry["conditional"]:
        if rise is not None and conditional_rise is not None:
            spread = max(spread, abs(conditional_rise - rise))
        if fall is not None and conditional_fall is not None:
            spread = max(spread, abs(conditional_fall - fall))
    # Only state-dependent arcs: the slowest of them is taken
    if rise is None:
        values = [value for value, _, _ in entry["conditional"] if value is not None]
        rise = max(values) if values else None
    if fall is None:
        values = [value for _, value, _ in entry["conditional"] if value is not None]
        fall = max(values) if values else None
    if rise is None or fall is None:
        fail(f"incomplete delay for arc {key[0]} {key[1]} -> {key[2]}")
    return rise, fall, spread


# SDF condition on the pins of one cell, read from their nets
def condition_expression(text, pins, source):
    def replace(match):
        name = match.group(0)
        if name not in pins:
            fail(f"condition {text} names no pin of the cell")
        return source(name)

    expression = re.sub(r"\b[A-Za-z_][A-Za-z0-9_]*\b", replace, text)
    if not re.fullmatch(r"[\sA-Za-z0-9_'()~&|!^]*", expression):
        fail(f"unparsed condition {text}")
    return expression


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="clock controller netlist with one corner's delays")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--field", choices=["min", "max"], required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--arguments", required=True, help="plusargs file with the probe names")
    options = parser.parse_args()

    cells, functions, ports, probes, parasitics = read_cells(options.cells)
    if not cells or not probes or parasitics is None:
        fail(f"{options.cells} is incomplete")
    for port in ports:
        if port not in PORTS:
            fail(f"port {port} is not driven by the testbench")

    load_pins = set()
    for name, cell in cells.items():
        for pin, (direction, kind, _) in cell["pins"].items():
            if direction == "input" and kind == "net":
                load_pins.add((name, pin))
    for probe in probes:
        if probe["label"] != "output":
            load_pins.add((probe["inst"], probe["pin"]))
    arcs, wires = read_sdf(options.sdf, set(cells), load_pins, options.field)

    net_names = {}

    def net(name):
        if name not in net_names:
            net_names[name] = f"n{len(net_names)}"
        return net_names[name]

    def wire_delay(inst, pin):
        if (inst, pin) not in wires:
            fail(f"no interconnect delay to {inst}/{pin}")
        return wires[(inst, pin)]

    def source(inst, pin):
        _, kind, value = cells[inst]["pins"][pin]
        if kind == "const":
            return f"1'b{value}"
        if kind == "open":
            fail(f"input {inst}/{pin} is unconnected")
        return net(value)

    body = []
    largest_spread = 0.0
    counts = {"combinational": 0, "register": 0, "clock gate": 0, "tie": 0, "state-dependent arc": 0}
    for index, (name, cell) in enumerate(sorted(cells.items())):
        master = cell["master"]
        pins = cell["pins"]
        label = f"c{index}"
        body.append(f"    // {name} {master}")

        if master.startswith("TIEHI") or master.startswith("TIELO"):
            value = 1 if master.startswith("TIEHI") else 0
            for pin, (direction, kind, net_name) in pins.items():
                if direction == "output" and kind == "net":
                    body.append(f"    assign {net(net_name)} = 1'b{value};")
            counts["tie"] += 1
            continue

        # Inputs of registers and clock gates see their wire delay only
        def wired(pin):
            if pins[pin][1] != "net":
                return source(name, pin)
            rise, fall = wire_delay(name, pin)
            body.append(f"    occ_delay #(.RISE({rise:.3f}), .FALL({fall:.3f})) {label}_{pin} (.in({net(pins[pin][2])}), .out({label}_{pin}_d));")
            return f"{label}_{pin}_d"

        if master.startswith("DFFASRHQN"):
            for pin in ("CLK", "D", "SETN", "RESETN"):
                if pins[pin][1] == "net":
                    body.append(f"    wire {label}_{pin}_d;")
            connections = {pin: wired(pin) for pin in ("CLK", "D", "SETN", "RESETN")}
            clock_rise, clock_fall, spread = arc_delay(arcs, (name, "CLK", "QN"))
            set_rise, set_fall, _ = arc_delay(arcs, (name, "SETN", "QN"))
            reset_rise, reset_fall, _ = arc_delay(arcs, (name, "RESETN", "QN"))
            largest_spread = max(largest_spread, spread)
            body.append(
                f"    occ_dff_asr #(.CLOCK_RISE({clock_rise:.3f}), .CLOCK_FALL({clock_fall:.3f}), "
                f".SET_FALL({set_fall:.3f}), .RESET_RISE({reset_rise:.3f})) {label} "
                f"(.CLK({connections['CLK']}), .D({connections['D']}), .SETN({connections['SETN']}), "
                f".RESETN({connections['RESETN']}), .QN({net(pins['QN'][2])}));"
            )
            counts["register"] += 1
            continue

        if master.startswith("ICG"):
            for pin in ("CLK", "ENA", "SE"):
                if pins[pin][1] == "net":
                    body.append(f"    wire {label}_{pin}_d;")
            connections = {pin: wired(pin) for pin in ("CLK", "ENA", "SE")}
            rise, fall, spread = arc_delay(arcs, (name, "CLK", "GCLK"))
            largest_spread = max(largest_spread, spread)
            body.append(
                f"    occ_icg #(.RISE({rise:.3f}), .FALL({fall:.3f})) {label} "
                f"(.CLK({connections['CLK']}), .ENA({connections['ENA']}), .SE({connections['SE']}), "
                f".GCLK({net(pins['GCLK'][2])}));"
            )
            counts["clock gate"] += 1
            continue

        if re.match(r"^(DFF|SDF|DHL|DLL|ICG)", master):
            fail(f"no model for {master} ({name})")

        # Combinational cell: each input is delayed by its wire and by its
        # arc to the output, taken in the output's direction
        outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
        if len(outputs) != 1:
            fail(f"{name} ({master}) has {len(outputs)} outputs")
        output = outputs[0]
        text = functions.get((master, output), "")
        if not text:
            fail(f"no Liberty function for {master}/{output}")
        try:
            tree = parse_function(text)
        except (ValueError, IndexError) as error:
            fail(f"unparsed function {text} of {master}: {error}")
        used = sorted(function_pins(tree))
        names = {}
        for pin in used:
            if pin not in pins:
                fail(f"{name} ({master}) has no pin {pin}")
            if pins[pin][1] != "net":
                names[pin] = source(name, pin)
                continue
            wire_rise, wire_fall = wire_delay(name, pin)
            arc_rise, arc_fall, _ = arc_delay(arcs, (name, pin, output))
            direction = sense(tree, used, pin)
            if direction is None:
                fail(f"{master} output {output} does not depend on {pin}")

            # Delay of an input rising and falling, in the output's direction
            def input_delays(rise, fall):
                rise = arc_rise if rise is None else rise
                fall = arc_fall if fall is None else fall
                if direction == "positive":
                    return wire_rise + rise, wire_fall + fall
                if direction == "negative":
                    return wire_rise + fall, wire_fall + rise
                return wire_rise + max(rise, fall), wire_fall + max(rise, fall)

            rise, fall = input_delays(arc_rise, arc_fall)
            delayed = f"{label}_{pin}_d"
            body.append(f"    logic {delayed};")
            conditional = arcs[(name, pin, output)]["conditional"]
            if not conditional:
                body.append(f"    occ_delay #(.RISE({rise:.3f}), .FALL({fall:.3f})) {label}_{pin} (.in({net(pins[pin][2])}), .out({delayed}));")
            else:
                # The arc that the other pins select when this one changes
                counts["state-dependent arc"] += 1
                driver = net(pins[pin][2])
                body.append(f"    realtime {label}_{pin}_due;")
                body.append(f"    initial begin {delayed} = 1'bx; {label}_{pin}_due = 0.0; end")
                body.append(f"    always @({driver}) begin : {label}_{pin}")
                body.append("        real rise;\n        real fall;\n        realtime at;")
                body.append(f"        rise = {rise:.3f};\n        fall = {fall:.3f};")
                keyword = "if"
                for conditional_rise, conditional_fall, text in conditional:
                    expression = condition_expression(text, pins, lambda other: source(name, other))
                    rise, fall = input_delays(conditional_rise, conditional_fall)
                    body.append(f"        {keyword} ({expression}) begin rise = {rise:.3f}; fall = {fall:.3f}; end")
                    keyword = "else if"
                body.append(f"        at = $realtime + (({driver} === 1'b1) ? rise : ({driver} === 1'b0) ? fall : ((rise < fall) ? rise : fall));")
                body.append(f"        if (at < {label}_{pin}_due) at = {label}_{pin}_due;")
                body.append(f"        {label}_{pin}_due = at;")
                body.append(f"        {delayed} <= #(at - $realtime) {driver};")
                body.append("    end")
            names[pin] = f"{label}_{pin}_d"
        if pins[output][1] == "net":
            body.append(f"    assign {net(pins[output][2])} = {to_verilog(tree, names)};")
        counts["combinational"] += 1

    # Probes: the controller output at its driver, each sink at its clock pin
    probe_lines = []
    arguments = []
    for domain in DOMAINS:
        domain_probes = [probe for probe in probes if probe["name"].startswith(f"{domain}_")]
        outputs = [probe for probe in domain_probes if probe["label"] == "output"]
        sinks = [probe for probe in domain_probes if probe["label"] != "output"]
        if len(outputs) != 1 or len(sinks) != SINKS_PER_DOMAIN:
            fail(f"{domain}: {len(outputs)} output and {len(sinks)} sink probes")
        probe_lines.append(f"    assign {domain}_out = {net(outputs[0]['net'])};")
        arguments.append(f"+{domain}_out={outputs[0]['inst']}/{outputs[0]['pin']}")
        for index, sink in enumerate(sinks):
            rise, fall = wire_delay(sink["inst"], sink["pin"])
            probe_lines.append(
                f"    occ_delay #(.RISE({rise:.3f}), .FALL({fall:.3f})) {domain}_probe{index} "
                f"(.in({net(sink['net'])}), .out({domain}_sink[{index}]));"
            )
            arguments.append(f"+{domain}_sink{index}={sink['label']}:{sink['inst']}/{sink['pin']}")

    port_lines = []
    for port, net_name in sorted(ports.items()):
        port_lines.append(f"    assign {net(net_name)} = {port};")

    with open(options.output, "w") as handle:
        handle.write("`timescale 1ps/1fs\n\n")
        handle.write("module occ_netlist (\n")
        handle.write("".join(f"    input  logic {port},\n" for port in PORTS))
        handle.write("    output logic core_out,\n    output logic dev_out,\n")
        handle.write(f"    output logic [{SINKS_PER_DOMAIN - 1}:0] core_sink,\n")
        handle.write(f"    output logic [{SINKS_PER_DOMAIN - 1}:0] dev_sink\n);\n\n")
        handle.write("".join(f"    wire {name};\n" for name in net_names.values()))
        handle.write("\n" + "\n".join(port_lines) + "\n\n")
        handle.write("\n".join(body) + "\n\n")
        handle.write("\n".join(probe_lines) + "\n\nendmodule\n")
    with open(options.arguments, "w") as handle:
        handle.write("\n".join(arguments) + "\n")

    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"OCC-NETLIST {options.output}: {summary}; {options.field} delays, parasitics {parasitics}")
    print(f"OCC-NETLIST register and clock gate arcs: default arc taken, state-dependent ones differ by up to {largest_spread:.1f} ps")


if __name__ == "__main__":
    main()
