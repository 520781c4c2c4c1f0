#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# wiring_diff.py
# Routed wiring changes between two DEFs, by net
# -----------------------------------------------------------------------------
#
# wiring_diff.py START.def FINAL.def TOUCHED.txt [--summary FILE]

import argparse
import collections
import re
import sys

WIRING_STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW",
           "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
METAL_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
SHOWN = 5

TOKEN = re.compile(r'"[^"]*"|[()]|;|[^\s();]+')


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

class Summary:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def result(self, status, name, figure):
        if status == "FAIL":
            self.failures += 1
        self.lines.append(f"{status:<4}  {name:<18}  {figure}".rstrip())

    def note(self, text):
        self.lines.append(f"{'':<4}  {'':<18}  {text}")

    def finish(self, path):
        text = "\n".join(self.lines)
        print(text)
        if path:
            with open(path, "w") as channel:
                channel.write(text + "\n")
        sys.exit(1 if self.failures else 0)


def wrapped(names, width=96):
    lines = []
    line = ""
    for name in names:
        if line and len(line) + len(name) + 2 > width:
            lines.append(line + ",")
            line = ""
        line = f"{line}, {name}" if line else name
    if line:
        lines.append(line)
    return lines


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

def section(text, keyword):
    start = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.MULTILINE)
    if not start:
        return None, None
    end = re.search(rf"^END {keyword}\b", text[start.end():], re.MULTILINE)
    if not end:
        raise DefError(f"{keyword} section has no END {keyword}")
    return int(start.group(1)), text[start.end():start.end() + end.start()]


def via_layers(text):
    """{via: (first layer, last layer)} of the vias that the DEF defines."""
    _, body = section(text, "VIAS")
    layers = {}
    if body is None:
        return layers
    for entry in body.split(";"):
        tokens = TOKEN.findall(entry)
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        named = []
        for index, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[index + 1] == "LAYERS" and index + 4 < len(tokens):
                named = [tokens[index + 2], tokens[index + 4]]
                break
            if token == "+" and tokens[index + 1] in {"RECT", "POLYGON"} and index + 2 < len(tokens):
                if tokens[index + 2] not in named:
                    named.append(tokens[index + 2])
        if len(named) >= 2:
            layers[tokens[1]] = (named[0], named[-1])
    return layers


def statements(body):
    """Yields the token list of each net, name first."""
    tokens = []
    for match in TOKEN.finditer(body):
        token = match.group()
        if token != ";":
            tokens.append(token)
            continue
        if not tokens or tokens[0] != "-":
            raise DefError(f"expected '-' before a net, found '{tokens[0] if tokens else ';'}'")
        yield tokens[1:]
        tokens = []
    if tokens:
        raise DefError(f"net {tokens[1] if len(tokens) > 1 else '?'} has no ';'")


def number(token, previous, what):
    if token == "*":
        if previous is None:
            raise DefError(f"'*' in the first point of a path ({what})")
        return previous
    try:
        return int(token)
    except ValueError:
        raise DefError(f"'{token}' is not a coordinate ({what})") from None


def path_segments(status, tokens, vias, add):
    """Adds the segments of one path (layer, then routing points)."""
    if not tokens:
        raise DefError(f"{status} or NEW without a layer")
    layer = tokens[0]
    rule = ""
    index = 1
    while index < len(tokens) and tokens[index] in {"TAPER", "TAPERRULE", "STYLE"}:
        if tokens[index] == "TAPER":
            rule += " TAPER"
            index += 1
        else:
            if index + 1 >= len(tokens):
                raise DefError(f"{tokens[index]} without a value")
            rule += f" {tokens[index]} {tokens[index + 1]}"
            index += 2

    point = None
    mask = ""
    virtual = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise DefError(f"unclosed point on {layer}") from None
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"bad point on {layer}")
            x = number(values[0], point and point[0], layer)
            y = number(values[1], point and point[1], layer)
            extension = int(values[2]) if len(values) == 3 else None
            new_point = (x, y, extension)
            if point is not None and not virtual:
                if layer is None:
                    raise DefError(f"wire after via {via_name} whose layers the DEF does not give")
                ends = sorted([point, new_point], key=lambda end: (end[0], end[1], end[2] or 0))
                add(layer, f"{status} {layer}{rule} {mask}( {ends[0]} {ends[1]} )")
            point = new_point
            mask = ""
            virtual = False
            index = close + 1
        elif token == "MASK":
            if index + 1 >= len(tokens):
                raise DefError("MASK without a number")
            mask = f"MASK {tokens[index + 1]} "
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if point is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise DefError(f"bad RECT on {layer}")
            if layer is None:
                raise DefError(f"RECT after via {via_name} whose layers the DEF does not give")
            try:
                dx1, dy1, dx2, dy2 = (int(value) for value in values[1:5])
            except ValueError:
                raise DefError(f"bad RECT on {layer}") from None
            x, y = point[0], point[1]
            add(layer, f"{status} {layer} {mask}RECT ( {x + dx1} {y + dy1} {x + dx2} {y + dy2} )")
            mask = ""
            index += 7
        else:
            if point is None:
                raise DefError(f"via {token} before any point")
            via_name = token
            orient = ""
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = " " + tokens[index]
                index += 1
            add(via_name, f"{status} {mask}{via_name} ( {point[0]} {point[1]} ){orient}")
            mask = ""
            if layer in vias.get(via_name, ()):
                bottom, top = vias[via_name]
                layer = top if layer == bottom else bottom
            else:
                layer = None


def net_wiring(tokens, vias):
    """(name, Counter of segment keys, {segment key: layer}) of one net."""
    name = tokens[0]
    segments = collections.Counter()
    layers = {}

    def add(layer, key):
        segments[key] += 1
        layers[key] = layer

    index = 1
    depth = 0
    while index < len(tokens) and (depth or tokens[index] != "+"):
        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
        index += 1

    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"net {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        if keyword == "SUBNET":
            raise DefError(f"net {name}: SUBNET is not read")
        if keyword in WIRING_STATUSES or keyword == "SHIELD":
            start = index + 2
            status = keyword
            if keyword == "SHIELD":
                status = f"SHIELD {tokens[start]}"
                start += 1
            path = []
            try:
                for token in tokens[start:end] + ["NEW"]:
                    if token == "NEW":
                        path_segments(status, path, vias, add)
                        path = []
                    else:
                        path.append(token)
            except (DefError, ValueError) as error:
                raise DefError(f"net {name}: {error}") from None
        index = end
    return name, segments, layers


def read_def(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    declared, body = section(text, "NETS")
    if body is None:
        raise DefError(f"{path} has no NETS section")
    vias = via_layers(text)
    nets = {}
    try:
        for tokens in statements(body):
            if not tokens:
                raise DefError("empty net entry")
            name, segments, layers = net_wiring(tokens, vias)
            if name in nets:
                raise DefError(f"net {name} is given twice")
            nets[name] = (segments, layers)
    except DefError as error:
        raise DefError(f"{path}: {error}") from None
    if len(nets) != declared:
        raise DefError(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return nets


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def layer_order(layer):
    if layer in METAL_ORDER:
        return (0, METAL_ORDER.index(layer), layer)
    return (1, 0, layer)


def main():
    parser = argparse.ArgumentParser(description="Compare the routed wiring of two DEFs net by net.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("touched")
    parser.add_argument("--summary")
    arguments = parser.parse_args()
    summary = Summary()

    try:
        with open(arguments.touched) as channel:
            touched = {line.strip() for line in channel if line.strip()}
    except OSError as error:
        summary.result("FAIL", "wiring diff", f"could not run: cannot read {arguments.touched}: {error.strerror}")
        summary.finish(arguments.summary)
    if not touched:
        summary.result("FAIL", "wiring diff", f"could not run: {arguments.touched} names no net")
        summary.finish(arguments.summary)

    try:
        start = read_def(arguments.start)
        final = read_def(arguments.final)
    except DefError as error:
        summary.result("FAIL", "wiring diff", f"could not run: {error}")
        summary.finish(arguments.summary)

    summary.result("", "wiring diff", f"{arguments.start} against {arguments.final}")
    summary.note(f"{len(start)} and {len(final)} nets, {len(touched)} touched in {arguments.touched}")

    # Nets by outcome
    changed = {True: [], False: []}
    appeared = {True: [], False: []}
    vanished = {True: [], False: []}
    unchanged = {True: 0, False: 0}
    added = collections.Counter()
    removed = collections.Counter()
    for name in sorted(start.keys() | final.keys()):
        listed = name in touched
        if name not in final:
            vanished[listed].append(name)
        elif name not in start:
            appeared[listed].append(name)
        elif start[name][0] == final[name][0]:
            unchanged[listed] += 1
            continue
        else:
            changed[listed].append(name)
        before, before_layers = start.get(name, (collections.Counter(), {}))
        after, after_layers = final.get(name, (collections.Counter(), {}))
        for key, count in (after - before).items():
            added[after_layers[key]] += count
        for key, count in (before - after).items():
            removed[before_layers[key]] += count

    # Nets outside the touched list
    others = unchanged[False] + len(changed[False]) + len(appeared[False]) + len(vanished[False])
    moved = changed[False] + appeared[False] + vanished[False]
    if moved:
        summary.result("FAIL", "untouched nets",
                       f"{len(moved)} of {others} nets outside the touched list differ: "
                       f"{len(changed[False])} changed, {len(appeared[False])} appeared, "
                       f"{len(vanished[False])} vanished")
        for label, names in (("changed", changed[False]), ("appeared", appeared[False]),
                             ("vanished", vanished[False])):
            if names:
                shown = ", ".join(names[:SHOWN]) + (", ..." if len(names) > SHOWN else "")
                summary.note(f"{label}: {shown}")
    else:
        summary.result("PASS", "untouched nets", f"{others} nets outside the touched list unchanged")

    # Touched nets
    missing = sorted(name for name in touched if name not in start and name not in final)
    summary.result("", "touched nets",
                   f"{len(changed[True])} changed, {len(appeared[True])} appeared, "
                   f"{len(vanished[True])} vanished, {unchanged[True]} unchanged, "
                   f"{len(missing)} in neither file")
    for label, names in (("changed", changed[True]), ("appeared", appeared[True]),
                         ("vanished", vanished[True]), ("in neither file", missing)):
        for index, line in enumerate(wrapped(names, 96 - len(label))):
            summary.note(f"{label}: {line}" if index == 0 else f"  {line}")

    # Segments by layer and via
    layers = sorted(added.keys() | removed.keys(), key=layer_order)
    summary.result("", "segments",
                   f"{sum(added.values())} added and {sum(removed.values())} removed over all nets")
    width = max((len(layer) for layer in layers), default=0)
    for layer in layers:
        summary.note(f"{layer:<{width}}  {added[layer]:>6} added  {removed[layer]:>6} removed")

    summary.finish(arguments.summary)


if __name__ == "__main__":
    main()
