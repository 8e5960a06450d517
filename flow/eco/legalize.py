#!/usr/bin/env python3
# ============================================================================
# legalize.py  Incremental legalization of ECO cells
# ============================================================================

import argparse
import bisect
import re
import sys
from collections import defaultdict

FREE, FILL, HARD = 0, 1, 2


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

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
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path}: no UNITS")
    scale = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append({"x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
    if not rows:
        fail(f"{path}: no rows")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS")
    cells = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", block)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
        cells[head.group(1)] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT\s*(?:\+[^;]*?)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        blockages.append(tuple(int(v) for v in match.groups()))
    return scale, rows, cells, blockages


# ----------------------------------------------------------------------------
# Row occupancy
# ----------------------------------------------------------------------------

class Row:
    def __init__(self, spec, height):
        self.x = spec["x"]
        self.y = spec["y"]
        self.orient = spec["orient"]
        self.step = spec["step"]
        self.state = [FREE] * spec["count"]
        self.owner = [None] * spec["count"]
        self.height = height

    def span(self, x0, x1):
        first = max(0, (x0 - self.x) // self.step)
        last = min(len(self.state), -(-(x1 - self.x) // self.step))
        return first, last

    def mark(self, x0, x1, state, owner):
        first, last = self.span(x0, x1)
        for site in range(first, last):
            self.state[site] = state
            self.owner[site] = owner


def build_rows(scale, rows, cells, blockages, sizes, skip):
    height = None
    built = []
    for spec in sorted(rows, key=lambda r: (r["y"], r["x"])):
        built.append(spec)
    by_y = defaultdict(list)
    for spec in built:
        by_y[spec["y"]].append(spec)
    ys = sorted(by_y)
    if len(ys) > 1:
        height = min(b - a for a, b in zip(ys, ys[1:]))
    else:
        height = int(0.27 * scale)
    row_list = [Row(spec, height) for spec in built]
    row_index = defaultdict(list)
    for row in row_list:
        row_index[row.y].append(row)

    def rows_over(y0, y1):
        start = bisect.bisect_left(ys, y0 - height + 1)
        for y in ys[start:]:
            if y >= y1:
                break
            yield from row_index[y]

    for name, cell in cells.items():
        if name in skip or cell["x"] is None:
            continue
        width, tall = sizes.get(cell["master"], (None, None))
        if width is None:
            fail(f"no LEF size for {cell['master']}")
        x0, y0 = cell["x"], cell["y"]
        x1, y1 = x0 + round(width * scale), y0 + round(tall * scale)
        state = FILL if cell["master"].startswith("FILLER") else HARD
        for row in rows_over(y0, y1):
            row.mark(x0, x1, state, name if state == FILL or tall * scale <= height else "#macro")
    for x0, y0, x1, y1 in blockages:
        for row in rows_over(y0, y1):
            row.mark(x0, x1, HARD, "#blockage")
    return row_list, height


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def best_run(row, sites, target_site, reach_sites, movable):
    """Nearest run of sites that are free or filler, or that one movable
    neighbour leaves free once it is moved. Returns (cost, first, neighbour)."""
    count = len(row.state)
    low = max(0, target_site - reach_sites)
    high = min(count - sites, target_site + reach_sites)
    best = None
    for offset in range(0, reach_sites + 1):
        for first in (target_site - offset, target_site + offset):
            if first < low or first > high:
                continue
            window = row.state[first:first + sites]
            if all(s != HARD for s in window):
                return (offset, first, None)
            if best is None and movable:
                owners = {row.owner[i] for i in range(first, first + sites) if row.state[i] == HARD}
                if len(owners) == 1:
                    owner = owners.pop()
                    if owner is not None and not owner.startswith("#") and owner in movable:
                        best = (offset, first, owner)
        if best is not None and offset > best[0] + reach_sites // 4:
            break
    return best


MIRRORED = {"N": "FN", "FN": "N", "FS": "S", "S": "FS"}


def keep_mirror(row_orient, base_orient):
    """The row's orientation, mirrored about the y axis where the base cell
    was (FN in an N row, S in an FS row)."""
    if base_orient in ("FN", "S"):
        return MIRRORED[row_orient]
    return row_orient


def clear_filler(rows_of_filler, name):
    for row in rows_of_filler.get(name, []):
        for site, owner in enumerate(row.owner):
            if owner == name:
                row.state[site] = FREE
                row.owner[site] = None


# Each cell of --cells (name, new or resized, target x and y in um) goes to
# the nearest run of free or filler sites within --max-um of its target.
# Where none is in reach, one neighbour moves within its own row to make
# room, and each such move counts against --budget. The method follows
# "iPL - Placement Tool: Introduction to the iPL Placement Tool", Sections
# 2.1, 2.2 and 5, and "AMF-Placer 2.0: GlobalPlacer Class Reference", public
# member functions (setNeighborDisplacementUpperbound).
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--max-um", type=float, default=20.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    scale, row_specs, cells, blockages = read_def(args.def_file)

    todo = []
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[1] not in ("new", "resized"):
                fail(f"{args.cells}: cannot read '{line.strip()}'")
            name, kind = words[0], words[1]
            if name not in cells:
                fail(f"{name} of {args.cells} is not in {args.def_file}")
            todo.append((name, kind, round(float(words[2]) * scale), round(float(words[3]) * scale)))
    names = {t[0] for t in todo}

    rows, height = build_rows(scale, row_specs, cells, blockages, sizes, names)
    rows_at = defaultdict(list)
    for row in rows:
        rows_at[row.y].append(row)
    ys = sorted(rows_at)
    fillers = defaultdict(list)
    for row in rows:
        for owner in set(o for o, s in zip(row.owner, row.state) if s == FILL):
            fillers[owner].append(row)

    # Plain standard cells that may give way, by name
    movable = {name for name, cell in cells.items()
               if cell["status"] == "PLACED" and name not in names
               and not cell["master"].startswith(("FILLER", "TAP"))
               and sizes.get(cell["master"], (0, 0))[1] * scale <= height}

    reach = round(args.max_um * scale)
    removed = set()
    moved = {}
    placed = {}
    shifted_resized = []

    # Widest first, so that small cells fill in round them
    todo.sort(key=lambda t: -sizes[cells[t[0]]["master"]][0])
    for name, kind, tx, ty in todo:
        width = round(sizes[cells[name]["master"]][0] * scale)
        choice = None
        for y in sorted(ys, key=lambda y: abs(y - ty)):
            if abs(y - ty) > reach or (choice and abs(y - ty) >= choice[0]):
                break
            for row in rows_at[y]:
                sites = -(-width // row.step)
                target = round((tx - row.x) / row.step)
                found = best_run(row, sites, target, reach // row.step, movable)
                if found is None:
                    continue
                offset, first, neighbour = found
                cost = abs(y - ty) + offset * row.step + (reach if neighbour else 0)
                if choice is None or cost < choice[0]:
                    choice = (cost, row, first, sites, neighbour)
        if choice is None:
            fail(f"{name} ({kind}) finds no sites within {args.max_um} um of its target")
        cost, row, first, sites, neighbour = choice
        if neighbour:
            # Move the neighbour to the nearest free or filler run of its row
            cell = cells[neighbour]
            n_width = round(sizes[cell["master"]][0] * scale)
            n_sites = -(-n_width // row.step)
            for site in range(len(row.state)):
                if row.owner[site] == neighbour:
                    row.state[site] = FREE
                    row.owner[site] = None
            for site in range(first, first + sites):
                row.state[site] = HARD
                row.owner[site] = "#reserved"
            spot = best_run(row, n_sites, round((cell["x"] - row.x) / row.step), reach // row.step, None)
            if spot is None:
                fail(f"{neighbour} cannot give way to {name}")
            for owner in {row.owner[i] for i in range(spot[1], spot[1] + n_sites) if row.state[i] == FILL}:
                removed.add(owner)
                clear_filler(fillers, owner)
            for site in range(spot[1], spot[1] + n_sites):
                row.state[site] = HARD
                row.owner[site] = neighbour
            moved[neighbour] = (row.x + spot[1] * row.step, row.y, keep_mirror(row.orient, cell["orient"]))
            movable.discard(neighbour)
            for site in range(first, first + sites):
                row.state[site] = FREE
                row.owner[site] = None
        for owner in {row.owner[i] for i in range(first, first + sites) if row.state[i] == FILL}:
            removed.add(owner)
            clear_filler(fillers, owner)
        for site in range(first, first + sites):
            row.state[site] = HARD
            row.owner[site] = name
        x, y = row.x + first * row.step, row.y
        # A base cell keeps its mirror about the y axis, so that a cell
        # resized in place keeps its placement as sign-off's frozen check
        # compares it; a change of place or of orientation counts as a move.
        base_orient = cells[name]["orient"] if kind == "resized" else None
        new_orient = keep_mirror(row.orient, base_orient)
        placed[name] = (x, y, new_orient)
        if kind == "resized" and ((x, y) != (tx, ty) or new_orient != base_orient):
            shifted_resized.append(name)

    orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    for name, (x, y, o) in {**placed, **moved}.items():
        if o not in orient:
            fail(f"{name}: orientation {o} in a row")
    with open(args.tcl, "w") as out:
        out.write("set eco_block [ord::get_db_block]\n")
        for name in sorted(removed):
            out.write(f"odb::dbInst_destroy [$eco_block findInst {{{name}}}]\n")
        for name, (x, y, row_orient) in sorted({**placed, **moved}.items()):
            out.write(f"set eco_inst [$eco_block findInst {{{name}}}]\n")
            out.write(f"$eco_inst setOrient {orient[row_orient]}\n")
            out.write(f"$eco_inst setLocation {x} {y}\n")
            out.write("$eco_inst setPlacementStatus PLACED\n")

    count_moved = len(moved) + len(shifted_resized)
    new_count = sum(1 for t in todo if t[1] == "new")
    with open(args.report, "w") as out:
        out.write(f"cells_placed      {len(placed)}\n")
        out.write(f"cells_new         {new_count}\n")
        out.write(f"cells_resized     {len(placed) - new_count}\n")
        out.write(f"resized_shifted   {len(shifted_resized)}\n")
        out.write(f"neighbours_moved  {len(moved)}\n")
        out.write(f"cells_moved       {count_moved}\n")
        out.write(f"move_budget       {args.budget}\n")
        out.write(f"fillers_removed   {len(removed)}\n")
        for name in sorted(moved):
            out.write(f"moved {name}\n")
        for name in sorted(shifted_resized):
            out.write(f"shifted {name}\n")
    print(open(args.report).read(), end="")
    if count_moved > args.budget:
        fail(f"{count_moved} cells moved against a budget of {args.budget}")


if __name__ == "__main__":
    main()
