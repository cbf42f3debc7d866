#!/usr/bin/env python3
# ==============================================================================
# datasheet.py
# Tables of the hand-off views for the integration notes
# ==============================================================================
"""Write the integration notes' tables of pins, supply pins, blockages and
scan chains, read from the hand-off abstracts and the layout's scan report.

    datasheet.py --handoff build/handoff --pd build/pd --run T14 OUT.inc

Each table is read from a built file; a file or a section that is missing
or a line that cannot be read stops the script with an error, so that no
table is written from part of its input.
"""

import argparse
import re
import sys
from collections import OrderedDict, defaultdict

LEVELS = ("psptx", "psptx_lane")


class DatasheetError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

def read_lef(path):
    """Size, pins (name, direction, use, [(layer, rect)]) and obstructions."""
    try:
        text = open(path).read()
    except OSError as err:
        raise DatasheetError(f"{path}: {err}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise DatasheetError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if not direction:
            raise DatasheetError(f"{path}: pin {name} has no DIRECTION")
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, read_rect(path, layer, words, line)))
        if not shapes:
            raise DatasheetError(f"{path}: pin {name} has no shape")
        pins.append((name, direction.group(1), use.group(1) if use else "SIGNAL", shapes))
    if not pins:
        raise DatasheetError(f"{path}: no pins")
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        raise DatasheetError(f"{path}: no OBS section")
    blocked = OrderedDict()
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            blocked.setdefault(layer, 0.0)
        elif words[0] == "RECT":
            x0, y0, x1, y1 = read_rect(path, layer, words, line)
            blocked[layer] += (x1 - x0) * (y1 - y0)
        else:
            raise DatasheetError(f"{path}: OBS: cannot read '{line.strip()}'")
    return width, height, pins, blocked


def read_rect(path, layer, words, line):
    """The four corners of a 'RECT x0 y0 x1 y1 ;' line under a layer."""
    try:
        if layer is None or len(words) != 6 or words[5] != ";":
            raise ValueError
        return tuple(float(w) for w in words[1:5])
    except ValueError:
        raise DatasheetError(f"{path}: cannot read '{line.strip()}'")


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    tol = 0.2
    if x0 <= tol:
        return "west", (y0 + y1) / 2
    if x1 >= width - tol:
        return "east", (y0 + y1) / 2
    if y0 <= tol:
        return "south", (x0 + x1) / 2
    if y1 >= height - tol:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_table(level, width, height, pins):
    groups = OrderedDict()
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        layer, rect = shapes[0]
        edge, at = edge_of(rect, width, height)
        if edge == "inside":
            raise DatasheetError(f"{level}: pin {name} is not on an edge")
        key = (bus_of(name), direction.lower(), edge, layer)
        groups.setdefault(key, []).append(at)
    rows = []
    for (bus, direction, edge, layer), places in sorted(groups.items(), key=lambda kv: ("wesn".index(kv[0][2][0]) if kv[0][2][0] in "wesn" else 9, min(kv[1]), kv[0][0])):
        rows.append((f"``{bus}``", direction, str(len(places)), edge, layer,
                     f"{min(places):.1f} to {max(places):.1f}"))
    return rows


def supply_table(width, pins):
    rows = []
    for name, direction, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, rect in shapes:
            by_layer[layer].append(rect)
        for layer, rects in sorted(by_layer.items()):
            upright = all(r[3] - r[1] > r[2] - r[0] for r in rects)
            widths = sorted({round((r[2] - r[0]) if upright else (r[3] - r[1]), 3) for r in rects})
            starts = sorted(r[0] if upright else r[1] for r in rects)
            steps = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
            pitch = ", ".join(f"{s:g}" for s in steps) if steps else "-"
            rows.append((f"``{name}``", use.lower(), layer, str(len(rects)),
                         "upright" if upright else "level",
                         ", ".join(f"{w:g}" for w in widths), pitch))
    if not rows:
        raise DatasheetError("no supply pins")
    return rows


def obstruction_table(width, height, blocked):
    rows = []
    for layer, area in blocked.items():
        if not re.match(r"^M\d+$", layer):
            continue
        rows.append((layer, f"{100.0 * area / (width * height):.1f}%"))
    if not rows:
        raise DatasheetError("no metal obstructions")
    return rows


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as err:
        raise DatasheetError(f"{path}: {err}")
    if not lines or not lines[0].startswith("chain"):
        raise DatasheetError(f"{path}: no header")
    chains = []
    for line in lines[1:]:
        words = line.split(None, 4)
        if len(words) < 5:
            raise DatasheetError(f"{path}: cannot read '{line}'")
        chains.append(words)
    return chains


def scan_table(top_chains, lane_chains):
    lane = {int(c[0]): c for c in lane_chains}
    rows = []
    for index, flops, lockups, trees, last in top_chains:
        if flops == "lane":
            match = re.match(r"(u_lane\d+) chain (\d+)$", last)
            if not match or int(match.group(2)) not in lane:
                raise DatasheetError(f"top chain {index}: cannot read '{last}'")
            inner = lane[int(match.group(2))]
            rows.append((index, f"``{match.group(1)}`` chain {match.group(2)}", inner[1], inner[2],
                         inner[3].replace(",", ", "), polarity(inner[1])))
        else:
            rows.append((index, "hub", flops, lockups, trees.replace(",", ", "), polarity(flops)))
    return rows


def polarity(flops):
    """Each scan flop passes its bit on from QN, so an odd chain inverts."""
    if not flops.isdigit():
        raise DatasheetError(f"chain length '{flops}' is not a number")
    return "inverted" if int(flops) % 2 else "true"



# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def rst_table(headers, rows):
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--pd", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run that built the views")
    parser.add_argument("out")
    args = parser.parse_args()

    parts = [f".. Generated by scripts/datasheet.py from the hand-off views of run {args.run}",
             ".. (make datasheet). Do not edit: run the script again.", ""]
    titles = {"psptx": "top level", "psptx_lane": "lane"}
    for level in LEVELS:
        width, height, pins, blocked = read_lef(f"{args.handoff}/{level}/{level}.lef")
        parts += [f"Signal pins of the {titles[level]} (``{level}``, {width:g} x {height:g} um; "
                  "position along the edge in um from the south-west corner):", "",
                  rst_table(("Pins", "Dir.", "Bits", "Edge", "Layer", "Position"),
                            pin_table(level, width, height, pins)), "",
                  f"Supply pins of the {titles[level]} (widths and pitches in um):", "",
                  rst_table(("Net", "Use", "Layer", "Shapes", "Run", "Width", "Pitch"),
                            supply_table(width, pins)), "",
                  f"Routing blockages of the {titles[level]}'s abstract, as a share of its outline:", "",
                  rst_table(("Layer", "Blocked"), obstruction_table(width, height, blocked)), ""]
    top_chains = read_chains(f"{args.pd}/psptx/scan_chains.txt")
    lane_chains = read_chains(f"{args.pd}/psptx_lane/scan_chains.txt")
    parts += ["Scan chains of the block; chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and "
              "each scan flop passes its bit on inverted:", "",
              rst_table(("Chain", "Part", "Flops", "Lockups", "Clock trees", "Output"),
                        scan_table(top_chains, lane_chains)), ""]
    with open(args.out, "w") as out:
        out.write("\n".join(parts))


if __name__ == "__main__":
    try:
        main()
    except DatasheetError as err:
        print(f"datasheet.py: {err}", file=sys.stderr)
        sys.exit(1)
