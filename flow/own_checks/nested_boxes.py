#!/usr/bin/env python3
# ============================================================================
# nested_boxes.py  Top DRC markers at the pins of memories inside the slices
# ============================================================================
#
# The sign-off DRC draws a black-box memory as its LEF pins only where the
# memory is placed in the top itself. The slices' memories have no layout of
# their own and sit one level down, so at the top the slice's power and signal
# vias that land on their pin bars stand alone in the GDS, and the deck flags
# their landings (M4.W.3, M4.S.2). The slice's own sign-off draws those pins
# and passes.
#
# This check stands in for the top's judgement of those rules. For every rule
# that the top's sign-off failed, it places each slice memory's LEF pins in
# top coordinates (memory placement in the slice, then slice placement in the
# top) and counts the markers that lie inside the bounding box of one
# memory's pins on the rule's layer, as the sign-off does for a top-level
# black box. A failed rule with any marker outside every such box fails the
# check, and so does a failed rule on a layer that the memories have no pins
# on, a missing file or a line that does not parse.

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_macros(paths):
    """Macro name -> (width, height, {layer: [(x0, y0, x1, y1)]}) in um."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        x0, y0, x1, y1 = map(float, words[1:5])
                        pins.setdefault(layer, []).append((x0, y0, x1, y1))
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def read_def(path):
    """(units, die box, [(instance, master, x, y, orientation)]) in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    placed = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name, master, int(x) / scale, int(y) / scale, orient))
    box = tuple(int(value) / scale for value in die.groups())
    return scale, box, placed


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def place_point(px, py, width, height, x, y, orient):
    """A point of a cell of width x height placed at (x, y) in DEF terms."""
    table = {
        "N":  (px, py),
        "S":  (width - px, height - py),
        "FN": (width - px, py),
        "FS": (px, height - py),
        "W":  (height - py, px),
        "E":  (py, width - px),
        "FW": (py, px),
        "FE": (height - py, width - px),
    }
    if orient not in table:
        fail(f"orientation {orient} is not known")
    qx, qy = table[orient]
    return x + qx, y + qy


def place_rect(rect, width, height, x, y, orient):
    x0, y0 = place_point(rect[0], rect[1], width, height, x, y, orient)
    x1, y1 = place_point(rect[2], rect[3], width, height, x, y, orient)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def pin_boxes(top_def, block_defs, macros):
    """Bounding box of each nested memory's pins on each layer, in top um:
    {layer: [(box, label)]}."""
    _, _, top_placed = read_def(top_def)
    boxes = {}
    for block, block_def in block_defs.items():
        _, die, block_placed = read_def(block_def)
        block_w, block_h = die[2] - die[0], die[3] - die[1]
        memories = [entry for entry in block_placed if entry[1] in macros]
        if not memories:
            fail(f"{block_def}: no memory of the given LEFs is placed")
        instances = [entry for entry in top_placed if entry[1] == block]
        if not instances:
            fail(f"{top_def}: no instance of {block}")
        for top_name, _, tx, ty, torient in instances:
            for name, master, mx, my, morient in memories:
                width, height, pins = macros[master]
                for layer, rects in pins.items():
                    placed = [place_rect(place_rect(rect, width, height, mx, my, morient),
                                         block_w, block_h, tx, ty, torient) for rect in rects]
                    box = (min(r[0] for r in placed) - 0.001, min(r[1] for r in placed) - 0.001,
                           max(r[2] for r in placed) + 0.001, max(r[3] for r in placed) + 0.001)
                    boxes.setdefault(layer, []).append((box, f"{top_name}/{name}"))
    return boxes


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def failed_rules(report):
    data = json.loads(Path(report).read_text())
    items = data.get("checks", {}).get("drc", {}).get("items")
    if items is None:
        fail(f"{report}: no drc items")
    return sorted(item["name"][5:] for item in items
                  if item["name"].startswith("rule/") and item["status"] == "fail")


def read_markers(path):
    markers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            fail(f"{path}:{number}: cannot parse '{line}'")
        markers.append((words[0], tuple(map(float, words[1:]))))
    return markers


def inside(marker, box):
    return box[0] <= marker[0] and box[1] <= marker[1] and marker[2] <= box[2] and marker[3] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--violations", required=True, help="the top's drc/violations.txt")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", action="append", required=True, help="MASTER=DEF of a hardened block")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the blocks' memories")
    args = parser.parse_args()

    for path in [args.report, args.violations, args.top_def, *args.lef]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    block_defs = dict(entry.split("=", 1) for entry in args.block)
    for path in block_defs.values():
        if not Path(path).is_file():
            fail(f"{path} is missing")

    macros = read_lef_macros(args.lef)
    boxes = pin_boxes(args.top_def, block_defs, macros)
    rules = failed_rules(args.report)
    markers = read_markers(args.violations)
    print(f"nested memory pin boxes: {sum(len(v) for v in boxes.values())} on {', '.join(sorted(boxes))}")
    print(f"rules the top's sign-off failed: {', '.join(rules) or 'none'}")

    bad = 0
    for rule in rules:
        layer = rule.split(".")[0]
        mine = [box for name, box in markers if name == rule]
        if not mine:
            fail(f"{rule}: the report fails it but violations.txt has no marker")
        held = [m for m in mine if any(inside(m, box) for box, _ in boxes.get(layer, []))]
        loose = [m for m in mine if m not in held]
        verdict = "pass" if not loose else "FAIL"
        print(f"{verdict} {rule}: {len(held)} of {len(mine)} markers inside a nested memory's {layer} pins")
        for marker in loose[:5]:
            print(f"  outside: {marker[0]:.3f} {marker[1]:.3f} {marker[2]:.3f} {marker[3]:.3f}")
        bad += bool(loose)
    if bad:
        print(f"FAIL {bad} rule(s) with markers away from nested memory pins")
        sys.exit(1)
    print("PASS every marker of the failed rules lies at a nested memory's pins")


if __name__ == "__main__":
    main()
