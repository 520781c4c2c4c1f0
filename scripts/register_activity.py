#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# register_activity.py
# Clocked against changing cycles of each register group
# -----------------------------------------------------------------------------
#
# register_activity.py VCD --level FINAL.def INSTANCES.tsv [--level ...]
#                      --liberty LIB [--liberty LIB ...] [--simulate SOURCE_DIR]
#
# Reads a dump of the workload run, and the routed DEF and sign-off power table
# of each level, the top's first. The DEF gives the registers and the clock
# gate in front of each, and a level that the top holds as a macro counts once
# for every copy. With --simulate the dump is written first, by a run of the
# RTL in SOURCE_DIR with ACTIVITY_SIM_COMMAND from tools/tools.mk.
#
# Prints the register groups of eight bits or more as reStructuredText, summed
# by group name and then copy by copy, sorted by bit-cycles clocked while the
# group is unchanged. A group is clocked at a rising edge when its gate's
# enable is 1 there, and changes when any bit differs after the edge. The
# summed table adds the power of the group's flops and its share of the leaf
# clock buffers, now and with the clock kept to its change cycles.

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_table  # noqa: E402

REGISTER_NAME = re.compile(r"^(?:(?P<scope>.+)\.)?(?P<name>[A-Za-z_]\w*)(?:\[(?P<bit>\d+)\])?\$_\w+$")
MINIMUM_BITS = 8


class ActivityError(Exception):
    pass


# -----------------------------------------------------------------------------
# Workload run
# -----------------------------------------------------------------------------

def simulate(source, vcd):
    command = os.environ.get("ACTIVITY_SIM_COMMAND")
    if not command:
        raise ActivityError("ACTIVITY_SIM_COMMAND is not set: it comes from tools/tools.mk")
    log = os.path.splitext(vcd)[0] + ".log"
    with open(log, "w") as channel:
        status = subprocess.run(f"{command} -f tb/timing_unit_tb.f +test=workload +period_ns=10",
                                shell=True, cwd=source, stdout=channel, stderr=subprocess.STDOUT,
                                env=os.environ | {"ACTIVITY_VCD": os.path.abspath(vcd)}).returncode
    with open(log) as channel:
        passed = any(line.strip() == "BENCH PASS" for line in channel)
    if status or not passed:
        raise ActivityError(f"the workload run failed (exit {status}); see {log}")


# -----------------------------------------------------------------------------
# Registers and their gates
# -----------------------------------------------------------------------------

class Level:
    def __init__(self, def_file, instances, liberty):
        arguments = argparse.Namespace(instances=instances, def_file=def_file, liberty=liberty, clock="clk",
                                       split=[], block=[], macro_mw=[])
        self.power, self.netlist, self.below, self.direct, _, _ = power_table.build(arguments)
        with open(def_file) as stream:
            self.design = next(line.split()[1] for line in stream if line.startswith("DESIGN "))
        self.parts = {}
        with open(instances) as stream:
            columns = stream.readline().rstrip("\n").split("\t")
            internal, switching, leakage = (columns.index(name) for name in ("internal_w", "switching_w", "leakage_w"))
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                self.parts[fields[0]] = (float(fields[internal]), float(fields[switching]) + float(fields[leakage]))

    def gate_of(self, register):
        cell = self.netlist.clock_driver.get(register)
        while cell:
            if power_table.CLOCK_GATE_CELL.search(self.netlist.master[cell]):
                return cell
            cell = self.netlist.clock_parent[cell]
        return None

    def leaf_share(self, register):
        leaf = self.netlist.clock_driver.get(register)
        if not leaf:
            return 0.0
        return self.power[leaf][1] / len(self.direct[leaf])


def collect_groups(levels):
    """{(scope, name): group} over every copy of every level, with instance paths from the top."""
    top = levels[0]
    copies = {level.design: [instance for instance, master in top.netlist.master.items() if master == level.design]
              for level in levels[1:]}
    groups = {}
    for level in levels:
        prefixes = [""] if level is top else [f"{copy}." for copy in copies[level.design]]
        if not prefixes:
            raise ActivityError(f"the top has no copy of {level.design}")
        for instance, (master, _) in level.power.items():
            if not power_table.is_register(master) or instance.startswith("spare_"):
                continue
            found = REGISTER_NAME.match(instance)
            if not found:
                raise ActivityError(f"register name not understood: {instance}")
            gate = level.gate_of(instance)
            if gate and not gate.endswith(".u_cell"):
                raise ActivityError(f"clock gate {gate} is not a clock_gate instance")
            for prefix in prefixes:
                key = ((prefix + (found["scope"] or "")).rstrip("."), found["name"])
                group = groups.setdefault(key, {"flops": [], "level": level, "gate": None, "gates": set()})
                group["flops"].append(instance)
                group["gates"].add(prefix + gate[:-len(".u_cell")] if gate else None)
    for key, group in groups.items():
        if len(group["gates"]) != 1:
            raise ActivityError(f"{'.'.join(key)} is clocked through more than one gate: {group['gates']}")
        group["gate"] = group["gates"].pop()
    return groups


# -----------------------------------------------------------------------------
# Value dump
# -----------------------------------------------------------------------------

def read_header(stream):
    """{full name: (code, width)} of every variable, and the timescale text."""
    names = {}
    scopes = []
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            if fields[-1] != "$end" or len(fields) not in (6, 7):
                raise ActivityError(f"variable line not understood: {line.strip()}")
            names[".".join(scopes + [fields[4]])] = (fields[3], int(fields[2]))
        elif fields[0] == "$enddefinitions":
            return names
    raise ActivityError("the dump has no $enddefinitions")


def count_activity(path, clock, watched):
    """{code: (clocked, changed, stray)} per group, and the number of rising edges.

    watched: {value code: gate enable code or None}. Values are taken just
    before and just after each timestamp with a rising clock.
    """
    with open(path) as stream:
        names = read_header(stream)
        if clock not in names:
            raise ActivityError(f"clock {clock} is not in the dump")
        clock_code = names[clock][0]
        gates = {gate for gate in watched.values() if gate}
        tracked = set(watched) | gates | {clock_code}
        value = dict.fromkeys(tracked, "x")
        counts = {code: [0, 0, 0] for code in watched}
        edges = 0
        pending = {}

        def close_block():
            nonlocal edges
            if pending.get(clock_code, value[clock_code]) == "1" and value[clock_code] == "0":
                edges += 1
                enabled = {gate: value[gate] == "1" for gate in gates}
                for code, gate in watched.items():
                    clocked = enabled[gate] if gate else True
                    changed = code in pending and pending[code] != value[code]
                    counts[code][0] += clocked
                    counts[code][1] += changed and clocked
                    counts[code][2] += changed and not clocked
            value.update(pending)
            pending.clear()

        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                close_block()
            elif head in "bBrR":
                bits, code = line[1:].split()
                if code in tracked:
                    pending[code] = bits.lower().lstrip("0") or "0" if head in "bB" else bits
            elif head in "01xXzZ":
                if line[1:] in tracked:
                    pending[line[1:]] = head.lower()
            elif head == "$":
                if not line.startswith(("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment")):
                    raise ActivityError(f"dump line {number} not understood: {line[:60]}")
            else:
                raise ActivityError(f"dump line {number} not understood: {line[:60]}")
        close_block()
    return counts, edges


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def family(path):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_partition_\d+", "u_partition_*", path))


def main():
    parser = argparse.ArgumentParser(description="Count clocked and changing cycles of register groups.")
    parser.add_argument("vcd")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DEF", "INSTANCES"))
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--simulate", metavar="SOURCE_DIR")
    parser.add_argument("--scope", default="timing_unit_tb.dut")
    parser.add_argument("--rows", type=int, default=None, help="rows of the table by copy")
    arguments = parser.parse_args()

    try:
        if arguments.simulate:
            simulate(arguments.simulate, arguments.vcd)
        levels = [Level(def_file, instances, arguments.liberty) for def_file, instances in arguments.level]
        groups = collect_groups(levels)
        with open(arguments.vcd) as stream:
            names = read_header(stream)

        # Dump codes of the groups and their gates
        watched = {}
        for (scope, name), group in groups.items():
            full = ".".join(part for part in (arguments.scope, scope, name) if part)
            if full not in names:
                raise ActivityError(f"register {full} is not in the dump")
            group["code"], group["width"] = names[full]
            if group["gate"]:
                enable = f"{arguments.scope}.{group['gate']}.enable"
                if enable not in names:
                    raise ActivityError(f"gate enable {enable} is not in the dump")
                group["enable"] = names[enable][0]
            else:
                group["enable"] = None
            if group["code"] in watched and watched[group["code"]] != group["enable"]:
                raise ActivityError(f"{full} shares its dump code with a group of another gate")
            watched[group["code"]] = group["enable"]
        counts, edges = count_activity(arguments.vcd, f"{arguments.scope}.clk", watched)
    except (ActivityError, power_table.ParseError) as error:
        sys.exit(f"register_activity.py: {error}")

    stray = {f"{scope}.{name}": counts[group["code"]][2] for (scope, name), group in groups.items()
             if counts[group["code"]][2]}
    if stray:
        sys.exit(f"register_activity.py: groups change at edges where their gate is off: {stray}")

    # Rows by copy
    rows = []
    for (scope, name), group in groups.items():
        if group["width"] < MINIMUM_BITS:
            continue
        path = f"{scope}.{name}" if scope else name
        clocked, changed, _ = counts[group["code"]]
        flops = len(group["flops"])
        level = group["level"]
        flop_internal = sum(level.parts[flop][0] for flop in group["flops"])
        flop_switching = sum(level.parts[flop][1] for flop in group["flops"])
        leaf = sum(level.leaf_share(flop) for flop in group["flops"])
        # Internal power is taken as clock-driven and scaled with the clocked
        # cycles, while the output nets' switching stays, so the saving is an
        # upper bound. A copy of a hardened block counts at the block's own run.
        rows.append({"path": path, "family": family(path), "flops": flops,
                     "gate": group["gate"] is not None, "clocked": clocked, "changed": changed,
                     "wasted": (clocked - changed) * flops,
                     "now": (flop_internal + flop_switching + leaf) * 1e3,
                     "after": ((flop_internal + leaf) * changed / clocked + flop_switching) * 1e3 if clocked else 0.0})
    rows.sort(key=lambda row: (-row["wasted"], row["path"]))

    # Sums by group name
    families = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: row["family"]):
        entry = families.setdefault(row["family"], {"copies": 0, "flops": 0, "clocked": 0, "changed": 0,
                                                   "wasted": 0, "now": 0.0, "after": 0.0, "gate": row["gate"]})
        entry["copies"] += 1
        for key in ("flops", "wasted", "now", "after"):
            entry[key] += row[key]
        entry["clocked"] += row["clocked"] * row["flops"]
        entry["changed"] += row["changed"] * row["flops"]
    ordered = sorted(families.items(), key=lambda item: (-item[1]["wasted"], item[0]))

    print(f"Register groups of {MINIMUM_BITS} bits or more, {edges} rising clock edges")
    print()
    header = ["Group", "Copies", "Flops", "Gated", "Clocked bit-cycles", "Changing bit-cycles", "Ratio",
              "Idle bit-cycles", "Now, mW", "On change, mW"]
    table = [[name, entry["copies"], entry["flops"], "yes" if entry["gate"] else "",
              entry["clocked"], entry["changed"],
              f"{entry['changed'] / entry['clocked']:.3f}" if entry["clocked"] else "",
              entry["wasted"], f"{entry['now']:.3f}", f"{entry['after']:.3f}"] for name, entry in ordered]
    print(power_table.rst_table(header, table))
    print()
    header = ["Register", "Flops", "Gated", "Clocked", "Changing", "Ratio", "Idle bit-cycles"]
    table = [[row["path"], row["flops"], "yes" if row["gate"] else "", row["clocked"], row["changed"],
              f"{row['changed'] / row['clocked']:.3f}" if row["clocked"] else "", row["wasted"]]
             for row in rows[:arguments.rows]]
    print(power_table.rst_table(header, table))


if __name__ == "__main__":
    main()
