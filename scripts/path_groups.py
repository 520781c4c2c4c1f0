#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_groups.py
# Failing setup endpoints grouped by cause, as markdown
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

# (group, endpoint, start point, levels). The first rule that matches takes
# the endpoint, so the narrow rules come before the wide ones.
RULES = [
    ("Reset recovery", r"/(RESET_B|SET_B)$", None, None),
    ("P3 feedthrough to the top", None, None, r"^P3>P2>P1>P0>top$"),
    ("Clock gate enables", r"/GATE$", None, None),
    ("Host response word and host_rsp_data", r"^host_rsp_|u_host_interface\.(response_word|host_rsp_)", None, None),
    ("Channel outputs", r"^channel_out|u_channel_output\.", None, None),
    ("SRAM refill pins from the refill pick", r"\.u_macro/", r"u_refill_arbiter\.pick_cell", None),
    ("Queue table fields, pending bits and selection", r"u_queue_table\.", None, None),
    ("Crossbar slots from the select register", r"u_return_crossbar\.", r"u_return_crossbar\..*read_cell", None),
    ("Host port read data into descriptor_read_data", r"descriptor_read_data", r"\.u_macro/dout0", None),
    ("Event arbiter word and drop count", r"u_event_arbiter\.", None, None),
    ("Base pipeline window compares", r"u_base_pipeline\.angle_\d+_less_window", None, None),
    ("Compare cell target and event data", r"u_cell\.(target|event_data)\[", None, None),
    ("Compare cell phase, request, valid, sequence and chain", r"g_cell\[\d+\]\.u_cell\.", None, None),
    ("Request arbiter", r"u_request_arbiter\.", None, None),
    ("Host inputs", None, r"^host_", None),
]
OTHER = "Other"


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def group_of(row):
    for name, endpoint, start, levels in RULES:
        if endpoint and not re.search(endpoint, row["endpoint"]):
            continue
        if start and not re.search(start, row["startpoint"]):
            continue
        if levels and not re.search(levels, row["levels"]):
            continue
        return name
    return OTHER


def pattern(name):
    """A register name with its partition and bit indices replaced."""
    name = re.sub(r"^u_partition_\d+/", "u_partition_*/", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def breakdown(row):
    launch = row["launch_clock"]
    if launch == "-":
        start = f"input arrival {row['clock_to_q']}"
    else:
        edge = " on the falling edge" if row["launch_edge"] == "fall" else ""
        start = f"clock {launch} at start{edge}, clock to Q {row['clock_to_q']}"
    return (f"{start}, logic {row['logic']} in {row['stages']} cells (buffers {row['buffering']}), "
            f"wire {row['wire']}, clock {row['capture_clock']} at end, "
            f"{'output delay' if row['check'].startswith('output') else row['check']} {row['margin']}, "
            f"CRPR {row['crpr']}")


def print_members(name, rows):
    print(f"\n### Members of {name}\n")
    print("| Endpoint | Start point | Endpoints | Worst slack (ns) |")
    print("|---|---|---:|---:|")
    kinds = defaultdict(list)
    for row in rows:
        kinds[(pattern(row["endpoint"]), pattern(row["startpoint"]))].append(float(row["slack"]))
    for (endpoint, start), slacks in sorted(kinds.items(), key=lambda item: min(item[1])):
        print(f"| `{endpoint}` | `{start}` | {len(slacks)} | {min(slacks):.3f} |")


def print_groups(rows, listed):
    members = defaultdict(list)
    for row in rows:
        members[group_of(row)].append(row)
    ordered = sorted(members, key=lambda name: min(float(r["slack"]) for r in members[name]))

    # A list of endpoints near failing (NEAR_SLACK) holds passing ones, whose
    # slacks add up to no negative total.
    passing = any(float(r["slack"]) >= 0 for r in rows)
    summed = "Sum of slacks (ns)" if passing else "Total negative slack (ns)"
    print(f"| Group | Endpoints | Worst slack (ns) | {summed} |")
    print("|---|---:|---:|---:|")
    for name in ordered:
        slacks = [float(r["slack"]) for r in members[name]]
        print(f"| {name} | {len(slacks)} | {min(slacks):.3f} | {sum(slacks):.2f} |")
    total = [float(r["slack"]) for r in rows]
    if total:
        print(f"| All | {len(total)} | {min(total):.3f} | {sum(total):.2f} |")

    print("\n### Worst path of each group\n")
    for name in ordered:
        worst = min(members[name], key=lambda r: float(r["slack"]))
        print(f"- {name}, slack {worst['slack']} ns, `{worst['startpoint']}` to `{worst['endpoint']}` "
              f"({worst['levels']}): {breakdown(worst)}")

    for name in ordered:
        if name == OTHER or listed:
            print_members(name, members[name])


def print_outputs(rows, ports):
    print("\n### Output ports\n")
    print("| Port | Slack | Start point | Clock at start | Clock to output | Logic (buffers) | Wire "
          "| Arrival | Required |")
    print("|---|---:|---|---:|---:|---:|---:|---:|---:|")
    for row in rows:
        if not re.search(ports, row["endpoint"]):
            continue
        print(f"| {row['endpoint']} | {row['slack']} | `{row['startpoint']}` | {row['launch_clock']} "
              f"| {row['clock_to_q']} | {row['logic']} ({row['buffering']}) | {row['wire']} "
              f"| {row['arrival']} | {row['required']} |")


def main():
    parser = argparse.ArgumentParser(description="Group setup endpoints, failing or near failing, by cause.")
    parser.add_argument("endpoints", help="endpoint table of the endpoint report")
    parser.add_argument("--outputs", help="output port table of the endpoint report")
    parser.add_argument("--ports", default=r"^(host_|channel_out)", help="output ports to list")
    parser.add_argument("--members", action="store_true", help="list the members of every group")
    arguments = parser.parse_args()

    rows = read_table(arguments.endpoints)
    print_groups(rows, arguments.members)
    if arguments.outputs:
        print_outputs(read_table(arguments.outputs), arguments.ports)


if __name__ == "__main__":
    sys.exit(main())
