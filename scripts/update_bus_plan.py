#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# update_bus_plan.py
# Writes the partition's pin figures into the budget document
# -----------------------------------------------------------------------------
#
# update_bus_plan.py DEF DOCUMENT
# The bus plan rows, the outline, the channel pin rule and the control pin
# table of the document are rewritten from the DEF's pins. Other text stays.

import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pins_text = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for block in pins_text.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not layer or not place:
            raise SystemExit(f"update_bus_plan: pin {name} has no shape or place")
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        if place.group(3) not in ("N", "S"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        pins[name] = (layer.group(1), (px + (x0 + x1) / 2) / units, (py + (y0 + y1) / 2) / units)
    return units, [v / units for v in die], pins


def port_bits(field):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", field)
    if not match:
        raise SystemExit(f"update_bus_plan: cannot read port range {field}")
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def main():
    def_path, document = sys.argv[1], sys.argv[2]
    units, die, pins = read_def(def_path)
    raw = open(def_path).read()
    width, height = die[2] - die[0], die[3] - die[1]
    text = open(document).read()

    # Outline
    text, count = re.subn(r"present(\s+)outline \([\d.]+ x [\d.]+ um\)",
                          lambda m: f"present{m.group(1)}outline ({width:.2f} x {height:.2f} um)", text)
    if count != 1:
        raise SystemExit("update_bus_plan: no outline sentence")

    # Bus plan rows: bus, slot, west port, east port, layer, first, step, last, ...
    def bus_row(match):
        fields = [f.strip() for f in re.findall(r'"[^"]*"|[^,]+', match.group(1))]
        ports = port_bits(fields[2].strip('"'))
        ys = [pins[p][2] for p in ports]
        step = (ys[-1] - ys[0]) / (len(ys) - 1) if len(ys) > 1 else 0.0
        fields[4] = f'"{pins[ports[0]][0]}"'
        fields[5] = f"{ys[0]:.2f}"
        fields[6] = f"{step:.2f}"
        fields[7] = f"{ys[-1]:.2f}"
        return "   " + ", ".join(fields) + "\n"

    text, count = re.subn(r'^   ("(?:return|base|request|event)", \d+, .*)\n', bus_row, text, flags=re.M)
    if count == 0:
        raise SystemExit("update_bus_plan: no bus plan rows")

    # Channel pin rule: the channels share the core's width evenly, and
    # each pin is then snapped to a track, so the rule comes from the rows.
    channels = [n for n in pins if n.startswith("channel_out[")]
    rows = [tuple(int(v) for v in m.groups()) for m in
            re.finditer(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY \d+ STEP (\d+) \d+", raw, re.M)]
    if not rows or not channels:
        raise SystemExit("update_bus_plan: no rows or no channel pins")
    core_left = min(x for x, count, step in rows) / units
    core_right = max(x + count * step for x, count, step in rows) / units
    pitch = (core_right - core_left) / len(channels)
    offset = core_left
    text, count = re.subn(r"at x = [\d.]+ \+ \(b \+ 0\.5\) \*\s+[\d.]+ um",
                          f"at x = {offset:.2f} + (b + 0.5) *\n{pitch:.3f} um", text)
    if count != 1:
        raise SystemExit("update_bus_plan: no channel pin rule")

    # Control pin table rows: "name", x
    def control_row(match):
        name = match.group(1)
        if name not in pins:
            raise SystemExit(f"update_bus_plan: no pin {name}")
        return f'   "{name}", {pins[name][1]:.2f}\n'

    text, count = re.subn(r'^   "((?:clk|rst_n|scan_en|scan_in\[\d\]|scan_out\[\d\]|partition_index\[\d\]))", [\d.]+\n',
                          control_row, text, flags=re.M)
    if count == 0:
        raise SystemExit("update_bus_plan: no control pin rows")

    open(document, "w").write(text)
    print(f"update_bus_plan: {width:.2f} x {height:.2f} um, {len(channels)} channel pins written")


if __name__ == "__main__":
    main()
