#!/usr/bin/env python3
# ============================================================================
# floorplan.py  C0 top outline, memories, slot pins and grid
# ============================================================================

import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import floorplan_lib as fp

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The spine holds the memories (4,517 um2) and A0's cells after the clock
# tree less the crosstalk cures (4,795 um2) at 50% over the die height.
SPINE_WIDTH   = 70.632      # 1308 sites
ROW_CHANNEL   = 4.32
NORTH_MARGIN  = 16.0
MEMORY_GAP    = 4.0

# M8 straps over the slices, centres from each slice's lower edge. The VSS
# and VDD straps of A0's pair at the middle row (63.87 and 65.73) stay, and
# each net repeats every 5.58 um.
STRAP_PITCH   = 5.58
STRAP_FIRST   = 2.49        # VSS, then VDD 1.86 um above
STRAP_PAIR    = 1.86
STRAP_WIDTH   = 0.70

# At that pitch the lowest VDD stack stands 4.35 um and the highest VSS
# stack 4.35 um from the slice's ends, and an M5 strap end fed from one side
# drops j r L^2 / 2, 0.69 mV there. One more strap at each end, about 1.8 um
# beyond the last pair, keeps every end within A0's 2.49 um. The grid builder
# wants offset plus width inside the slice, so the upper one stands at 128.88.
STRAP_ENDS    = [("VDD", 0.63), ("VSS", 128.88)]

# A stack lands 0.624 um of M6 under its strap, and an M6 wire keeps the
# wide-metal spacing of 0.072 um from it, so a track within 0.400 um of a
# strap centre is blocked wherever a stack stands.
BAND_HALF     = 0.312 + 0.072 + 0.016

M6_OFFSET     = 0.016
M6_PITCH      = 0.064
M7_OFFSET     = 0.016
M7_PITCH      = 0.064
PIN_DEPTH     = 0.256
PIN_WIDTH     = 0.032
WINDOW_MARGIN = 2.0         # slot pins stay this far inside a slice's edges


def strap_centres(low, high):
    centres = []
    k = 0
    while True:
        vss = low + STRAP_FIRST + k * STRAP_PITCH
        if vss - STRAP_WIDTH / 2 > high:
            break
        for centre in (vss, vss + STRAP_PAIR):
            if centre - STRAP_WIDTH / 2 >= low and centre + STRAP_WIDTH / 2 <= high:
                centres.append(centre)
        k += 1
    for _, centre in STRAP_ENDS:
        centres.append(low + centre)
    return sorted(centres)


def slots(low, high):
    """Free M6 tracks over one slice, every other track of each free run, so
    that an empty track stands between neighbouring wires."""
    bands = strap_centres(low, high)
    tracks = fp.track_positions(low + WINDOW_MARGIN, high - WINDOW_MARGIN, M6_OFFSET, M6_PITCH)
    free = [y for y in tracks if all(abs(y - c) >= BAND_HALF - 1e-9 for c in bands)]
    chosen = []
    for y in free:
        if not chosen or y - chosen[-1] > M6_PITCH + 1e-9:
            chosen.append(y)
    return chosen


def spread(names, positions):
    """Spreads a bus over a slot list in pin order, evenly."""
    if len(names) > len(positions):
        raise SystemExit(f"{len(names)} pins for {len(positions)} slots")
    step = len(positions) / len(names)
    first = (len(positions) - step * (len(names) - 1) - 1) / 2
    return [(name, positions[int(round(first + i * step))]) for i, name in enumerate(names)]


def main(design_path, results):
    design = fp.read_design(design_path)

    slices = {}
    for macro in design["macros"]:
        match = re.fullmatch(r"u_slice(\d)", macro["name"])
        if match and macro["master"] == "tfu_slice":
            slices[int(match.group(1))] = macro
    descriptor = fp.macros_of(design, r"fakeram_256x128")
    staging = fp.macros_of(design, r"fakeram7_64x256")
    if sorted(slices) != [0, 1, 2, 3] or len(descriptor) != 1 or len(staging) != 2:
        raise SystemExit("top needs u_slice0 to u_slice3, one descriptor and two staging memories")

    # Outline
    slice_w = slices[0]["width"]
    slice_h = slices[0]["height"]
    width   = 2 * slice_w + SPINE_WIDTH
    height  = 2 * slice_h + ROW_CHANNEL
    spine_x = slice_w
    centre  = spine_x + SPINE_WIDTH / 2
    north_y = slice_h + ROW_CHANNEL
    east_x  = spine_x + SPINE_WIDTH

    with open(os.path.join(results, "2_1_outline.tcl"), "w") as out:
        out.write(fp.outline_tcl(width, height))
    print(f"top outline {width:.3f} x {height:.3f} um = {width * height:.1f} um2, "
          f"spine {SPINE_WIDTH} um")

    # Slices and memories as in A0
    lines = [
        fp.macro_tcl(slices[0], 0.0, north_y, "R0"),
        fp.macro_tcl(slices[1], east_x, north_y, "MY"),
        fp.macro_tcl(slices[2], 0.0, 0.0, "R0"),
        fp.macro_tcl(slices[3], east_x, 0.0, "MY"),
    ]

    memory = descriptor[0]
    memory_x = fp.snap_down(centre - memory["width"] / 2, fp.SITE_WIDTH)
    memory_y = fp.snap_down(height - NORTH_MARGIN - memory["height"], 0.048)
    lines.append(fp.macro_tcl(memory, memory_x, memory_y, "R0"))

    staging_top = memory_y - MEMORY_GAP
    for memory in staging:
        x = fp.snap_down(centre - memory["width"] / 2, fp.SITE_WIDTH)
        y = fp.snap_down(staging_top - memory["height"], 0.048)
        lines.append(fp.macro_tcl(memory, x, y, "MY"))
        staging_top = y - MEMORY_GAP

    for memory in descriptor + staging:
        gap = (SPINE_WIDTH - memory["width"]) / 2
        if gap < 12.0:
            raise SystemExit(f"{memory['name']} leaves only {gap:.2f} um beside it")

    # Channel rows cut back to the spine, as in A0
    channel_rows = (
        "set block [ord::get_db_block]\n"
        "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]\n"
        "foreach row [$block getRows] {\n"
        "  set box [$row getBBox]\n"
        f"  if {{[$box yMin] < round({fp.fmt(slice_h)} * $dbu) || [$box yMin] >= round({fp.fmt(north_y)} * $dbu)}} {{\n"
        "    continue\n"
        "  }\n"
        "  set site [$row getSite]\n"
        "  set name [$row getName]\n"
        "  set orient [$row getOrient]\n"
        "  set y [$box yMin]\n"
        "  odb::dbRow_destroy $row\n"
        f"  odb::dbRow_create $block $name $site [expr {{round({fp.fmt(spine_x)} * $dbu)}}] $y $orient HORIZONTAL \\\n"
        f"    {round(SPINE_WIDTH / fp.SITE_WIDTH)} [$site getWidth]\n"
        "}\n"
    )

    with open(os.path.join(results, "2_1_macros.tcl"), "w") as out:
        out.writelines(lines)
        out.write(fp.fix_macros_tcl())
        out.write(channel_rows)


    # Grid settings for pdn.tcl, from the same figures as the slots
    with open(os.path.join(results, "2_1_grid.tcl"), "w") as out:
        out.write(f"set slice_strap_pitch  {fp.fmt(STRAP_PITCH)}\n")
        out.write(f"set slice_strap_offset {fp.fmt(STRAP_FIRST)}\n")
        out.write(f"set slice_strap_space  {fp.fmt(STRAP_PAIR - STRAP_WIDTH)}\n")
        out.write(f"set slice_strap_width  {fp.fmt(STRAP_WIDTH)}\n")
        out.write("set slice_strap_ends   {" + " ".join(f"{{{net} {fp.fmt(centre)}}}" for net, centre in STRAP_ENDS) + "}\n")

    # Slot pins. Each west and east bus crosses one slice on M6, every wire
    # on a free track of its own with an empty track beside it.
    ports = design["ports"]
    slot_windows = {
        ("west", "north"): r"hit_.*",
        ("west", "south"): r"bvh_out_.*",
        ("east", "north"): r"l2_req_.*|l2_fill_.*",
        ("east", "south"): r"bvh_in_.*",
    }
    placed_names = set()
    report = []
    pins = []
    for (edge, row), pattern in slot_windows.items():
        low = north_y if row == "north" else 0.0
        positions = slots(low, low + slice_h)
        names = fp.group_ports(ports, pattern)
        report.append(f"{edge} {row}: {len(names)} pins on {len(positions)} slots")
        for name, y in spread(names, positions):
            placed_names.add(name)
            x = PIN_DEPTH / 2 if edge == "west" else width - PIN_DEPTH / 2
            pins.append(fp.pin_tcl(name, "M6", x, y, PIN_DEPTH, PIN_WIDTH))

    # North and south pins on M7 over the spine, as in A0
    for edge, pattern in (("north", r"ret_.*"),
                          ("south", r"cfg_.*|core_clk|reg_clk|core_rst_n|reg_rst_n|scan_.*")):
        names = fp.group_ports(ports, pattern)
        for name, along in fp.place_group(names, spine_x + 2.0, spine_x + SPINE_WIDTH - 2.0,
                                          M7_OFFSET, M7_PITCH, 2):
            placed_names.add(name)
            y = height - PIN_DEPTH / 2 if edge == "north" else PIN_DEPTH / 2
            pins.append(fp.pin_tcl(name, "M7", along, y, PIN_WIDTH, PIN_DEPTH))

    with open(os.path.join(results, "2_1_pins.tcl"), "w") as out:
        out.writelines(pins)
    for line in report:
        print(line)

    missing = [p["name"] for p in ports if p["name"] not in placed_names]
    if missing:
        raise SystemExit(f"ports in no pin group: {missing[:5]}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
