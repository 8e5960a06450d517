#!/usr/bin/env python3
# ============================================================================
# floorplan.py  Top outline, slices, spine memories and edge pins
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import floorplan_lib as fp

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The spine holds the top's cells and its three memories at about 50%. After
# the clock tree the cells take 5,600 um2 and the memories 4,516 um2, which
# at the die height of 263.5 um gives 77 um. 60 um overflowed global routing
# at the staging memories.
SPINE_WIDTH   = 80.028      # 1482 sites
ROW_CHANNEL   = 4.32        # 2.16 um steps keep the north slices on rows and M4 tracks
NORTH_MARGIN  = 16.0        # return logic above the descriptor memory
MEMORY_GAP    = 4.0         # between the stacked memories

EDGE_LAYER    = {"west": "M6", "east": "M6", "north": "M7", "south": "M7"}
TRACK         = {"M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PIN_DEPTH     = 0.256
PIN_WIDTH     = {"M6": 0.032, "M7": 0.032}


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

    with open(os.path.join(results, "2_1_outline.tcl"), "w") as out:
        out.write(fp.outline_tcl(width, height))
    print(f"top outline {width:.3f} x {height:.3f} um, spine {SPINE_WIDTH} um")

    # Slices: 0 north-west, 1 north-east, 2 south-west, 3 south-east. The east
    # column is mirrored so that every pin edge faces the spine.
    north_y = slice_h + ROW_CHANNEL
    east_x  = spine_x + SPINE_WIDTH
    lines = [
        fp.macro_tcl(slices[0], 0.0, north_y, "R0"),
        fp.macro_tcl(slices[1], east_x, north_y, "MY"),
        fp.macro_tcl(slices[2], 0.0, 0.0, "R0"),
        fp.macro_tcl(slices[3], east_x, 0.0, "MY"),
    ]

    # Spine memories on the centre line. The descriptor memory faces west to
    # the hit pins, the staging memories face east to the fill pins, and the
    # staging pair sits across the row channel so that the fill bus reaches
    # both rows alike.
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
        gap = min(abs(centre - memory["width"] / 2 - spine_x),
                  abs(spine_x + SPINE_WIDTH - centre - memory["width"] / 2))
        if gap < 12.0:
            raise SystemExit(f"{memory['name']} leaves only {gap:.2f} um beside it")

    # The row channel between the slices stays plain outside the spine. Rows
    # there took 4,700 repair buffers that then jammed the routes over the
    # channel, so those rows are cut back to the spine.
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

    # Pins by edge and interface. The pass-through enters and leaves in the
    # south half, the hit and L2 ports in the north half beside the memories.
    # Pins on the west and east edges are spread over their whole window,
    # since their wires cross a slice on M6 and drop into the spine at its
    # edge, where 600 L2 wires packed at two tracks a pin left the router
    # with spacing faults. At two tracks a pin the pass-through inputs also
    # came 10 ps over the slew limit across the slice, so both east groups
    # take half the edge each, which gives every pin three tracks.
    ports = design["ports"]
    half = height / 2
    windows = {
        "west": [(r"hit_.*", half + 10.0, height - 5.0),
                 (r"bvh_out_.*", 5.0, half - 5.0)],
        "east": [(r"l2_req_.*|l2_fill_.*", half + 5.0, height - 5.0),
                 (r"bvh_in_.*", 5.0, half - 5.0)],
        "north": [(r"ret_.*", spine_x + 2.0, spine_x + SPINE_WIDTH - 2.0)],
        "south": [(r"cfg_.*|core_clk|reg_clk|core_rst_n|reg_rst_n|scan_.*",
                   spine_x + 2.0, spine_x + SPINE_WIDTH - 2.0)],
    }

    placed_names = set()
    with open(os.path.join(results, "2_1_pins.tcl"), "w") as out:
        for edge, groups in windows.items():
            layer = EDGE_LAYER[edge]
            offset, pitch = TRACK[layer]
            for pattern, low, high in groups:
                names = fp.group_ports(ports, pattern)
                for name, along in fp.place_group(names, low, high, offset, pitch, 2,
                                                  spread=edge in ("west", "east")):
                    placed_names.add(name)
                    if edge == "west":
                        x, y, w, h = PIN_DEPTH / 2, along, PIN_DEPTH, PIN_WIDTH[layer]
                    elif edge == "east":
                        x, y, w, h = width - PIN_DEPTH / 2, along, PIN_DEPTH, PIN_WIDTH[layer]
                    elif edge == "north":
                        x, y, w, h = along, height - PIN_DEPTH / 2, PIN_WIDTH[layer], PIN_DEPTH
                    else:
                        x, y, w, h = along, PIN_DEPTH / 2, PIN_WIDTH[layer], PIN_DEPTH
                    out.write(fp.pin_tcl(name, layer, x, y, w, h))

    missing = [p["name"] for p in ports if p["name"] not in placed_names]
    if missing:
        raise SystemExit(f"ports in no pin group: {missing[:5]}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
