#!/usr/bin/env python3
# ============================================================================
# cell_accounting.py  Cells and cell area by kind and by stage
# ============================================================================

import os
import re
import sys
from collections import defaultdict

STAGES = [
    ("2_1_floorplan", "floorplan"),
    ("2_2_pdn", "power grid"),
    ("2_3_scan", "scan"),
    ("3_1_gplace", "global placement"),
    ("3_2_place", "placement repair"),
    ("4_1_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_2_drt", "detailed route"),
]

# Stages of the C0 top after its detailed route, counted where present
LATE_STAGES = [
    ("5_3_tracks", "port tracks"),
    ("5_4_repair", "routed repair"),
]

# Stages of the B0 ECO on a level, counted where present in its own folder
ECO_STAGES = [
    ("8_0_tracks", "B0 port tracks"),
    ("8_3_final", "B0 ECO"),
]

# Kinds, by the instance names that each step gives its cells
KINDS = [
    ("well taps", r"^(TAP_|PHY_EDGE)"),
    ("scan outputs", r"^scan_out_buffer"),
    ("port buffers", r"^(input|output)\d+$"),
    ("slew buffers", r"^load_slew\d+$"),
    ("long-wire buffers", r"^(max_length|wire)\d+$"),
    ("load buffers", r"^(max_cap|fanout|split)\d+$"),
    ("timing buffers", r"^(rebuffer|remap|gate_clone|clone)\d+"),
    ("clock tree", r"^(clkbuf|clkload|cts|memory_clock|register_clock|block_clock|slice_clock)"),
    ("hold buffers", r"^hold\d+$"),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"{path}: no COMPONENTS section")
    # DEF escapes brackets, and Verilog marks an escaped name with a backslash
    return {name.replace("\\", ""): master
            for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}


def netlist_cells(path, sizes):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(path) as handle:
        for master, name in pattern.findall(handle.read()):
            if master in sizes:
                cells[name.replace("\\", "")] = master
    return cells


def kind_of(name, master, stage):
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("FILLER"):
        return "fill"
    # The floorplan reads the netlist, and a few escaped flop names only match
    # once it is in the database.
    if stage in ("synthesis", "2_1_floorplan"):
        return "synthesized logic"
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    return "other repair"


USAGE = """\
Counts a level's cells by the stage that added them and by their kind.

usage: cell_accounting.py LEVEL_DIR LEF... [--eco ECO_DIR]

LEVEL_DIR holds the synthesized netlist and each stage's DEF. ECO_DIR, if
given, holds the DEFs of the B0 ECO on that level, whose stages then follow
the level's own. The kind of a cell added by layout comes from the name that
the stage gave it. The table is printed as reStructuredText.
"""


def main():
    args = sys.argv[1:]
    eco_dir = None
    if "--eco" in args:
        at = args.index("--eco")
        if at + 1 >= len(args):
            sys.exit(USAGE)
        eco_dir = args[at + 1]
        del args[at:at + 2]
    if len(args) < 2:
        sys.exit(USAGE)
    level_dir = args[0]
    sizes = lef_sizes(args[1:])
    std = lambda master: not master.startswith(("fake", "tfu_"))

    stages = STAGES + [stage for stage in LATE_STAGES if os.path.exists(f"{level_dir}/{stage[0]}.def")]
    paths = {stage: f"{level_dir}/{stage}.def" for stage, _ in stages}
    if eco_dir is not None:
        eco = [stage for stage in ECO_STAGES if os.path.exists(f"{eco_dir}/{stage[0]}.def")]
        if not eco:
            sys.exit(f"{eco_dir}: no DEF of an ECO stage")
        stages += eco
        paths.update({stage: f"{eco_dir}/{stage}.def" for stage, _ in eco})

    synthesized = netlist_cells(f"{level_dir}/1_synth.v", sizes)
    born = {name: "synthesis" for name in synthesized}
    born_master = dict(synthesized)
    removed = defaultdict(int)
    resized = defaultdict(int)
    resized_area = defaultdict(float)
    previous = synthesized
    final = None
    for stage, _ in stages:
        cells = def_components(paths[stage])
        for name in cells:
            born.setdefault(name, stage)
            born_master.setdefault(name, cells[name])
        for name in set(previous) & set(cells):
            if previous[name] != cells[name] and std(cells[name]):
                resized[stage] += 1
                resized_area[stage] += sizes[cells[name]] - sizes[previous[name]]
        for name in set(previous) - set(cells):
            if std(previous[name]):
                removed[stage] += 1
        previous = final = cells

    # Count and area of the final cells, by kind and by the stage that added them
    count = defaultdict(lambda: defaultdict(int))
    area = defaultdict(lambda: defaultdict(float))
    for name, master in final.items():
        if not std(master):
            continue
        kind = kind_of(name, master, born[name])
        count[kind][born[name]] += 1
        area[kind][born[name]] += sizes[born_master[name]]

    synth_area = sum(sizes[m] for m in synthesized.values() if std(m))
    kept_area = sum(sizes[final[n]] for n in synthesized if n in final and std(final[n]))
    kept_synth_area = sum(sizes[synthesized[n]] for n in synthesized if n in final and std(synthesized[n]))

    columns = ["synthesis"] + [stage for stage, _ in stages]
    order = ["synthesized logic", "tie cells"] + [k for k, _ in KINDS] + ["other repair"]
    name = level_dir.rstrip('/').split('/')[-1] + (" with the B0 ECO" if eco_dir else "")
    print(f"Standard cells of {name} in the routed database, "
          "by kind and by the stage that added them (cells / um2).")
    print()
    widths = [20] + [14] * (len(columns) + 1)
    rule = " ".join("=" * w for w in widths)
    print(rule)
    heads = ["kind"] + [c.split("_", 2)[-1] if c != "synthesis" else c for c in columns] + ["total"]
    print(" ".join(h.ljust(w) for h, w in zip(heads, widths)))
    print(rule)
    total_count = defaultdict(int)
    total_area = defaultdict(float)
    for kind in order:
        if kind not in count:
            continue
        row = [kind]
        for column in columns:
            cells = count[kind].get(column, 0)
            total_count[column] += cells
            total_area[column] += area[kind].get(column, 0.0)
            row.append(f"{cells} / {area[kind].get(column, 0.0):.0f}" if cells else "")
        row.append(f"{sum(count[kind].values())} / {sum(area[kind].values()):.0f}")
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)))
    row = ["resized (area)"] + [f"{resized[c]} / {resized_area[c]:+.0f}" if resized[c] else "" for c in columns]
    row.append(f"{sum(resized.values())} / {sum(resized_area.values()):+.0f}")
    print(" ".join(c.ljust(w) for c, w in zip(row, widths)))
    for column in columns:
        total_area[column] += resized_area[column]
    row = ["all"] + [f"{total_count[c]} / {total_area[c]:.0f}" for c in columns]
    row.append(f"{sum(total_count.values())} / {sum(total_area.values()):.0f}")
    print(" ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)
    print()
    placed = sum(total_count.values()) - sum(count["well taps"].values())
    print(f"Synthesized: {sum(1 for m in synthesized.values() if std(m))} cells, {synth_area:.1f} um2.")
    print(f"Placed without taps and fill: {placed} cells.")
    print(f"Synthesized cells kept: {sum(1 for n in synthesized if n in final)}; sizing grew their area "
          f"from {kept_synth_area:.1f} to {kept_area:.1f} um2.")
    print("Cells removed by stage: " + ", ".join(f"{s.split('_', 2)[-1]} {removed[s]}" for s, _ in stages if removed[s]) + ".")


if __name__ == "__main__":
    main()
