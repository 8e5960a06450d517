#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Sampled DRC windows and markers of sign-off draws
# ============================================================================

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as kdb


# The die is cut into windows of 10 um or a little less. A clip holds its
# window and a margin, so its window is the grid cell that its layers'
# bounding boxes are centred in.
def window_of(path, width, height, columns, rows):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    column_votes = collections.Counter()
    row_votes = collections.Counter()
    column_width = width / columns
    row_height = height / rows
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # A layer votes on each axis where the clip cuts it, by its extent
        if box.width() <= 1.2 * column_width:
            column_votes[int(box.center().x / column_width)] += box.width()
        if box.height() <= 1.2 * row_height:
            row_votes[int(box.center().y / row_height)] += box.height()
    if not column_votes or not row_votes:
        sys.exit(f"{path}: no layer places the window")
    return column_votes.most_common(1)[0][0], row_votes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"{args.def_file}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    args.columns = math.ceil(width / 10.0 - 1e-9)
    args.rows = math.ceil(height / 10.0 - 1e-9)

    seen = set()
    for draw in args.draws:
        clips = sorted(glob.glob(os.path.join(draw, "window*.gds")))
        if not clips:
            sys.exit(f"{draw}: no window clips")
        windows = {window_of(path, width, height, args.columns, args.rows) for path in clips}
        if len(windows) != len(clips):
            sys.exit(f"{draw}: {len(clips)} clips placed on {len(windows)} windows")
        markers = collections.Counter()
        with open(os.path.join(draw, "violations.txt")) as handle:
            for line in handle:
                words = line.split()
                if words:
                    markers[words[0]] += 1
        new = len(windows - seen)
        seen |= windows
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items()))
        print(f"{draw}: {len(clips)} windows, {new} not in an earlier draw; markers: {rules or 'none'}")
    print(f"distinct windows in all: {len(seen)} of {args.columns * args.rows}")


if __name__ == "__main__":
    main()
