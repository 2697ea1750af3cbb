#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed registers and their cones between two netlists
# ============================================================================

import argparse
import concurrent.futures
import glob
import gzip
import json
import os
import subprocess
import re
import sys

CHUNK = 1000
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def fail(message):
    print(f"ECO-CONES FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def lib_paths(lib_dir):
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {vt} Liberty in {lib_dir}")
            paths.append(found[0])
    return paths


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_match.group(2))
                if re.search(r"direction\s*:\s*output", pin_match.group(2)) and function:
                    outputs[pin_match.group(1)] = function.group(1)
            functions[name] = outputs
    return functions


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, json_path, functions):
        with open(json_path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{json_path}: {len(tops)} top modules")
        module = design["modules"][tops[0]]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.net_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not net.get("hide_name"):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.net_names.setdefault(bit, label)
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[label] = bit
                    self.driver[bit] = ("port", label)
                else:
                    self.outputs[label] = bit
        for name, cell in module["cells"].items():
            path = cell.get("attributes", {}).get("hdlname", "").split() or [name.lstrip("\\")]
            flat_name = "/".join(path)
            master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell["type"])
            kind = "gate"
            if SEQUENTIAL.match(master):
                kind = "register"
            elif cell["type"] not in functions:
                kind = "macro"
            pins = {}
            directions = {}
            for bus, bits in cell["connections"].items():
                if len(bits) > 1 and kind != "macro":
                    fail(f"{flat_name}: pin {bus} has {len(bits)} bits")
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}[{index}]"
                    pins[pin] = bit
                    directions[pin] = cell["port_directions"][bus]
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", flat_name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((flat_name, pin))
            self.cells[flat_name] = {"type": cell["type"], "kind": kind, "pins": pins, "directions": directions}

    def leaf_key(self, bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit == "x":
            return ("const", "0")
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", str(bit))
        if source[0] == "port":
            return ("port", source[1])
        cell = self.cells[source[1]]
        if cell["kind"] == "gate":
            return None
        return ("pin", source[1], source[2])

    def endpoints(self):
        result = {}
        for name, cell in self.cells.items():
            if cell["kind"] == "gate":
                continue
            for pin, bit in cell["pins"].items():
                if cell["directions"][pin] == "input":
                    result[("pin", name, pin)] = bit
        for label, bit in self.outputs.items():
            result[("port", label)] = bit
        return result


def structure(netlist, shapes):
    known = {}

    def shape(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                known[current] = shapes.setdefault(("leaf", key), len(shapes))
                stack.pop()
                continue
            _, name, pin = netlist.driver[current]
            cell = netlist.cells[name]
            inputs = [b for p, b in sorted(cell["pins"].items()) if cell["directions"][p] == "input"]
            pending = [b for b in inputs if b not in known]
            if pending:
                stack.extend(pending)
                continue
            signature = (cell["type"], pin, tuple(known[b] for b in inputs))
            known[current] = shapes.setdefault(signature, len(shapes))
            stack.pop()
        return known[bit]

    return shape


def write_cones(netlist, keys, leaf_names, endpoint_names, prefix):
    endpoints = netlist.endpoints()
    cells, leaves = cone(netlist, [endpoints[key] for key in keys])
    wire = {}

    def signal(bit):
        key = netlist.leaf_key(bit)
        if key is not None:
            if key[0] == "const":
                return "1'b1" if key[1] == "1" else "1'b0"
            return leaf_names.setdefault(key, f"l{len(leaf_names)}")
        return wire.setdefault(bit, f"{prefix}_w{len(wire)}")

    body = []
    for index, name in enumerate(sorted(cells)):
        cell = netlist.cells[name]
        connections = ", ".join(f".{pin}({signal(bit)})" for pin, bit in sorted(cell["pins"].items()))
        body.append(f"  {cell['type']} {prefix}_c{index} ({connections});")
    for key in keys:
        body.append(f"  assign {endpoint_names[key]} = {signal(endpoints[key])};")
    return body, sorted(set(wire.values()))


def prove_chunk(old, new, keys, lib_paths, work_dir, index):
    endpoint_names = {key: f"e{number}" for number, key in enumerate(keys)}
    leaf_names = {}
    modules = {}
    for module_name, netlist in (("gold", old), ("gate", new)):
        modules[module_name] = write_cones(netlist, keys, leaf_names, endpoint_names, module_name)

    # Both cones take every leaf of either, and the miter has one output an
    # endpoint, high where the two differ
    leaves = sorted(leaf_names.values())
    outputs = [endpoint_names[key] for key in keys]
    with open(os.path.join(work_dir, f"cones_{index}.v"), "w") as handle:
        for module_name, (body, wires) in modules.items():
            handle.write(f"module {module_name} ({', '.join(leaves + outputs)});\n")
            handle.writelines(f"  input {name};\n" for name in leaves)
            handle.writelines(f"  output {name};\n" for name in outputs)
            handle.writelines(f"  wire {name};\n" for name in wires)
            handle.write("\n".join(body) + "\nendmodule\n\n")
        handle.write(f"module miter ({', '.join(leaves + ['d_' + name for name in outputs])});\n")
        handle.writelines(f"  input {name};\n" for name in leaves)
        handle.writelines(f"  output d_{name};\n  wire gold_{name}, gate_{name};\n" for name in outputs)
        for module_name in ("gold", "gate"):
            connections = [f".{name}({name})" for name in leaves] + [f".{name}({module_name}_{name})" for name in outputs]
            handle.write(f"  {module_name} {module_name}_cones ({', '.join(connections)});\n")
        handle.writelines(f"  assign d_{name} = gold_{name} ^ gate_{name};\n" for name in outputs)
        handle.write("endmodule\n")

    script = [f"read_liberty -ignore_miss_func {path}" for path in lib_paths]
    script += [f"read_verilog cones_{index}.v", "hierarchy -check -top miter", "flatten", "aigmap", "opt_clean",
               f"write_aiger -symbols miter_{index}.aig"]
    with open(os.path.join(work_dir, f"cones_{index}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"cones_{index}.log", "-s", f"cones_{index}.ys"], cwd=work_dir,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped on part {index}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")

    # Fraiging with a high backtrack limit merges each proven output into
    # constant 0; an output left otherwise is taken as changed
    commands = f"read miter_{index}.aig; strash; fraig -C 100000; fraig -C 1000000; write_blif reduced_{index}.blif"
    result = subprocess.run(["yosys-abc", "-c", commands], cwd=work_dir, capture_output=True, text=True)
    blif = os.path.join(work_dir, f"reduced_{index}.blif")
    if result.returncode != 0 or not os.path.isfile(blif):
        fail(f"ABC stopped on part {index}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    with open(blif) as handle:
        text = handle.read()
    constant_zero = set(re.findall(r"^\.names d_(e\d+)\n 0$", text, re.M))
    names = {name: key for key, name in endpoint_names.items()}
    for name in constant_zero:
        if name not in names:
            fail(f"part {index}: unknown miter output d_{name}")
    chunk_changed = [names[name] for name in outputs if name not in constant_zero]
    return chunk_changed, len(constant_zero)


def changed_endpoints(old, new, lib_paths, work_dir, jobs):
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = {}
    for key in sorted(set(old_endpoints) - set(new_endpoints)):
        changed[key] = "removed"
    for key in sorted(set(new_endpoints) - set(old_endpoints)):
        changed[key] = "new"
    # Cones built alike from alike leaves are equal whatever their names, so
    # only the others go to the prover
    shapes = {}
    old_shape = structure(old, shapes)
    new_shape = structure(new, shapes)
    common = [key for key in sorted(set(old_endpoints) & set(new_endpoints))
              if old_shape(old_endpoints[key]) != new_shape(new_endpoints[key])]
    print(f"Endpoints alike in structure: {len(set(old_endpoints) & set(new_endpoints)) - len(common)}")
    chunks = [common[first:first + CHUNK] for first in range(0, len(common), CHUNK)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: prove_chunk(old, new, item[1], lib_paths, work_dir, item[0]),
                                enumerate(chunks)))
    proven = 0
    for chunk_changed, chunk_proven in results:
        changed.update({key: "function" for key in chunk_changed})
        proven += chunk_proven
    unproven = len([1 for why in changed.values() if why == "function"])
    print(f"Proved {len(common)} endpoints in {len(chunks)} parts: {proven} equal, {unproven} changed")
    return changed


def cone(netlist, bits):
    cells = set()
    leaves = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        key = netlist.leaf_key(bit)
        if key is not None:
            leaves.add(bit)
            continue
        _, name, _ = netlist.driver[bit]
        cells.add(name)
        cell = netlist.cells[name]
        for pin, input_bit in cell["pins"].items():
            if cell["directions"][pin] == "input":
                stack.append(input_bit)
    return cells, leaves


# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="yosys JSON of the start netlist, flattened")
    parser.add_argument("--new", required=True, help="yosys JSON of the new netlist, flattened")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    paths = lib_paths(args.lib_dir)
    functions = read_functions(paths)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    changed = changed_endpoints(old, new, paths, args.work_dir, args.jobs)

    removed = [key for key, why in changed.items() if why == "removed"]
    if removed:
        fail(f"{len(removed)} endpoints of the start netlist are gone, first {removed[0]}")
    clock_pins = [key for key, why in changed.items() if why == "function" and key[0] == "pin" and key[2] in ("CLK", "GCLK")]
    if clock_pins:
        fail(f"{len(clock_pins)} clock pins change, first {clock_pins[0]}")

    new_registers = sorted({key[1] for key, why in changed.items() if why == "new"})
    for name in new_registers:
        if new.cells[name]["kind"] != "register":
            fail(f"new endpoint on {name}, which is no register")

    endpoint_bits = new.endpoints()
    # A new register's clock comes from the tree at the patch, not from its cone
    data_endpoints = [key for key in sorted(changed) if not (key[0] == "pin" and key[2] in ("CLK", "GCLK"))]
    data_endpoints += [("pin", name, pin) for name in new_registers for pin in ("CLK",)
                       if ("pin", name, pin) not in changed]
    cells, leaves = cone(new, [endpoint_bits[key] for key in data_endpoints
                               if not (key[0] == "pin" and key[2] == "CLK")])

    net_id = {}

    def net(bit):
        if bit not in net_id:
            net_id[bit] = f"n{len(net_id)}"
        return net_id[bit]

    lines = [f"# written by flow/eco_cones.py: {len(changed)} changed endpoints, "
             f"{len(new_registers)} new registers, {len(cells)} cone cells"]
    for key in sorted(changed):
        lines.append("changed " + " ".join(f"{{{field}}}" for field in key[1:]) + " " + changed[key])
    for bit in sorted(leaves, key=lambda b: str(new.leaf_key(b))):
        key = new.leaf_key(bit)
        if key[0] == "pin" and key[1] in new_registers:
            continue
        if key[0] == "undriven":
            fail(f"cone reaches an undriven net {new.net_names.get(bit, bit)}")
        lines.append(f"leaf {net(bit)} {key[0]} " + " ".join(f"{{{field}}}" for field in key[1:]))
    for name in new_registers:
        cell = new.cells[name]
        lines.append(f"register {{{name}}} {cell['type']}")
        for pin, bit in sorted(cell["pins"].items()):
            if pin != "CLK":
                lines.append(f"pin {{{name}}} {pin} {net(bit)}")
    for index, name in enumerate(sorted(cells)):
        cell = new.cells[name]
        lines.append(f"cell {{{name}}} {cell['type']}")
        for pin, bit in sorted(cell["pins"].items()):
            lines.append(f"pin {{{name}}} {pin} {net(bit)}")
    for key in data_endpoints:
        if key[0] == "pin" and key[1] in new_registers:
            continue
        if key[0] == "pin":
            lines.append(f"endpoint pin {{{key[1]}}} {key[2]} {net(endpoint_bits[key])}")
        else:
            lines.append(f"endpoint port {{{key[1]}}} {net(endpoint_bits[key])}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0])
    for key in sorted(changed):
        print("  ", changed[key], *key[1:])


if __name__ == "__main__":
    main()
