#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

LANE_UTILIZATION = 52.0
TOP_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 72.0
ASPECT = 6.0
ASPECT_TOLERANCE = 0.2
SRAM_HALO = 2.0
CHANNEL_MIN = 4.0
CHANNEL_MAX = 12.0
# The band under the lanes: their 2 um halo and four rows of 0.27 um
BAND_MIN = 3.08
LANES = 8
CHAINS_PER_LEVEL = 2
TOP_LAYER = {"psptx_lane": "M6", "psptx": "M7"}
LANE_SUPPLY_LAYER = "M6"
SIDE_PIN_LAYER = "M4"
CONTROL_PIN_LAYER = "M5"
LANE_SOUTH_PINS = ("cclk", "pclk", "crst_n", "prst_n", "test_mode", "scan_en",
                   "scan_in", "scan_out", "lane_id")
TOP_WEST_PINS = ("cclk", "pclk", "sclk", "crst_n", "prst_n", "arst_n", "test_mode",
                 "scan_en", "aclk_out", "axil_", "scan_in", "scan_out")
CLOCK_PINS = ("cclk", "pclk", "sclk")
CLOCK_PIN_TOP = 4.0
WEST_ESCAPE = 12.1
SYNC_FIRST_STAGE = ".stage0"
RAIL_FEED_MAX = 5.4
CELL_CLASS_SKIP = ("TAPCELL", "FILLER", "DECAP")


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = set()
                elif words[0] == "LAYER" and macro and pin:
                    pins[macro][pin].add(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def def_statements(section):
    statement = []
    for line in section:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000.0, "rows": []}
    with open(path) as text:
        lines = text.readlines()
    sections = defaultdict(list)
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and current is None:
            current = words[0]
            continue
        if current and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        if current:
            sections[current].append(line)
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
            design["die"] = [n / design["units"] for n in numbers[:4]]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]) / design["units"], float(words[4]) / design["units"]))
    units = design["units"]

    for statement in def_statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
        if not match:
            raise ValueError(f"{path}: unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            design["components"][name] = {
                "master": master, "status": place.group(1),
                "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                "orient": place.group(4)}
        else:
            design["components"][name] = {"master": master, "status": "UNPLACED",
                                           "x": None, "y": None, "orient": None}

    for statement in def_statements(sections["PINS"]):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise ValueError(f"{path}: unreadable pin: {statement[:80]}")
        name, net = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][name] = {
            "net": net, "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    # Rails on M2 and the via stacks that join them to the straps
    design["rails"] = defaultdict(list)
    design["rail_vias"] = defaultdict(list)
    net = None
    for line in sections["SPECIALNETS"]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
        rail = re.search(r"\bM2\s+\d+\s+\+\s+SHAPE\s+FOLLOWPIN\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if rail:
            x1, y1, x2, y2 = (int(n) / units for n in rail.groups())
            if y1 != y2:
                raise ValueError(f"{path}: rail not horizontal: {line.strip()[:80]}")
            design["rails"][net].append((y1, min(x1, x2), max(x1, x2)))
        via = re.search(r"\bM2\s+0\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA23", line)
        if via:
            x, y = (int(n) / units for n in via.groups())
            design["rail_vias"][(net, y)].append(x)

    for statement in def_statements(sections["NETS"]):
        match = re.match(r"-\s+(\S+)(.*);", statement)
        if not match:
            raise ValueError(f"{path}: unreadable net: {statement[:80]}")
        name, rest = match.groups()
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][name] = terms
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, pending):
        self.misses = []
        self.pending = pending

    def check(self, item, passed, text):
        if passed:
            print(f"pass     {item}: {text}")
        elif item in self.pending:
            print(f"pending  {item}: {text}")
        else:
            print(f"MISS     {item}: {text}")
            self.misses.append(item)


def read_tcl_sets(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def cell_area(design, sizes):
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes or master.startswith(CELL_CLASS_SKIP):
            continue
        if master.startswith("fakeram") or master == "psptx_lane":
            continue
        width, height = sizes[master]
        total += width * height
    return total


def core_box(design):
    if not design["rows"]:
        return design["die"]
    xs = [x for x, y in design["rows"]]
    ys = [y for x, y in design["rows"]]
    return design["die"][0], min(ys), design["die"][2], max(ys) + 0.27


def check_pins_on_edges(report, level, design, die):
    x0, y0, x1, y1 = die
    tolerance = 0.1
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.replace("\\", "")
        if pin["x"] is None:
            wrong.append(f"{base} unplaced")
            continue
        on_west = abs(pin["x"] - x0) < tolerance
        on_east = abs(pin["x"] - x1) < tolerance
        on_north = abs(pin["y"] - y1) < tolerance
        on_south = abs(pin["y"] - y0) < tolerance
        if level == "psptx_lane":
            if base.startswith("west_"):
                good = on_west and pin["layer"] == SIDE_PIN_LAYER
            elif base.startswith("east_"):
                good = on_east and pin["layer"] == SIDE_PIN_LAYER
            else:
                good = base.startswith(LANE_SOUTH_PINS) and on_south and pin["layer"] == CONTROL_PIN_LAYER
        else:
            if base.startswith("ing_"):
                good = on_north
            elif base.startswith("eg_"):
                good = on_south
            else:
                good = base.startswith(TOP_WEST_PINS) and on_west
        if not good:
            wrong.append(f"{base} at ({pin['x']:.2f}, {pin['y']:.2f}) on {pin['layer']}")
    report.check(f"{level}_pin_sides", not wrong,
                 f"{len(design['pins'])} pins by edge" if not wrong else
                 f"{len(wrong)} pins off their edge, such as {', '.join(wrong[:3])}")
    return wrong


def check_lane_pin_order(report, design):
    by_name = {name.replace("\\", ""): pin for name, pin in design["pins"].items()}
    mismatched = []
    pairs = 0
    for name, pin in by_name.items():
        if not name.startswith("west_"):
            continue
        twin = by_name.get("east_" + name[5:])
        if twin is None:
            continue
        pairs += 1
        if pin["y"] is None or twin["y"] is None or abs(pin["y"] - twin["y"]) > 0.05:
            mismatched.append(name[5:])
    report.check("psptx_lane_pin_order", pairs > 0 and not mismatched,
                 f"{pairs} west and east pins in matching order" if not mismatched else
                 f"{len(mismatched)} of {pairs} pairs at different heights, such as {', '.join(mismatched[:3])}")


def trace_chains(design, level):
    """Follows each chain from scan_in through SI, lockup D and the buffers or
    inverters that repair put on the way, to scan_out."""
    sinks = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            sinks[net].append((inst, pin))
            net_of[(inst, pin)] = net
    output_pin = {"BUF": "Y", "INV": "Y", "HB": "Y"}
    chains = []
    for chain in range(CHAINS_PER_LEVEL):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, lockups, inversions, end = [], 0, 0, None
        visited = set()
        while net is not None and end is None:
            frontier = [(net, 0)]
            found = None
            while frontier and found is None:
                current, inverted = frontier.pop(0)
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in sinks.get(current, []):
                    if inst == "PIN":
                        if pin == f"scan_out[{chain}]":
                            found = ("end", None, inverted)
                        continue
                    master = design["components"].get(inst, {}).get("master", "")
                    if pin == "SI" and master.startswith("SDFH"):
                        found = ("flop", inst, inverted)
                        break
                    if pin == "D" and master.startswith("DLL"):
                        found = ("lockup", inst, inverted)
                        break
                    kind = master[:3] if master[:3] in output_pin else master[:2]
                    if pin == "A" and kind in output_pin:
                        following = net_of.get((inst, output_pin[kind]))
                        if following:
                            frontier.append((following, inverted + (kind == "INV")))
            if found is None:
                break
            what, inst, inverted = found
            inversions += inverted
            if what == "end":
                end = f"scan_out[{chain}]"
            elif what == "flop":
                flops.append(inst)
                net = net_of.get((inst, "QN"))
            else:
                lockups += 1
                net = net_of.get((inst, "Q"))
        chains.append({"flops": flops, "lockups": lockups, "end": end, "inversions": inversions})
    return chains


def check_scan(report, level, design):
    scan_flops = [name for name, c in design["components"].items() if c["master"].startswith("SDFH")]
    # At the top, where every other flop is clocked through the test clock
    # muxes, a plain flop may stay only where its clock comes straight from
    # an input port (the aclk divider), since it gets no sclk in shift mode.
    port_clocked = set()
    if level == "psptx":
        port_clocked = {inst for terms in design["nets"].values() if any(term[0] == "PIN" for term in terms)
                        for inst, pin in terms if pin == "CLK"}
    plain = [name for name, c in design["components"].items() if c["master"].startswith("DFFHQN")]
    plain_flops = [name for name in plain if name not in port_clocked]
    chains = trace_chains(design, level)
    lengths = [len(chain["flops"]) for chain in chains]
    complete = all(chain["end"] for chain in chains)
    report.check(f"{level}_scan_chains", complete and len(chains) == CHAINS_PER_LEVEL,
                 f"{len(chains)} chains from scan_in to scan_out, {sum(c['lockups'] for c in chains)} lockup latches"
                 if complete else "a chain does not reach its scan_out")
    covered = sum(lengths)
    report.check(f"{level}_scan_coverage", covered == len(scan_flops) and not plain_flops,
                 f"{covered} of {len(scan_flops)} scan flops in chains, {len(plain_flops)} plain flops left"
                 f" ({len(plain) - len(plain_flops)} clocked from a port)")
    balanced = lengths and max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths))
    report.check(f"{level}_scan_lengths", bool(balanced), f"chain lengths {lengths}")
    ends = [chain["flops"][-1] for chain in chains if chain["flops"]]
    bad = [end for end in ends if SYNC_FIRST_STAGE in end.replace("\\", "")]
    report.check(f"{level}_scan_ends", not bad and len(ends) == len(chains),
                 "no chain ends on a synchronizer's first stage" if not bad else f"chains end on {bad}")


def check_lane_chains(report, design):
    """Lane L's chains reach the top's scan_in and scan_out [2 + 2L] and
    [3 + 2L], through buffers only."""
    net_of = {}
    sinks = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            sinks[net].append((inst, pin))

    def reaches(net, target):
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if target in sinks[current]:
                return True
            for inst, pin in sinks[current]:
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "A" and master.startswith(("BUF", "HB")):
                    frontier.append(net_of.get((inst, "Y")))
        return False

    broken = []
    for lane in range(LANES):
        for chain in range(2):
            index = 2 + 2 * lane + chain
            if not reaches(net_of.get(("PIN", f"scan_in[{index}]")), (f"u_lane{lane}", f"scan_in[{chain}]")):
                broken.append(f"scan_in[{index}]")
            if not reaches(net_of.get((f"u_lane{lane}", f"scan_out[{chain}]")), ("PIN", f"scan_out[{index}]")):
                broken.append(f"scan_out[{index}]")
    report.check("psptx_lane_chain_ports", not broken,
                 f"{2 * LANES} lane chains on scan ports 2 to 17" if not broken else
                 f"{len(broken)} lane chain ends not on their ports, such as {', '.join(broken[:4])}")


def check_lane(report, build, sizes, path):
    design = read_def(path)
    die = design["die"]
    core = core_box(design)
    outline = read_tcl_sets(os.path.join(build, "outline.tcl"))
    area_file = read_tcl_like(os.path.join(build, "psptx_lane", "synth", "area.txt"))
    core_area = (die[2] - die[0] - 2 * float(outline["lane_margin"])) * (die[3] - die[1] - 2 * float(outline["lane_margin"]))
    start = 100.0 * area_file["cell_area"] / core_area
    report.check("psptx_lane_utilization", abs(start - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"synthesized cells {start:.1f}% of the core (target {LANE_UTILIZATION:.0f}%)")
    placed = 100.0 * cell_area(design, sizes) / core_area
    report.check("psptx_lane_placed_utilization", placed <= PLACED_UTILIZATION_MAX,
                 f"placed cells {placed:.1f}% of the core (at most {PLACED_UTILIZATION_MAX:.0f}%)")
    check_pins_on_edges(report, "psptx_lane", design, die)
    check_lane_pin_order(report, design)
    check_scan(report, "psptx_lane", design)
    check_layers(report, "psptx_lane", design)
    check_rails(report, "psptx_lane", design)

    lef = os.path.join(build, "psptx_lane", "psptx_lane.lef")
    if os.path.exists(lef):
        _, lef_pins = read_lef_sizes([lef])
        supply = lef_pins.get("psptx_lane", {})
        supply_layers = supply.get("VDD", set()) | supply.get("VSS", set())
        signal_layers = set()
        for name, layers in supply.items():
            if name not in ("VDD", "VSS"):
                signal_layers |= layers
        report.check("psptx_lane_supply_pins", supply_layers == {LANE_SUPPLY_LAYER},
                     f"supply pins on {sorted(supply_layers)}")
        report.check("psptx_lane_abstract_layers",
                     all(layer_number(layer) <= layer_number(TOP_LAYER["psptx_lane"]) for layer in signal_layers),
                     f"signal pins on {sorted(signal_layers)}")
    else:
        # Before routing there is no abstract yet: the placed DEF's own supply
        # pins are judged instead.
        supply_layers = {pin["layer"] for pin in design["pins"].values()
                         if pin["use"] in ("POWER", "GROUND")}
        report.check("psptx_lane_supply_pins", bool(supply_layers) and supply_layers == {LANE_SUPPLY_LAYER},
                     f"supply pins of the placed DEF on {sorted(str(layer) for layer in supply_layers)} (no abstract yet)")


def check_rails(report, level, design):
    # Every point of a rail lies within one strap pitch of a via to the
    # straps, so that no rail is fed from one end only.
    worst = (0.0, None)
    count = 0
    for net, rails in design["rails"].items():
        for y, x1, x2 in rails:
            count += 1
            vias = sorted(x for x in design["rail_vias"].get((net, y), []) if x1 - 1e-3 <= x <= x2 + 1e-3)
            if not vias:
                distance = x2 - x1
            else:
                gaps = [(b - a) / 2 for a, b in zip(vias, vias[1:])]
                distance = max([vias[0] - x1, x2 - vias[-1]] + gaps)
            if distance > worst[0]:
                worst = (distance, f"{net} rail at y {y:.2f} um, x {x1:.2f} to {x2:.2f}")
    report.check(f"{level}_rail_feed", count > 0 and worst[0] <= RAIL_FEED_MAX,
                 f"{count} rails, farthest point {worst[0]:.2f} um from a strap via "
                 f"(at most {RAIL_FEED_MAX}), on the {worst[1]}" if count else "no rails in the DEF")


def read_tcl_like(path):
    values = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = float(words[1])
    return values


def check_layers(report, level, design):
    settings = read_tcl_sets(os.path.join(ROOT, "flow", f"settings_{level}.tcl"))
    signal = settings.get("signal_layers", "")
    top = signal.split("-")[-1] if signal else ""
    report.check(f"{level}_routing_layers", top == TOP_LAYER[level],
                 f"signal layers {signal} (top {TOP_LAYER[level]})")
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
            and layer_number(pin["layer"]) > layer_number(TOP_LAYER[level])]
    report.check(f"{level}_pin_layers", not high,
                 f"signal pins at or below {TOP_LAYER[level]}" if not high else f"{len(high)} pins above {TOP_LAYER[level]}")



def union_area(boxes):
    """Area covered by a list of (x0, y0, x1, y1) rectangles."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area

def check_top(report, build, sizes, path):
    design = read_def(path)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    outline = read_tcl_sets(os.path.join(build, "outline.tcl"))
    area_file = read_tcl_like(os.path.join(build, "psptx", "synth", "area.txt"))

    report.check("psptx_aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"strip {width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    components = design["components"]
    lanes = {name: c for name, c in components.items() if c["master"] == "psptx_lane"}
    rams = {name: c for name, c in components.items() if c["master"].startswith("fakeram")}
    lane_size = sizes.get("psptx_lane")
    # Lanes stand in R0. SRAMs stand in R0, or turned with their pins away
    # from the edge that they stand at: R90 (W) at the north edge, R270 (E)
    # at the south edge.
    def ram_size(c):
        w, h = sizes[c["master"]]
        return (h, w) if c["orient"] in ("W", "E") else (w, h)

    def ram_orientation_good(c):
        w, h = ram_size(c)
        if c["orient"] == "N":
            return True
        if c["orient"] == "W":
            return c["y"] + h + SRAM_HALO >= die[3] - 0.5
        if c["orient"] == "E":
            return c["y"] - SRAM_HALO <= die[1] + 0.5
        return False

    orientation_bad = [name for name, c in lanes.items() if c["orient"] != "N"]
    orientation_bad += [name for name, c in rams.items() if not ram_orientation_good(c)]
    turned = sum(1 for c in rams.values() if c["orient"] != "N")
    report.check("psptx_macro_orientation", not orientation_bad and len(lanes) == LANES and len(rams) == 10,
                 f"{len(lanes)} lanes in R0, {len(rams) - turned} SRAMs in R0 and {turned} turned towards the logic"
                 if not orientation_bad else
                 f"not as planned: {', '.join(n.replace(chr(92), '') for n in orientation_bad)}")

    # Lanes: one row, lane 0 next to the hub, channels of 4 to 12 um
    ordered = sorted(lanes.items(), key=lambda item: item[1]["x"])
    names = [name for name, _ in ordered]
    report.check("psptx_lane_order", names == [f"u_lane{i}" for i in range(LANES)],
                 f"west to east: {' '.join(names)}")
    same_row = len({c["y"] for c in lanes.values()}) == 1
    channels = [ordered[i + 1][1]["x"] - ordered[i][1]["x"] - lane_size[0] for i in range(len(ordered) - 1)]
    report.check("psptx_lane_row", same_row and all(CHANNEL_MIN - 0.01 <= c <= CHANNEL_MAX for c in channels),
                 f"one row, channels {min(channels):.3f} to {max(channels):.3f} um")
    band = ordered[0][1]["y"]
    north_gap = height - (band + lane_size[1])
    report.check("psptx_band", band >= BAND_MIN - 0.01 and abs(north_gap) < 0.01,
                 f"{band:.2f} um band under the lanes, {north_gap:.2f} um above them")

    # West pins: none faces an SRAM near the west edge, and the clock pins
    # stand below all the others, level with the band
    near_west = []
    for c in rams.values():
        w, h = ram_size(c)
        if c["x"] - die[0] <= WEST_ESCAPE:
            near_west.append((c["y"] - SRAM_HALO, c["y"] + h + SRAM_HALO))
    west = {name.replace("\\", ""): pin for name, pin in design["pins"].items()
            if pin["x"] is not None and abs(pin["x"] - die[0]) < 0.1 and pin["use"] not in ("POWER", "GROUND")}
    facing = [name for name, pin in west.items() if any(low < pin["y"] < high for low, high in near_west)]
    clocks = [west[name]["y"] for name in CLOCK_PINS if name in west]
    others = [pin["y"] for name, pin in west.items() if name not in CLOCK_PINS]
    clocks_low = len(clocks) == len(CLOCK_PINS) and others and max(clocks) < min(others) \
        and max(clocks) - die[1] <= CLOCK_PIN_TOP
    problems = []
    if facing:
        problems.append(f"{len(facing)} west pins face an SRAM, such as {', '.join(facing[:3])}")
    if not clocks_low:
        problems.append(f"clocks at {', '.join(f'{y:.2f}' for y in clocks)} um, "
                        f"other west pins from {min(others) if others else 0:.2f} um")
    report.check("psptx_west_pins", not problems,
                 f"{len(west)} west pins clear of the SRAMs, clocks at {min(clocks):.2f} to {max(clocks):.2f} um"
                 if not problems else "; ".join(problems))

    # SRAMs: the upright 256x128 SRAMs in one row in the hub, the key SRAM
    # and the egress buffers in lane order from the west; the rest at an edge
    hub_edge = ordered[0][1]["x"]
    upright = {name: c for name, c in rams.items() if c["orient"] == "N" and c["master"] == "fakeram_256x128"}
    row_names = [name for name, _ in sorted(upright.items(), key=lambda item: item[1]["x"])]
    expected = [r"u_keycache.u_key_sram"] + [f"gen_lane[{i}]" for i in range(LANES)]
    expected = [e for e in expected if any(e in n.replace("\\", "") for n in row_names)]
    order_good = len(row_names) == len(expected) and all(
        expect in name.replace("\\", "") for expect, name in zip(expected, row_names))
    report.check("psptx_sram_order", order_good and len(row_names) >= 1,
                 f"{len(row_names)} upright SRAMs in the row, key first and egress buffers in lane order from the west"
                 if order_good else f"west to east: {', '.join(n.replace(chr(92), '') for n in row_names)}")
    in_hub = all(c["x"] + ram_size(c)[0] <= hub_edge for c in rams.values())
    centres = [c["y"] + ram_size(c)[1] / 2 for c in upright.values()]
    report.check("psptx_sram_row", in_hub and centres and max(centres) - min(centres) < 0.5,
                 f"SRAMs west of lane 0 (hub {hub_edge:.1f} um), the upright ones in one row")

    # Macros: inside the die, apart from each other
    macros = []
    for name, c in list(rams.items()) + list(lanes.items()):
        w, h = ram_size(c) if c["master"].startswith("fakeram") else sizes[c["master"]]
        macros.append((name.replace("\\", ""), c["x"], c["y"], c["x"] + w, c["y"] + h))
    outside = [m[0] for m in macros if m[1] < die[0] or m[2] < die[1] or m[3] > die[2] + 1e-6 or m[4] > die[3] + 1e-6]
    overlaps = [f"{a[0]} and {b[0]}" for i, a in enumerate(macros) for b in macros[i + 1:]
                if a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]]
    report.check("psptx_macro_legality", not outside and not overlaps,
                 f"{len(macros)} macros inside the die, none overlapping" if not outside and not overlaps else
                 f"outside: {outside[:3]}, overlapping: {overlaps[:3]}")

    # Keep-outs: no standard cell within the halo of an SRAM or over a lane
    boxes = []
    for name, c in rams.items():
        w, h = ram_size(c)
        boxes.append((name, c["x"] - SRAM_HALO + 0.01, c["y"] - SRAM_HALO + 0.01,
                      c["x"] + w + SRAM_HALO - 0.01, c["y"] + h + SRAM_HALO - 0.01))
    for name, c in lanes.items():
        boxes.append((name, c["x"] + 0.01, c["y"] + 0.01, c["x"] + lane_size[0] - 0.01, c["y"] + lane_size[1] - 0.01))
    intruders = []
    for name, c in components.items():
        if c["master"] in ("psptx_lane",) or c["master"].startswith("fakeram") or c["x"] is None:
            continue
        w, h = sizes.get(c["master"], (0, 0))
        for box in boxes:
            if c["x"] < box[3] and c["x"] + w > box[1] and c["y"] < box[4] and c["y"] + h > box[2]:
                intruders.append(name.replace("\\", ""))
                break
    report.check("psptx_keepouts", not intruders,
                 f"no cell within {SRAM_HALO} um of an SRAM or over a lane" if not intruders else
                 f"{len(intruders)} cells in keep-outs, such as {', '.join(intruders[:3])}")

    # Utilization over the outline less lanes, channels, SRAMs and halos
    lane_row_width = len(lanes) * (lane_size[0] + float(outline["channel"])) + float(outline["east_margin"])
    halos = []
    for c in rams.values():
        w, h = ram_size(c)
        halos.append((c["x"] - SRAM_HALO, c["y"] - SRAM_HALO, c["x"] + w + SRAM_HALO, c["y"] + h + SRAM_HALO))
    free = width * height - lane_row_width * lane_size[1] - union_area(halos)
    start = 100.0 * area_file["cell_area"] / free
    report.check("psptx_utilization", abs(start - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"synthesized cells {start:.1f}% of the free area {free:.0f} um2 (target {TOP_UTILIZATION:.0f}%)")
    placed = 100.0 * cell_area(design, sizes) / free
    report.check("psptx_placed_utilization", placed <= PLACED_UTILIZATION_MAX,
                 f"placed cells {placed:.1f}% of the free area (at most {PLACED_UTILIZATION_MAX:.0f}%)")

    check_pins_on_edges(report, "psptx", design, die)
    hub_pins = [name for name, pin in design["pins"].items()
                if name.startswith(("ing_", "eg_")) and pin["x"] is not None and pin["x"] > hub_edge]
    report.check("psptx_hub_pins", not hub_pins,
                 "ingress and egress pins over the hub" if not hub_pins else f"{len(hub_pins)} beyond the hub")
    check_scan(report, "psptx", design)
    check_lane_chains(report, design)
    check_layers(report, "psptx", design)
    check_rails(report, "psptx", design)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed levels")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "pd"))
    parser.add_argument("--level", choices=("psptx_lane", "psptx", "both"), default="both")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--lane-def", help="placed lane DEF (default BUILD/psptx_lane/placed.def)")
    parser.add_argument("--top-def", help="placed top DEF (default BUILD/psptx/placed.def)")
    args = parser.parse_args()

    pending = set()
    if os.path.exists(args.pending):
        with open(args.pending) as text:
            pending = {line.split()[0] for line in text if line.strip() and not line.startswith("#")}
    report = Report(pending)

    lefs = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    lefs += [os.path.join(LEF_DIR, name) for name in ("fakeram_256x128.lef", "fakeram7_256x34.lef")]
    lane_lef = os.path.join(args.build, "psptx_lane", "psptx_lane.lef")
    if os.path.exists(lane_lef):
        lefs.append(lane_lef)
    sizes, _ = read_lef_sizes(lefs)

    try:
        if args.level in ("psptx_lane", "both"):
            check_lane(report, args.build, sizes,
                       args.lane_def or os.path.join(args.build, "psptx_lane", "placed.def"))
        if args.level in ("psptx", "both"):
            check_top(report, args.build, sizes,
                      args.top_def or os.path.join(args.build, "psptx", "placed.def"))
    except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"MISS     check_floorplan: could not run: {error}")
        return 2

    if report.misses:
        print(f"check_floorplan: {len(report.misses)} misses: {' '.join(report.misses)}")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
