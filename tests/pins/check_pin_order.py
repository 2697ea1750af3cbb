#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py : pin order table against the hub order
# ============================================================================

import re
import sys

WEST_PORTS = re.compile(r"^(core_clk|dev_clk|scan_clk|core_rst_n|dev_rst_n|test_.*)$")


def hub_order(specification):
    text = " ".join(open(specification).read().split())
    match = re.search(r"in the hub's order, west to east: ([^.]+)\.", text)
    if not match:
        raise SystemExit("check_pin_order: no hub order found in the specification")
    order = []
    for item in match.group(1).split(","):
        word = item.strip().split()[0]
        order.append(word[:-1] if word.endswith("s") and word != "status" else word)
    return order


def read_table(table):
    rows = []
    fields = []
    for line in open(table):
        item = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        if item:
            if fields:
                rows.append(fields)
            fields = [item.group(1).strip()]
        elif cell and fields:
            fields.append(cell.group(1).strip())
    if fields:
        rows.append(fields)
    if not rows or rows[0][0] != "Port":
        raise SystemExit(f"check_pin_order: no pin table in {table}")
    pins = []
    for row in rows[1:]:
        if len(row) != 5:
            raise SystemExit(f"check_pin_order: unparsed row {row}")
        name, edge, position, layer, width = row
        pins.append((name, edge, float(position), layer, float(width)))
    return pins


def main(table, specification):
    order = hub_order(specification)
    pins = read_table(table)
    errors = []

    for name, edge, *_ in pins:
        if WEST_PORTS.match(name) and edge != "west":
            errors.append(f"{name} is on the {edge} edge, not west")
        elif not WEST_PORTS.match(name) and edge != "north":
            errors.append(f"{name} is on the {edge} edge, not north")

    north = sorted((p for p in pins if p[1] == "north"), key=lambda p: p[2])
    groups = []
    for name, *_ in north:
        prefix = name.split("_")[0]
        if prefix not in order:
            errors.append(f"{name} belongs to no interface of the hub order")
        elif not groups or groups[-1] != prefix:
            groups.append(prefix)
    if groups != order:
        errors.append(f"north edge runs {' '.join(groups)}, hub order is {' '.join(order)}")

    for error in errors:
        print(f"ERROR: {error}")
    print(f"PIN ORDER {'FAIL' if errors else 'PASS'}: {len(pins)} ports, "
          f"{len(north)} on the north edge in {len(groups)} groups")
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_pin_order.py PIN_TABLE SPECIFICATION")
    sys.exit(main(sys.argv[1], sys.argv[2]))
