#!/usr/bin/env python3
"""Compare the synthesized ECO slice with the base slice: cells by type, registers, and cells by unit."""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "GCLK", "SN", "CON", "H", "L", "rdata_out", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake(ram|regfile)")

# Each unit is the fan-in cone of its registers' inputs, back to registers, macros and ports. A cell
# in the cones of several units counts in the first of them, and the key-state write enable is left
# out, since its cone is the tag compare that the pane write enable shares.
UNITS = [
    ("pane combine (E3, the loop)", [r"e4_pane\[\d+\]", r"e4_pane_sticky"]),
    ("pane write data (E4) and its forwards", [r"e5_pane\[\d+\]", r"e3_pane\[\d+\]"]),
    ("key-state write data (registered in E4)", [r"e4_key_state\[\d+\]"]),
    ("step datapath (E3) and record", [r"e4_record\[\d+\]", r"e4_totals\[\d+\]", r"e4_mask\[\d+\]"]),
    ("mask read (E2)", [r"e3_mask\[\d+\]"]),
]


class NetlistError(Exception):
    pass


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def plain_name(name):
    name = name.lstrip("\\")
    return name.split("$", 1)[0]


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), for the one module of a flat netlist."""
    instances = {}
    modules = 0
    instance = re.compile(r"^(\S+) (\\\S+|[A-Za-z_][\w$]*) \((.*)\)$")
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for statement in statements(path):
        head = statement.split(" ", 1)[0]
        if head == "module":
            modules += 1
            statement = statement.split(")", 1)[1].strip() if ")" in statement else ""
            if not statement:
                continue
            head = statement.split(" ", 1)[0]
        if head in ("input", "output", "wire", "inout"):
            continue
        if head == "endmodule":
            continue
        if head == "assign":
            raise NetlistError("%s: assign statements are not handled: %s" % (path, statement[:80]))
        match = instance.match(statement)
        if not match:
            raise NetlistError("%s: unparsed statement: %s" % (path, statement[:80]))
        cell, name, body = match.groups()
        pins = dict(connection.findall(body))
        if not pins and body.strip():
            raise NetlistError("%s: unparsed connections of %s" % (path, name))
        if not OUTPUT_PINS & set(pins):
            raise NetlistError("%s: no known output pin on %s (%s)" % (path, name, cell))
        instances[name.lstrip("\\")] = (cell, pins)
    if modules != 1:
        raise NetlistError("%s: %d modules, one flat module expected" % (path, modules))
    if not instances:
        raise NetlistError("%s: no cells" % path)
    return instances


def is_stop(cell):
    return bool(REGISTER.match(cell) or MACRO.match(cell) or cell.startswith("ICG"))


def units(instances, complete):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    owner = {}
    for unit, patterns in UNITS:
        pattern = re.compile("^(%s)$" % "|".join(patterns))
        ends = [name for name, (cell, _) in instances.items()
                if REGISTER.match(cell) and pattern.match(plain_name(name))]
        if not ends and complete:
            raise NetlistError("no register of unit '%s'" % unit)
        pending = [instances[name][1].get("D") for name in ends]
        seen = set()
        while pending:
            net = pending.pop()
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            cell, pins = instances[driver]
            if is_stop(cell):
                continue
            owner.setdefault(driver, unit)
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    counts = Counter(owner.values())
    return {unit: counts.get(unit, 0) for unit, _ in UNITS}


def registers(instances):
    return {plain_name(name) for name, (cell, _) in instances.items() if REGISTER.match(cell)}


def group(names):
    """Register bits gathered into buses, such as e4_mask[7:0]."""
    buses = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    lines = []
    for base in sorted(buses):
        bits = sorted(bit for bit in buses[base] if bit is not None)
        if not bits:
            lines.append("%s (1)" % base)
        elif len(bits) == bits[-1] - bits[0] + 1 and len(bits) > 1:
            lines.append("%s[%d:%d] (%d)" % (base, bits[-1], bits[0], len(bits)))
        else:
            lines.append("%s[%s] (%d)" % (base, ",".join(map(str, bits)), len(bits)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synthesized netlist of the base slice")
    parser.add_argument("eco", help="synthesized netlist of the ECO slice")
    args = parser.parse_args()
    try:
        base = read_netlist(args.base)
        eco = read_netlist(args.eco)
        # the base lacks the registers that the ECO adds
        base_units = units(base, complete=False)
        eco_units = units(eco, complete=True)
    except (NetlistError, OSError) as error:
        sys.exit("cell_count: %s" % error)

    base_cells = Counter(cell for cell, _ in base.values())
    eco_cells = Counter(cell for cell, _ in eco.values())
    print("cells by type, where the count differs")
    print("  %-28s %8s %8s %6s" % ("cell", "base", "eco", "added"))
    for cell in sorted(set(base_cells) | set(eco_cells)):
        if base_cells[cell] != eco_cells[cell]:
            print("  %-28s %8d %8d %+6d" % (cell, base_cells[cell], eco_cells[cell],
                                           eco_cells[cell] - base_cells[cell]))
    base_total = sum(base_cells.values())
    eco_total = sum(eco_cells.values())
    print("  %-28s %8d %8d %+6d" % ("all cells", base_total, eco_total, eco_total - base_total))

    base_registers = registers(base)
    eco_registers = registers(eco)
    added = eco_registers - base_registers
    removed = base_registers - eco_registers
    print()
    print("registers: base %d, eco %d, added %d, removed %d" % (len(base_registers), len(eco_registers),
                                                                len(added), len(removed)))
    for line in group(added):
        print("  added    %s" % line)
    for line in group(removed):
        print("  removed  %s" % line)

    print()
    print("logic cells by unit, in the input cones of the unit's registers")
    print("  %-44s %8s %8s %6s" % ("unit", "base", "eco", "added"))
    in_units = 0
    for unit, _ in UNITS:
        difference = eco_units[unit] - base_units[unit]
        in_units += difference
        print("  %-44s %8d %8d %+6d" % (unit, base_units[unit], eco_units[unit], difference))
    gates = sum(eco_cells[cell] for cell in eco_cells if cell.startswith("ICG"))
    gates -= sum(base_cells[cell] for cell in base_cells if cell.startswith("ICG"))
    elsewhere = eco_total - base_total - in_units - (len(eco_registers) - len(base_registers)) - gates
    print("  %-44s %8s %8s %+6d" % ("registers", "", "", len(eco_registers) - len(base_registers)))
    print("  %-44s %8s %8s %+6d" % ("clock gates", "", "", gates))
    print("  %-44s %8s %8s %+6d" % ("logic outside these cones", "", "", elsewhere))


if __name__ == "__main__":
    main()
