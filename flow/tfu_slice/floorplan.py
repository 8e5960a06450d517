#!/usr/bin/env python3
# ============================================================================
# floorplan.py  Slice outline, bank placement and east-edge pins
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import floorplan_lib as fp

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

UTILIZATION      = 0.52
HEIGHT           = 129.6     # 60 x 2.16, a common step of rows and M4 tracks
FIRST_CELL_AREA  = 3655.4    # um2 of the 22,260 cells of the first synthesis at two channels
PIN_STRIP        = 15.0      # macro-free strip along the east edge
PAIR_CHANNEL     = 9.936     # logic between the pin edges of a facing pair
PAIR_GAP         = 1.08      # between the backs of two pairs
COLUMN_GAP       = 2.16      # between the banks and the tag and queue column
PIN_LAYER        = "M4"
PIN_DEPTH        = 0.240
PIN_WIDTH        = 0.024
M4_OFFSET        = 0.012
M4_PITCH         = 0.048

# North to south. The clock and scan pins stand between the hit and fill
# groups, near the middle of the edge, to keep the tree root central.
PIN_GROUPS = [
    r"tex_.*",
    r"dist_.*",
    r"core_clk|core_rst_n|scan_.*",
    r"fill_.*",
    r"miss_.*",
]


def main(design_path, results):
    design = fp.read_design(design_path)

    banks  = fp.macros_of(design, r"fakeram7_256x32")
    queues = fp.macros_of(design, r"fakeregfile_64x64")
    tags   = fp.macros_of(design, r"fakeregfile_32x46")
    if len(banks) != 8 or len(queues) != 2 or len(tags) != 2:
        raise SystemExit("slice needs 8 banks, 2 queue and 2 tag register files")

    # Outline
    cell_area  = FIRST_CELL_AREA or design["cell_area"]
    macro_area = sum(m["width"] * m["height"] for m in design["macros"])
    core_area  = (cell_area + macro_area) / UTILIZATION
    width      = fp.snap_up(core_area / HEIGHT, fp.SITE_WIDTH)

    bank_width  = banks[0]["width"]
    bank_height = banks[0]["height"]
    pair_width  = 2 * bank_width + PAIR_CHANNEL
    banks_right = 2 * pair_width + PAIR_GAP
    column_x    = fp.snap_up(banks_right + COLUMN_GAP, fp.SITE_WIDTH)
    column_w    = max(m["width"] for m in queues + tags)
    width       = max(width, fp.snap_up(column_x + column_w + 10.0 + PIN_STRIP, fp.SITE_WIDTH))

    with open(os.path.join(results, "2_1_outline.tcl"), "w") as out:
        out.write(fp.outline_tcl(width, HEIGHT))
        print(f"slice outline {width:.3f} x {HEIGHT:.3f} um, cells {cell_area:.0f} um2, "
              f"macros {macro_area:.0f} um2, utilization {100 * (cell_area + macro_area) / (width * HEIGHT):.1f}%")

    # Banks in facing pairs, north row and south row. In each pair the MY bank
    # has its pins on its east edge and the R0 bank on its west edge, so both
    # pin edges face the channel between them.
    lines = []
    rows = [(HEIGHT - bank_height, banks[:4]), (0.0, banks[4:])]
    for y, row in rows:
        for pair in range(2):
            x_west = pair * (pair_width + PAIR_GAP)
            x_east = x_west + bank_width + PAIR_CHANNEL
            lines.append(fp.macro_tcl(row[2 * pair], fp.snap_down(x_west, fp.GRID), y, "MY"))
            lines.append(fp.macro_tcl(row[2 * pair + 1], fp.snap_down(x_east, fp.GRID), y, "R0"))

    # Queue and tag register files stack against the north and south edges,
    # pins east towards the lookup logic and the pin strip. Their M4 pins
    # only get router access when the macro origin is on the M4 pitch, so the
    # stacks are snapped to it. The south pair cannot abut on the pitch, and
    # a gap of 0.032 um between them broke M4 spacing, so the south tag file
    # stands one pitch further up.
    for queue, tag, north in ((queues[0], tags[0], True), (queues[1], tags[1], False)):
        if north:
            queue_y = fp.snap_down(HEIGHT - queue["height"], M4_PITCH)
            tag_y   = fp.snap_down(queue_y - tag["height"], M4_PITCH)
        else:
            queue_y = 0.0
            tag_y   = fp.snap_up(queue["height"] + M4_PITCH, M4_PITCH)
        lines.append(fp.macro_tcl(queue, column_x, queue_y, "MY"))
        lines.append(fp.macro_tcl(tag, column_x, tag_y, "MY"))

    with open(os.path.join(results, "2_1_macros.tcl"), "w") as out:
        out.writelines(lines)
        out.write(fp.fix_macros_tcl())

    # Pins on M4 along the east edge, two tracks a pin
    ports = [p for p in design["ports"]]
    groups = []
    for pattern in PIN_GROUPS:
        members = [p for p in ports if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", p["name"]))]
        groups.append([p["name"] for p in sorted(members, key=fp.bus_key)])
    grouped = {name for group in groups for name in group}
    missing = [p["name"] for p in ports if p["name"] not in grouped]
    if missing:
        raise SystemExit(f"ports in no pin group: {missing[:5]}")

    placed = fp.spread_groups([list(reversed(g)) for g in reversed(groups)],
                              0.0, HEIGHT, M4_OFFSET, M4_PITCH, 2)
    with open(os.path.join(results, "2_1_pins.tcl"), "w") as out:
        for name, y in placed:
            out.write(fp.pin_tcl(name, PIN_LAYER, width - PIN_DEPTH / 2, y, PIN_DEPTH, PIN_WIDTH))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
