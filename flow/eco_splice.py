#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : new netlist with the unchanged modules of the start
# ============================================================================

import argparse
import filecmp
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule\n", re.S | re.M)


def fail(message):
    print(f"ECO-SPLICE FAIL: {message}")
    sys.exit(1)


def modules(path):
    with open(path) as handle:
        text = handle.read()
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not found:
        fail(f"no module in {path}")
    return text, found


def header(text):
    return text[:text.index(";")]


def declarations(text):
    return sorted(re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--start-rtl", required=True)
    parser.add_argument("--new-rtl", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed_sources = set()
    for name in sorted(os.listdir(args.new_rtl)):
        start_file = os.path.join(args.start_rtl, name)
        if not os.path.isfile(start_file) or not filecmp.cmp(start_file, os.path.join(args.new_rtl, name), shallow=False):
            changed_sources.add(os.path.splitext(name)[0])
    _, start_modules = modules(args.start)
    new_text, new_modules = modules(args.new)
    if set(start_modules) != set(new_modules):
        fail(f"module sets differ: {sorted(set(start_modules) ^ set(new_modules))[:5]}")

    # Each uniquified module name starts with its source's module name
    kept = []
    taken = []
    for name, text in new_modules.items():
        source = name.lstrip("\\").split("$")[0]
        if source in changed_sources:
            taken.append(name)
            continue
        if header(text) != header(start_modules[name]) or declarations(text) != declarations(start_modules[name]):
            fail(f"ports of unchanged module {name} differ")
        kept.append(name)
    if not taken:
        fail("no module comes from a changed source")

    output = MODULE.sub(lambda match: start_modules[match.group(1)] if match.group(1) in kept else match.group(0), new_text)
    with open(args.output, "w") as handle:
        handle.write(output)
    print(f"Changed sources: {', '.join(sorted(changed_sources))}")
    print(f"Modules from the new synthesis: {len(taken)} ({', '.join(sorted(taken))})")
    print(f"Modules kept from the start: {len(kept)}")


if __name__ == "__main__":
    main()
