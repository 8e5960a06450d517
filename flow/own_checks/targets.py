#!/usr/bin/env python3
# ============================================================================
# targets.py  Floorplan, cell and layer targets of one stage
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

START_UTILIZATION     = 0.52
UTILIZATION_TOLERANCE = 0.02
PLAIN_CHANNEL_UM      = 12.0
ROW_CHANNEL_UM        = 4.0
ROW_CHANNEL_TOLERANCE = 0.54      # two placement rows of snapping
SKEW_PS               = 100.0
HOLD_SHARE            = {"tfu_slice": 0.08, "tfu_top": 0.10}
SLVT_SHARE            = 0.25
TOP_SIGNAL_LAYER      = {"tfu_slice": 5, "tfu_top": 7}
SUPPLY_LAYERS         = {"tfu_slice": set(), "tfu_top": {8, 9}}
EDGE_TOLERANCE_UM     = 1.0

PHYSICAL_CELLS = ("TAPCELL*", "FILLER*", "DECAP*")
NUMBER = r"-?\d+(?:\.\d+)?"


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise ParseError("no MACRO sizes in the LEF files")
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(rf"^DIEAREA \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \) ;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(float(value) / scale for value in die.groups()),
              "components": {}, "pins": {}, "signal_layers": set(), "supply_layers": set(),
              "routed_nets": 0}

    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            raise ParseError(f"{path}: unparsed component '{' '.join(words[:6])}'")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["components"][words[1]] = {"master": words[2], "place": place}

    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            raise ParseError(f"{path}: unparsed pin '{' '.join(words[:6])}'")
        pin = {"use": "SIGNAL", "layers": set(), "place": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        design["pins"][words[1]] = pin

    for section, key in (("NETS", "signal_layers"), ("SPECIALNETS", "supply_layers")):
        for words in def_statements(text, section):
            routed = False
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    layer = re.fullmatch(r"M(\d+)", words[index + 1])
                    if layer:
                        design[key].add(int(layer.group(1)))
                        routed = True
            if section == "NETS" and routed:
                design["routed_nets"] += 1
    if not design["components"]:
        raise ParseError(f"{path}: no COMPONENTS")
    return design


def is_physical(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_CELLS)


def box(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

def cell_area(design, sizes, blocks, keep=lambda name, master: True):
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master in blocks or is_physical(master) or not keep(name, master):
            continue
        if master not in sizes:
            raise ParseError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return area


def check_utilization(design, start, sizes, blocks):
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"].values() if c["master"] in blocks)
    placed = (cell_area(design, sizes, blocks) + macro_area) / die_area
    if start is None:
        return "utilization", f"placed {100 * placed:.1f}%, no floorplan given", ["start utilization not measured"]
    first = (cell_area(start, sizes, blocks) + macro_area) / die_area
    faults = []
    if abs(first - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"start {100 * first:.1f}%, target {100 * START_UTILIZATION:.0f} +- "
                      f"{100 * UTILIZATION_TOLERANCE:.0f}%")
    return "utilization", f"start {100 * first:.1f}%, placed {100 * placed:.1f}%", faults


def facing_gaps(boxes):
    """Gaps between blocks that face each other with nothing between them,
    as (first, second, axis, gap, region)."""
    gaps = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            for axis, low, high, across_low, across_high in (("x", 0, 2, 1, 3), ("y", 1, 3, 0, 2)):
                gap = b[low] - a[high]
                overlap = (max(a[across_low], b[across_low]), min(a[across_high], b[across_high]))
                if gap <= 0 or overlap[1] - overlap[0] <= 0:
                    continue
                if axis == "x":
                    region = (a[2], overlap[0], b[0], overlap[1])
                else:
                    region = (overlap[0], a[3], overlap[1], b[1])
                blocked = any(intersects(boxes[other], region) for other in names if other not in (first, second))
                if not blocked:
                    gaps.append((first, second, axis, gap, region))
    return gaps


def intersects(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_channels(design, sizes, blocks, level):
    boxes = {name: box(c, sizes) for name, c in design["components"].items() if c["master"] in blocks}
    cells = [box(c, sizes) for c in design["components"].values()
             if c["master"] not in blocks and not is_physical(c["master"]) and c["place"]]
    channels = []
    for first, second, axis, gap, region in facing_gaps(boxes):
        count = sum(1 for cell in cells if intersects(cell, region))
        channels.append((gap, first, second, axis, count))
    plain = [channel for channel in channels if channel[4] == 0]

    results = []
    widest = max(plain) if plain else None
    figure = f"{len(plain)} plain, widest {widest[0]:.2f} um" if widest else "no plain channel"
    faults = [f"{gap:.2f} um between {first} and {second}" for gap, first, second, _, _ in plain
              if gap > PLAIN_CHANNEL_UM]
    results.append(("plain_channels", figure, faults))

    # The channel between the slice rows must be plain, so cells in it fail.
    if level == "tfu_top":
        rows = [channel for channel in channels if channel[3] == "y"
                and design["components"][channel[1]]["master"] == "tfu_slice"
                and design["components"][channel[2]]["master"] == "tfu_slice"]
        faults = []
        for gap, first, second, _, count in rows:
            if abs(gap - ROW_CHANNEL_UM) > ROW_CHANNEL_TOLERANCE:
                faults.append(f"{gap:.2f} um between {first} and {second}")
            if count:
                faults.append(f"{count} cells between {first} and {second}")
        if len(rows) != 2:
            faults.append(f"{len(rows)} channels between slice rows, not 2")
        figure = ", ".join(f"{gap:.2f} um with {count} cells" for gap, _, _, _, count in rows) or "none"
        results.append(("row_channel", figure, faults))
    return results


def check_skew(figure_files):
    if not figure_files:
        return [("clock_skew", "no flat timing given", ["not measured"])]
    worst = {}
    ideal = []
    for path in figure_files:
        figures = dict(line.split(None, 1) for line in Path(path).read_text().splitlines() if line.strip())
        if "clocks" not in figures:
            raise ParseError(f"{path}: no clocks line")
        if figures["clocks"].strip() != "propagated":
            ideal.append(f"{figures.get('mode', '?').strip()}/{figures.get('corner', '?').strip()}")
        for key, value in figures.items():
            match = re.fullmatch(r"skew_(\w+)_ps", key)
            if match:
                worst[match.group(1)] = max(worst.get(match.group(1), 0.0), float(value))
    if ideal:
        return [("clock_skew", f"ideal clocks in {', '.join(ideal)}", ["not measured before the clock tree"])]
    if not worst:
        return [("clock_skew", "no skew in the flat timing figures", ["not measured"])]
    return [(f"skew_{clock}", f"{skew:.1f} ps over modes and corners",
             [f"above {SKEW_PS:.0f} ps"] if skew > SKEW_PS else []) for clock, skew in sorted(worst.items())]


def check_hold_buffers(design, sizes, blocks, level, pattern):
    total = cell_area(design, sizes, blocks)
    hold = {name for name, c in design["components"].items()
            if c["master"] not in blocks and (re.fullmatch(pattern, name) or c["master"].startswith("HB"))}
    area = cell_area(design, sizes, blocks, lambda name, master: name in hold)
    share = area / total
    faults = [f"above {100 * HOLD_SHARE[level]:.0f}%"] if share >= HOLD_SHARE[level] else []
    return "hold_buffers", f"{len(hold)} cells, {area:.1f} of {total:.1f} um2, {100 * share:.2f}%", faults


def check_slvt(design, blocks):
    masters = [c["master"] for c in design["components"].values()
               if c["master"] not in blocks and not is_physical(c["master"])]
    slvt = sum(master.endswith("_SL") for master in masters)
    share = slvt / len(masters)
    return "slvt_share", f"{slvt} of {len(masters)} cells, {100 * share:.1f}%", \
        [f"above {100 * SLVT_SHARE:.0f}%"] if share > SLVT_SHARE else []


def spec_edges(path):
    """Port edges from the table of the interface specification's Section 3."""
    text = Path(path).read_text()
    section = re.search(r"^3 Ports\n=+\n(.*?)^4 ", text, re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no section 3 Ports")
    edges = {}
    for line in section.group(1).splitlines():
        match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\s+(north|south|east|west)\s", line)
        if match:
            edges[match.group(1)] = (match.group(4), int(match.group(3)))
    if not edges:
        raise ParseError(f"{path}: no port rows in section 3")
    return edges


def pin_edge(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else "inside"


def check_pin_edges(design, level, spec):
    faults = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        port = name.split("[")[0]
        if level == "tfu_slice":
            wanted = "east"
        elif port in spec:
            wanted = spec[port][0]
        else:
            faults.append(f"{name} is not in the port table")
            continue
        edge = pin_edge(pin["place"], design["die"]) if pin["place"] else "unplaced"
        if edge != wanted:
            faults.append(f"{name} on {edge}, not {wanted}")
    if level == "tfu_top":
        for port, (_, width) in spec.items():
            found = sum(1 for name in design["pins"] if name.split("[")[0] == port)
            if found != width:
                faults.append(f"{port} has {found} pins, the table {width}")
    figure = f"{counted} signal pins" + (", all on the east edge" if level == "tfu_slice" else ", edges of the port table")
    return "pin_edges", figure, faults[:10] + ([f"and {len(faults) - 10} more"] if len(faults) > 10 else [])


def check_layers(design, level):
    pin_layers = {int(layer[1:]) for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"] if re.fullmatch(r"M\d+", layer)}
    signal = design["signal_layers"] | pin_layers
    faults = []
    limit = TOP_SIGNAL_LAYER[level]
    if signal and max(signal) > limit:
        faults.append(f"signal on M{max(signal)}, limit M{limit}")
    supply = design["supply_layers"]
    wanted = SUPPLY_LAYERS[level]
    if wanted - supply:
        faults.append(f"no supply on {', '.join(f'M{n}' for n in sorted(wanted - supply))}")
    if level == "tfu_slice" and supply and max(supply) > limit:
        faults.append(f"supply on M{max(supply)}, limit M{limit}")
    wires = f"{design['routed_nets']} routed nets" if design["routed_nets"] else "pins only, no routed nets"
    figure = (f"signal M{min(signal)}-M{max(signal)} ({wires}), supply "
              f"{','.join(f'M{n}' for n in sorted(supply)) or 'none'}") if signal else "no signal layers"
    return "routing_layers", figure, faults


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(HOLD_SHARE))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", help="floorplan DEF, for the start utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True, help="interface specification, for the port edges")
    parser.add_argument("--flat-figures", nargs="*", default=[])
    parser.add_argument("--hold-pattern", default=r"hold\d+", help="instance names of hold repair")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        blocks = {c["master"] for c in design["components"].values()
                  if c["master"].startswith(("fakeram", "fakeregfile", "tfu_"))}
        lines = []
        if args.level == "tfu_slice":
            start = read_def(args.start_def) if args.start_def else None
            lines.append(check_utilization(design, start, sizes, blocks))
        lines += check_channels(design, sizes, blocks, args.level)
        lines += check_skew(args.flat_figures)
        lines.append(check_hold_buffers(design, sizes, blocks, args.level, args.hold_pattern))
        lines.append(check_slvt(design, blocks))
        lines.append(check_pin_edges(design, args.level, spec_edges(args.spec)))
        lines.append(check_layers(design, args.level))
    except (ParseError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"targets: cannot check {args.def_file}: {error}")
        print("0 passed, 1 failed")
        return 1

    failed = 0
    for name, figure, faults in lines:
        failed += bool(faults)
        print(f"{name:<16} {figure:<62} {'FAIL' if faults else 'PASS'}")
        for fault in faults:
            print(f"  {fault}")
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
