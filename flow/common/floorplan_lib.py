# ============================================================================
# floorplan_lib.py  Shared reading, snapping and Tcl writing for floorplans
# ============================================================================

import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
GRID = 0.001


def read_design(path):
    design = {"macros": [], "ports": [], "cell_area": 0.0, "cell_count": 0}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                design["macros"].append({
                    "name": fields[1],
                    "master": fields[2],
                    "width": float(fields[3]),
                    "height": float(fields[4]),
                })
            elif fields[0] == "cell_area":
                design["cell_area"] = float(fields[1])
            elif fields[0] == "cell_count":
                design["cell_count"] = int(fields[1])
            elif fields[0] == "port":
                design["ports"].append({"name": fields[1], "direction": fields[2]})
    return design


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def fmt(value):
    return f"{value:.3f}"


def macros_of(design, pattern):
    found = [m for m in design["macros"] if re.fullmatch(pattern, m["master"])]
    return sorted(found, key=lambda m: natural_key(m["name"]))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_key(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port["name"])
    if match:
        return (match.group(1), -int(match.group(2)))
    return (port["name"], 0)


def outline_tcl(width, height):
    box = f"0 0 {fmt(width)} {fmt(height)}"
    return f"initialize_floorplan -site asap7sc7p5t -die_area {{{box}}} -core_area {{{box}}}\n"


def macro_tcl(macro, x, y, orientation):
    return (f"place_macro -macro_name {{{macro['name']}}} "
            f"-location {{{fmt(x)} {fmt(y)}}} -orientation {orientation} -exact\n")


def pin_tcl(name, layer, x, y, width, height):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} "
            f"-location {{{fmt(x)} {fmt(y)}}} -pin_size {{{fmt(width)} {fmt(height)}}}\n")


def fix_macros_tcl():
    return ("foreach inst [[ord::get_db_block] getInsts] {\n"
            "  if {[[$inst getMaster] isBlock]} {\n"
            "    $inst setPlacementStatus FIRM\n"
            "  }\n"
            "}\n")


def track_positions(low, high, offset, pitch):
    first = math.ceil((low - offset) / pitch - 1e-9)
    last = math.floor((high - offset) / pitch + 1e-9)
    return [offset + k * pitch for k in range(first, last + 1)]


def spread_groups(groups, low, high, offset, pitch, tracks_per_pin):
    """Place pin groups along one edge, in order, with equal gaps between
    groups. Returns a list of (name, coordinate)."""
    tracks = track_positions(low, high, offset, pitch)
    needed = sum(len(g) for g in groups) * tracks_per_pin
    if needed > len(tracks):
        raise SystemExit(f"edge holds {len(tracks)} tracks, pins need {needed}")
    spare = len(tracks) - needed
    gap = spare // (len(groups) + 1)
    placed = []
    index = gap
    for group in groups:
        for name in group:
            placed.append((name, tracks[index]))
            index += tracks_per_pin
        index += gap
    return placed


def place_group(names, low, high, offset, pitch, tracks_per_pin, spread=False):
    """Place one pin group in the middle of a window along an edge. With
    spread, the pins take as many tracks each as the window allows."""
    tracks = track_positions(low, high, offset, pitch)
    needed = len(names) * tracks_per_pin
    if needed > len(tracks):
        raise SystemExit(f"window {low:.1f} to {high:.1f} holds {len(tracks)} tracks, "
                         f"{len(names)} pins need {needed}")
    if spread:
        tracks_per_pin = len(tracks) // len(names)
        needed = len(names) * tracks_per_pin
    start = (len(tracks) - needed) // 2
    return [(name, tracks[start + i * tracks_per_pin]) for i, name in enumerate(names)]


def group_ports(ports, pattern):
    members = [p for p in ports if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", p["name"]))]
    return [p["name"] for p in sorted(members, key=bus_key)]
