#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_release.py
# Outline, pins, macros and grid against an earlier release
# -----------------------------------------------------------------------------
"""Compare a layout and its abstract with those of an earlier release.

compare_release.py --def NEW.def --reference-def OLD.def
                   [--lef NEW.lef --reference-lef OLD.lef] [--summary FILE]
                   [--new-outline]

From the DEFs: the die area, every pin (layer, shape, place, orientation),
the pin order along each edge, every macro (master, place, orientation) and
the supply wiring (every routed shape of the special nets). From the LEFs:
the size and every pin's port shapes. Prints a PASS or FAIL line for each
and exits 1 on any FAIL or on a section that cannot be read.

With --new-outline, a release whose outline was derived again, the die,
the places of pins and macros, the supply wiring and the abstract's size
and shapes are reported as NOTE lines of what differs, and the checks are
what must still hold: the same pins, each on its layer with its shape's
size, the same order of the signal pins along every edge, and the same
macros with their masters and orientations.
"""

import argparse
import re
import sys
from collections import Counter


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def def_sections(path):
    """DIEAREA, and the statements of PINS, COMPONENTS and SPECIALNETS."""
    sections = {"PINS": [], "COMPONENTS": [], "SPECIALNETS": []}
    die = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DIEAREA":
                    die = " ".join(words[1:])
                elif words[0] in sections:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if words[0] == "-" and statement:
                sections[current].append(" ".join(statement))
                statement = []
            statement.extend(words)
            if statement and statement[-1] == ";":
                sections[current].append(" ".join(statement))
                statement = []
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    for name, statements in sections.items():
        if not statements:
            raise ValueError(f"{path}: no {name} section")
    return die, sections


def def_pins(statements):
    """Pin name to (layer and shapes, place and orientation)."""
    pins = {}
    for text in statements:
        name = text.split()[1]
        layers = " ".join(re.findall(r"\+ LAYER (\S+ \( [-\d]+ [-\d]+ \) \( [-\d]+ [-\d]+ \))", text))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( ([-\d]+) ([-\d]+) \) (\S+)", text)
        if not layers or not place:
            raise ValueError(f"pin {name}: no layer or place in '{text[:120]}'")
        pins[name] = (layers, (int(place.group(1)), int(place.group(2)), place.group(3)))
    return pins


def pin_order(pins, die):
    """Pin names along each edge, in order of position."""
    numbers = [int(value) for value in re.findall(r"[-\d]+", die)]
    x1, y1 = numbers[2], numbers[3]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, (_, (x, y, _)) in pins.items():
        nearest = min((x, "west"), (x1 - x, "east"), (y, "south"), (y1 - y, "north"))[1]
        along = y if nearest in ("west", "east") else x
        edges[nearest].append((along, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def def_macros(statements, masters):
    """Instance name to (master, place, orientation) for the given masters."""
    macros = {}
    for text in statements:
        words = text.split()
        if len(words) < 3 or words[2] not in masters:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( ([-\d]+) ([-\d]+) \) (\S+)", text)
        if not place:
            raise ValueError(f"macro {words[1]}: no place")
        macros[words[1]] = (words[2], place.group(1), place.group(2), place.group(3))
    return macros


def supply_wiring(statements):
    """Net name to a count of its routed shapes."""
    wiring = {}
    for text in statements:
        name = text.split()[1]
        routed = text.find("+ ROUTED")
        if routed < 0:
            raise ValueError(f"special net {name}: no routed wiring")
        body = text[routed + len("+ ROUTED"):].rstrip(" ;")
        body = re.split(r" \+ USE \S+", body)[0]
        wiring[name] = Counter(part.strip() for part in body.split(" NEW "))
    return wiring


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def lef_macro(path):
    """Size and pin name to its port shapes."""
    size = None
    pins = {}
    pin = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] in ("LAYER", "RECT", "POLYGON"):
                pins[pin].append(" ".join(words))
            elif pin is not None and words[0] == "END":
                if in_port:
                    in_port = False
                elif len(words) > 1 and words[1] == pin:
                    pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return size, pins


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

results = []

SUPPLY_PINS = {"VPWR", "VGND"}


def result(passed, name, figure):
    results.append(f"{'PASS' if passed else 'FAIL'}  {name:<14} {figure}")


def note(name, figure):
    results.append(f"NOTE  {name:<14} {figure}")


def shape_size(layers):
    """A pin's layers and shape sizes, without its place."""
    sizes = []
    for layer, x0, y0, x1, y1 in re.findall(r"(\S+) \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", layers):
        sizes.append((layer, int(x1) - int(x0), int(y1) - int(y0)))
    return sorted(sizes)


def differences(new, old):
    """Keys that differ between two mappings, first few named."""
    keys = sorted(set(new) | set(old))
    changed = [key for key in keys if new.get(key) != old.get(key)]
    return changed


def compare_defs(new_path, old_path, new_outline):
    new_die, new = def_sections(new_path)
    old_die, old = def_sections(old_path)
    if new_outline:
        note("outline", f"die {new_die}, release {old_die}")
    else:
        result(new_die == old_die, "outline", f"die {new_die}" + ("" if new_die == old_die else f", release {old_die}"))

    new_pins = def_pins(new["PINS"])
    old_pins = def_pins(old["PINS"])
    changed = differences(new_pins, old_pins)
    if new_outline:
        # Supply pins are straps whose length and place follow the outline.
        signal = lambda name: name not in SUPPLY_PINS
        kinds = differences({name: shape_size(pin[0]) + [pin[1][2]] for name, pin in new_pins.items() if signal(name)},
                            {name: shape_size(pin[0]) + [pin[1][2]] for name, pin in old_pins.items() if signal(name)})
        kinds += sorted(set(new_pins) ^ set(old_pins))
        result(not kinds, "pins", f"{len(new_pins)} pins, {len(old_pins)} in the release, {len(kinds)} differ in name, "
               f"layer, shape size or orientation" + (f", first {', '.join(kinds[:3])}" if kinds else ""))
        note("pin places", f"{len(changed)} of {len(new_pins)} pins at another place")
    else:
        result(not changed, "pins", f"{len(new_pins)} pins, {len(old_pins)} in the release, {len(changed)} differ"
               + (f", first {', '.join(changed[:3])}" if changed else ""))

    new_order = pin_order(new_pins, new_die)
    old_order = pin_order(old_pins, old_die)
    if new_outline:
        new_order = {edge: [name for name in names if name not in SUPPLY_PINS] for edge, names in new_order.items()}
        old_order = {edge: [name for name in names if name not in SUPPLY_PINS] for edge, names in old_order.items()}
    edges = [edge for edge in new_order if new_order[edge] != old_order[edge]]
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in new_order.items())
    result(not edges, "pin order", counts + (f", differs on {', '.join(edges)}" if edges else ", same on every edge"))

    masters = {text.split()[2] for text in old["COMPONENTS"] if len(text.split()) > 2}
    masters = {master for master in masters if master.startswith("sky130_sram") or master == "compare_partition"}
    new_macros = def_macros(new["COMPONENTS"], masters)
    old_macros = def_macros(old["COMPONENTS"], masters)
    changed = differences(new_macros, old_macros)
    if new_outline:
        kinds = differences({name: (macro[0], macro[3]) for name, macro in new_macros.items()},
                            {name: (macro[0], macro[3]) for name, macro in old_macros.items()})
        result(not kinds, "macros", f"{len(new_macros)} macros, {len(kinds)} differ in master or orientation"
               + (f", first {', '.join(kinds[:3])}" if kinds else ""))
        note("macro places", f"{len(changed)} of {len(new_macros)} macros at another place")
    else:
        result(not changed, "macros", f"{len(new_macros)} macros, {len(changed)} differ"
               + (f", first {', '.join(changed[:3])}" if changed else ""))

    new_wiring = supply_wiring(new["SPECIALNETS"])
    old_wiring = supply_wiring(old["SPECIALNETS"])
    figures = []
    same = set(new_wiring) == set(old_wiring)
    for net in sorted(set(new_wiring) | set(old_wiring)):
        shapes = new_wiring.get(net, Counter())
        reference = old_wiring.get(net, Counter())
        extra = sum((shapes - reference).values())
        missing = sum((reference - shapes).values())
        same = same and not extra and not missing
        figures.append(f"{net} {sum(shapes.values())} shapes, {extra} new, {missing} gone")
    if new_outline:
        note("power grid", "; ".join(figures))
    else:
        result(same, "power grid", "; ".join(figures))


def compare_lefs(new_path, old_path, new_outline):
    new_size, new_pins = lef_macro(new_path)
    old_size, old_pins = lef_macro(old_path)
    changed = differences(new_pins, old_pins)
    if new_outline:
        note("abstract size", f"{new_size}, release {old_size}")
        missing = sorted(set(new_pins) ^ set(old_pins))
        result(not missing, "abstract pins", f"{len(new_pins)} pins, {len(missing)} not in both"
               + (f", first {', '.join(missing[:3])}" if missing else ""))
        note("abstract shapes", f"{len(changed)} of {len(new_pins)} pins with other shapes or places")
        return
    result(new_size == old_size, "abstract size", new_size + ("" if new_size == old_size else f", release {old_size}"))
    result(not changed, "abstract pins", f"{len(new_pins)} pins, {len(changed)} differ"
           + (f", first {', '.join(changed[:3])}" if changed else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="new_def", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--reference-lef")
    parser.add_argument("--summary")
    parser.add_argument("--new-outline", action="store_true")
    arguments = parser.parse_args()

    try:
        compare_defs(arguments.new_def, arguments.reference_def, arguments.new_outline)
        if arguments.lef or arguments.reference_lef:
            compare_lefs(arguments.lef, arguments.reference_lef, arguments.new_outline)
    except (OSError, ValueError, TypeError, IndexError) as error:
        result(False, "inputs", str(error))

    text = "\n".join(results)
    print(text)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text + "\n")
    return 1 if any(line.startswith("FAIL") for line in results) else 0


if __name__ == "__main__":
    sys.exit(main())
