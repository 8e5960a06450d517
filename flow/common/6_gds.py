#!/usr/bin/env python3
# ============================================================================
# 6_gds.py  Stream the final DEF and merge the cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db


def main(def_file, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    lefs = ([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
            + os.environ["MACRO_LEFS"].split())
    layouts = os.environ["GDS_FILES"].split()
    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # Stop on a missing LEF. The DEF reader only warns and then places a
    # flipped block one block width off.
    absent = [path for path in lefs + layouts if not os.path.isfile(path)]
    if absent:
        raise SystemExit(f"missing LEF or GDS: {' '.join(absent)}")

    # Layer map and DEF options of the platform. Its LEF paths are relative,
    # and a relative path is read from the DEF's folder, where the vias would
    # be lost with a warning alone, so every LEF is named in full here.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts fill the empty cells that the DEF left. A block's own GDS
    # also holds standard cells, which are read once only.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in layouts:
        layout.read(path, merge)

    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell())
    missing = [name for name in empty if not allowed.fullmatch(name)]
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells, such as {missing[:5]}")
    for name in empty:
        print(f"no layout, kept as an empty cell: {name}")

    # The libraries bring every cell they hold. Those that the design does not
    # place are dropped, so that the GDS has one top cell.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [top.name]:
        raise SystemExit(f"several top cells after the merge: {top_cells[:5]}")

    # Time stamps are written as zero. With the current time in the library
    # and cell headers, every stream of one DEF differed from the GDS that
    # sign-off had judged.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"wrote {gds_file}: top cell {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
