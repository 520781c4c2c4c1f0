#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_table.py
# Sign-off power split by unit and cell kind
# -----------------------------------------------------------------------------
#
# power_table.py INSTANCES.tsv FINAL.def REPORT.json --liberty LIB [--liberty LIB ...]
#                [--split UNIT] [--block MASTER=REPORT.json] [--macro-mw MASTER=MW]
#
# Reads sign-off's power table of one level, its routed DEF for connectivity
# and the Liberty files of its cells for pin directions. Prints the power in
# mW by unit and kind, with register and clock cell counts, and the totals
# against sign-off's report, as reStructuredText.
#
# The power table lists a hardened block at zero and a macro at its Liberty
# figure only, so each copy gets the block's own total (--block) or the stated
# estimate (--macro-mw) added, as sign-off does.
#
# Clock cells carry no hierarchical name, so each goes to the unit of the
# registers below it. A leaf with sinks in several units goes to the unit of
# most of them, and a cell higher up with sinks in several is clock trunk.
# Unnamed logic goes to the unit of most of the cells it drives, or else of
# the cells driving it.

import argparse
import collections
import json
import re
import sys

REGISTER_CELL = re.compile(r"__(s?e?df|dl[xr])")
CLOCK_GATE_CELL = re.compile(r"__s?dlclkp_")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf|clkinvlp)_")
PHYSICAL_CELL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")
REGISTER_CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
UNNAMED = "port buffers"
TRUNK = "clock trunk"
SRAMS = "SRAMs"
SPARES = "spares"
PHYSICAL = "fill, tap and diodes"


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_liberty_directions(paths):
    """{cell: {pin or bus: direction}} from Liberty files."""
    directions = {}
    for path in paths:
        cell = None
        pending = []
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if found and cell:
                    pending.append(found[2])
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pending:
                    directions[cell][pending.pop()] = found[1]
                    pending.clear()
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components {instance: master}, top pins {pin: direction} and nets {net: [(instance, pin)]}."""
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = None
    in_wiring = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and stripped.endswith(";"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                components[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    statement = unescape(stripped.split()[1])
                found = re.search(r"\+ DIRECTION (\w+)", stripped)
                if found and statement:
                    pins[statement] = found[1]
            elif section == "NETS":
                if stripped.startswith("- "):
                    statement = unescape(stripped.split()[1])
                    nets[statement] = []
                    in_wiring = False
                if statement is None:
                    raise ParseError(f"{path}: net text before any net: {stripped[:80]}")
                if in_wiring:
                    continue
                connections = stripped.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    nets[statement].append((unescape(instance), unescape(pin)))
                if "+" in stripped or stripped.endswith(";"):
                    in_wiring = True
    if not components or not nets:
        raise ParseError(f"{path}: no components or no nets found")
    return components, pins, nets


def read_power(path):
    """{instance: (master, watts)} from sign-off's instances.tsv."""
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ParseError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows[fields[0]] = (fields[1], float(fields[-1]))
    return rows


def report_figures(path):
    with open(path) as stream:
        return json.load(stream)["figures"]


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, pins, nets, directions):
        self.master = components
        self.top_pins = pins
        self.nets = nets
        self.directions = directions
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.driver = {}
        self.clock_driver = {}
        self.clock_parent = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pins.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in components:
                    raise ParseError(f"net {net} names an unknown instance {instance}")
                if self.direction(instance, pin) == "output":
                    self.outputs[instance].append(net)
                    self.driver[net] = (instance, pin)
                else:
                    self.inputs[instance].append((net, pin))

    def direction(self, instance, pin):
        master = self.master[instance]
        if master not in self.directions:
            raise ParseError(f"no Liberty for {master} ({instance})")
        table = self.directions[master]
        direction = table.get(pin) or table.get(re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            raise ParseError(f"no direction for pin {pin} of {master}")
        return direction

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]
                if instance != "PIN" and self.direction(instance, pin) != "output"]

    def is_macro(self, instance):
        return "__" not in self.master[instance]


def is_register(master):
    return bool(REGISTER_CELL.search(master)) and not CLOCK_GATE_CELL.search(master)


def clock_tree(netlist, clock_pin):
    """Clock cells {instance: [sink registers or macros below it]} and the leaf cells."""
    start = [net for net, connections in netlist.nets.items() if ("PIN", clock_pin) in connections]
    if len(start) != 1:
        raise ParseError(f"clock pin {clock_pin} is on {len(start)} nets")
    below = {}
    leaves = set()
    parent = {}
    order = []
    queue = collections.deque([(start[0], None)])
    while queue:
        net, driver = queue.popleft()
        for instance, pin in netlist.sinks(net):
            master = netlist.master[instance]
            if netlist.is_macro(instance) or (is_register(master) and pin in REGISTER_CLOCK_PINS):
                if driver:
                    leaves.add(driver)
                    below[driver].append(instance)
                    netlist.clock_driver[instance] = driver
                continue
            if is_register(master):
                raise ParseError(f"clock net {net} reaches data pin {pin} of register {instance}")
            if instance in below:
                raise ParseError(f"clock cell {instance} is reached twice")
            below[instance] = []
            parent[instance] = driver
            order.append(instance)
            for output in netlist.outputs[instance]:
                queue.append((output, instance))
    # Sinks gathered leaf-upwards so that every cell lists all registers below it.
    direct = {instance: list(below[instance]) for instance in leaves}
    for instance in reversed(order):
        if parent[instance]:
            below[parent[instance]].extend(below[instance])
    netlist.clock_parent = parent
    return below, direct


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def named_unit(instance, master, split):
    if "." not in instance:
        return None
    parts = instance.split(".")
    if "__" not in master and master.startswith("sky130_sram"):
        return SRAMS
    if parts[0] in split and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return re.sub(r"\[\d+\]$", "[*]", parts[0])


def fixed_unit(instance, master, split):
    if PHYSICAL_CELL.search(master):
        return PHYSICAL
    if instance.startswith("spare_"):
        return SPARES
    if "__" not in master:
        return SRAMS if master.startswith("sky130_sram") else instance
    return named_unit(instance, master, split)


def majority(units):
    counts = collections.Counter(unit for unit in units if unit)
    if not counts:
        return None
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


def assign_units(netlist, split, clock_below, clock_direct):
    unit = {instance: fixed_unit(instance, master, split) for instance, master in netlist.master.items()}

    # Clock cells by their sinks
    for instance, sinks in clock_below.items():
        units = {unit[sink] for sink in sinks}
        if len(units) == 1:
            unit[instance] = units.pop()
        elif instance in clock_direct:
            unit[instance] = majority(unit[sink] for sink in clock_direct[instance])
        else:
            unit[instance] = TRUNK

    # Unnamed logic, forwards then backwards
    for look in ("forward", "backward"):
        changed = True
        while changed:
            changed = False
            for instance in netlist.master:
                if unit[instance]:
                    continue
                if look == "forward":
                    neighbours = [sink for net in netlist.outputs[instance] for sink, _ in netlist.sinks(net)]
                else:
                    neighbours = [netlist.driver.get(net, (None,))[0] for net, _ in netlist.inputs[instance]]
                found = majority(unit.get(neighbour) for neighbour in neighbours if neighbour not in (None, "PIN"))
                if found:
                    unit[instance] = found
                    changed = True
    return {instance: found or UNNAMED for instance, found in unit.items()}


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

KINDS = ("registers", "clock", "logic", "macro")


def kind_of(instance, master, clock_below):
    if instance in clock_below:
        return "clock"
    if "__" not in master:
        return "macro"
    if is_register(master):
        return "registers"
    return "logic"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" if column == 0 else f"{text:>{width}}"
                             for column, (text, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" if column == 0 else f"{str(text):>{width}}"
                               for column, (text, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def parse_pairs(items, convert):
    pairs = {}
    for item in items:
        if "=" not in item:
            raise ParseError(f"expected NAME=VALUE, got {item}")
        name, value = item.split("=", 1)
        pairs[name] = convert(value)
    return pairs


def build(arguments):
    power = read_power(arguments.instances)
    components, pins, nets = read_def(arguments.def_file)
    netlist = Netlist(components, pins, nets, read_liberty_directions(arguments.liberty))
    if set(power) != set(components):
        missing = sorted(set(power) ^ set(components))
        raise ParseError(f"the power table and the DEF differ in {len(missing)} instances, e.g. {missing[:3]}")
    below, direct = clock_tree(netlist, arguments.clock)
    unit = assign_units(netlist, set(arguments.split), below, direct)
    added = {master: report_figures(path)["power_mw"] for master, path in parse_pairs(arguments.block, str).items()}
    added |= parse_pairs(arguments.macro_mw, float)
    return power, netlist, below, direct, unit, added


def main():
    parser = argparse.ArgumentParser(description="Split sign-off power by unit and kind.")
    parser.add_argument("instances")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--split", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="MASTER=REPORT.json of a hardened block")
    parser.add_argument("--macro-mw", action="append", default=[], help="MASTER=MW added to each copy")
    parser.add_argument("--title", default="Power by unit and kind, mW")
    arguments = parser.parse_args()

    try:
        power, netlist, below, direct, unit, added = build(arguments)
    except ParseError as error:
        sys.exit(f"power_table.py: {error}")

    # Sums by unit and kind
    table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    registers = collections.Counter()
    clock_cells = collections.Counter()
    for instance, (master, watts) in power.items():
        kind = kind_of(instance, master, below)
        table[unit[instance]][kind] += watts * 1e3 + added.get(master, 0.0)
        registers[unit[instance]] += kind == "registers"
        clock_cells[unit[instance]] += kind == "clock"
    unused = set(added) - {master for master, _ in power.values()}
    if unused:
        sys.exit(f"power_table.py: no instance of {', '.join(sorted(unused))}")

    rows = []
    for name in sorted(table, key=lambda name: -sum(table[name].values())):
        sums = table[name]
        rows.append([name] + [f"{sums[kind]:.3f}" if sums[kind] else "" for kind in KINDS]
                    + [f"{sum(sums.values()):.3f}", registers[name] or "", clock_cells[name] or ""])
    totals = {kind: sum(sums[kind] for sums in table.values()) for kind in KINDS}
    rows.append(["Total"] + [f"{totals[kind]:.3f}" for kind in KINDS]
                + [f"{sum(totals.values()):.3f}", sum(registers.values()), sum(clock_cells.values())])
    header = ["Unit", "Registers", "Clock", "Logic", "SRAM/macro", "Total", "Flops", "Clock cells"]
    print(arguments.title)
    print("~" * len(arguments.title))
    print()
    print(rst_table(header, rows))
    print()

    # Against sign-off's report
    figures = report_figures(arguments.report)
    compared = [("Registers", totals["registers"], "sequential_power_mw"),
                ("Clock", totals["clock"], "clock_power_mw"),
                ("Logic", totals["logic"], "combinational_power_mw"),
                ("SRAM/macro", totals["macro"], "macro_power_mw"),
                ("Total", sum(totals.values()), "power_mw")]
    rows = [[label, f"{mine:.3f}", f"{figures[key]:.3f}", f"{round(mine - figures[key], 3) + 0.0:+.3f}"]
            for label, mine, key in compared]
    print(rst_table(["Kind", "This table", "Sign-off", "Difference"], rows))
    print()

    # Clock tree shape
    trunk = [instance for instance in below if unit[instance] == TRUNK]
    mixed = [instance for instance in direct if len({unit[sink] for sink in direct[instance]}) > 1]
    print(f"Clock cells: {len(below)}, leaves {len(direct)}, trunk {len(trunk)}, "
          f"leaves with sinks in more than one unit {len(mixed)}, "
          f"register and macro clock pins {sum(len(sinks) for sinks in direct.values())}.")


if __name__ == "__main__":
    main()
