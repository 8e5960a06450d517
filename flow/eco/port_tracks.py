#!/usr/bin/env python3
# ============================================================================
# port_tracks.py  M6 tracks of the port buses that cross the slices
# ============================================================================

import argparse
import bisect
import re
import sys
from collections import defaultdict

BUSES = r"bvh_in_.*|bvh_out_.*|l2_req_.*|l2_fill_.*"

# ASAP7 M6 (technology LEF): 0.032 um wires, 0.032 um spacing, 0.072 um
# beside metal wider than 0.032 um, such as a landing.
WIRE = 32
SPACING_WIDE = 72


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def lef_size(path, macro):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name == macro and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    fail(f"{path}: no SIZE for {macro}")


def sections(text):
    """Yields (name, body) for the DEF sections that this script reads."""
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            fail(f"DEF has no {name} section")
        yield name, match.group(1)


def via_rects(body, layer):
    """Half sizes on one layer of the vias that the DEF defines, by name."""
    vias = {}
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        rect = re.search(rf"\+ RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            vias[name] = tuple(map(int, rect.groups()))
            continue
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) \S+ (\S+) +\+ CUTSPACING (\d+) (\d+) +"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: +\+ ROWCOL (\d+) (\d+))?", entry)
        if rule and layer in (rule.group(3), rule.group(4)):
            cw, ch, bottom, top, sx, sy, bx, by, tx, ty = rule.groups()[:10]
            rows = int(rule.group(11) or 1)
            cols = int(rule.group(12) or 1)
            ex, ey = (int(bx), int(by)) if bottom == layer else (int(tx), int(ty))
            width = cols * int(cw) + (cols - 1) * int(sx) + 2 * ex
            height = rows * int(ch) + (rows - 1) * int(sy) + 2 * ey
            vias[name] = (-width // 2, -height // 2, width // 2, height // 2)
    return vias


def via_m6_rects(body):
    return via_rects(body, "M6")


def supply_rects(body, vias, layer):
    """Rectangles of the supply nets on one layer: paths on it and the
    shapes there of the vias placed on any layer."""
    rects = []
    for line in body.splitlines():
        match = re.search(r"(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        on, width, x, y, name = match.groups()
        if name in vias:
            x0, y0, x1, y1 = vias[name]
            rects.append((int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1))
        elif name == "(" and on == layer:
            path = re.search(r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            ax, ay, bx, by = path.groups()
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            half = int(width) // 2
            xs = sorted((int(ax), int(bx)))
            ys = sorted((int(ay), int(by)))
            if xs[0] == xs[1]:
                rects.append((xs[0] - half, ys[0], xs[0] + half, ys[1]))
            else:
                rects.append((xs[0], ys[0] - half, xs[1], ys[0] + half))
    return rects


def landings(body, vias):
    """M6 rectangles of the supply nets: via landings and their fill."""
    return supply_rects(body, vias, "M6")


class Keepout:
    """Supply shapes on M6 and M7, to test a written segment against."""

    def __init__(self, m6, m7):
        self.rects = {"M6": sorted(m6), "M7": sorted(m7)}
        self.starts = {layer: [r[0] for r in rects] for layer, rects in self.rects.items()}
        self.widest = max((r[2] - r[0] for rects in self.rects.values() for r in rects), default=0)

    def _hits(self, layer, x0, y0, x1, y1):
        # Wide-metal spacing around the segment's wire.
        reach = SPACING_WIDE + WIRE // 2
        rects = self.rects[layer]
        first = bisect.bisect_left(self.starts[layer], x0 - reach - self.widest)
        for r in rects[first:]:
            if r[0] > x1 + reach:
                break
            if r[2] >= x0 - reach and r[1] <= y1 + reach and r[3] >= y0 - reach:
                return True
        return False

    def m6_clear(self, y, xa, xb):
        return not self._hits("M6", min(xa, xb), y, max(xa, xb), y)

    def m7_clear(self, x, ya, yb):
        return not self._hits("M7", x, min(ya, yb), x, max(ya, yb))


def read_nets(body):
    """Per net: its pins, M6 horizontal pieces (y, x0, x1) and other M6/M7 shapes."""
    nets = {}
    for entry in re.split(r"\n    - ", "\n" + body):
        entry = entry.strip()
        if not entry:
            continue
        head = entry.split(None, 1)
        name = head[0]
        pins = re.findall(r"\( PIN (\S+) \)", entry)
        pieces, upper = [], []
        for layer, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M[67]) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if layer == "M6" and y0 == y1:
                pieces.append((y0, min(x0, x1), max(x0, x1)))
            else:
                upper.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        use = re.search(r"\+ USE (\S+)", entry)
        nets[name] = {"pins": pins, "pieces": pieces, "upper": upper, "text": entry,
                      "use": use.group(1) if use else "SIGNAL"}
    return nets


def read_pins(body):
    pins = {}
    for entry in body.split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place and layer:
            pins[name.group(1)] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    return pins


def read_slices(body, width, height):
    boxes = {}
    for name, x, y in re.findall(r"- (\S+) tfu_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body):
        boxes[name] = (int(x), int(y), int(x) + width, int(y) + height)
    if not boxes:
        fail("no tfu_slice instance in the DEF")
    return boxes


def m6_tracks(text):
    match = re.search(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M6 ;", text, re.M)
    if not match:
        fail("DEF has no M6 tracks")
    return tuple(map(int, match.groups()))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


class Region:
    """One slice: its box, the landings over it and its free M6 tracks."""

    def __init__(self, name, box, rects, tracks, pin_side, pin_strip, spine_strip):
        self.name = name
        self.box = box
        x0, y0, x1, y1 = box
        self.landings = [r for r in rects if r[0] < x1 and r[2] > x0 and r[1] < y1 and r[3] > y0]
        if not self.landings:
            fail(f"{name}: no supply landings over the slice")
        # Every landing column blocks the tracks that it touches, over the
        # whole width. The blockages that keep a wire on its track stand
        # between strips at the slice's edges: the pin strip, where wires
        # jog from their pins onto their tracks, and the wider spine strip,
        # where they jog to the cells at the spine's edge and where the
        # spine's own wires reach over the slice.
        columns = []
        for cx0, cx1 in sorted((r[0], r[2]) for r in self.landings):
            if columns and cx0 <= columns[-1][1]:
                columns[-1][1] = max(columns[-1][1], cx1)
            else:
                columns.append([cx0, cx1])
        self.columns = columns
        self.pin_side = pin_side
        self.spine_edge = x0 + spine_strip if pin_side == "east" else x1 - spine_strip
        x_low = min(r[0] for r in self.landings)
        x_high = max(r[2] for r in self.landings)
        if pin_side == "east":
            self.span = (max(x_low, x0 + spine_strip), min(x_high, x1 - pin_strip))
        else:
            self.span = (max(x_low, x0 + pin_strip), min(x_high, x1 - spine_strip))
        offset, count, step = tracks
        self.step = step
        first = max(0, -(-(y0 - offset) // step))
        last = min(count - 1, (y1 - offset) // step)
        self.tracks = [offset + k * step for k in range(first, last + 1)]
        reach = SPACING_WIDE + WIRE // 2
        blocked = set()
        for lx0, ly0, lx1, ly1 in self.landings:
            low = bisect.bisect_left(self.tracks, ly0 - reach + 1)
            high = bisect.bisect_right(self.tracks, ly1 + reach - 1)
            blocked.update(self.tracks[low:high])
        self.free = [y for y in self.tracks if y not in blocked]

    def contains(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x <= x1 and y0 <= y <= y1


def crossing(nets, pins, regions, pattern):
    """Port nets whose pin lies on a slice's outer edge, by region."""
    by_region = defaultdict(list)
    for name, net in nets.items():
        for pin in net["pins"]:
            if not re.fullmatch(pattern, pin) or pin not in pins:
                continue
            layer, x, y = pins[pin]
            for region in regions:
                if region.contains(x, y) or region.contains(x - 200, y) or region.contains(x + 200, y):
                    by_region[region.name].append((y, name))
    for region in by_region:
        by_region[region].sort()
    return by_region


def over_landings(net, region):
    """M6 pieces of a net within the region's rows and landing span."""
    x0, x1 = region.span
    _, y0, _, y1 = region.box
    return [(y, max(a, x0), min(b, x1)) for y, a, b in net["pieces"]
            if y0 <= y <= y1 and min(b, x1) > max(a, x0)]


def neighbours(nets, names, region):
    """For each named net: pieces over the slice, length, and minimum-pitch neighbours."""
    by_track = defaultdict(list)
    for other, net in nets.items():
        for y, a, b in over_landings(net, region):
            by_track[y].append((a, b, other))
    table = {}
    for name in names:
        pieces = over_landings(nets[name], region)
        length = sum(b - a for _, a, b in pieces)
        near = defaultdict(int)
        for y, a, b in pieces:
            for dy in (-region.step, region.step):
                for c, d, other in by_track.get(y + dy, []):
                    if other != name:
                        near[other] += overlap(a, b, c, d)
        table[name] = (len(pieces), length, sum(near.values()), dict(near))
    return table


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

# Costs of a pair of neighbouring wires by the tracks between them, and of a
# jog by the tracks it crosses. A wire with no neighbour at minimum pitch is
# asked for before a second empty track, and that before a short jog.
GAP_COST = {1: 1000.0, 2: 40.0}
JOG_COST = 1.0
JOG_REACH = 160     # tracks a wire may be moved from its pin


def assign(pin_ys, free, step):
    """Order-keeping assignment of pins to free tracks (dynamic programming).

    A jog of one track would put its two vias closer than the cut spacing,
    so a wire moves by none or by two tracks or more."""
    n, m = len(pin_ys), len(free)
    if n > m:
        fail(f"{n} wires for {m} free tracks")
    inf = float("inf")
    window = 8
    cost = [[inf] * m for _ in range(n)]
    back = [[-1] * m for _ in range(n)]
    for j in range(m):
        jog = abs(free[j] - pin_ys[0]) / step
        if jog <= JOG_REACH and jog != 1:
            cost[0][j] = JOG_COST * jog
    for i in range(1, n):
        prefix_best, prefix_arg = inf, -1
        row, prev = cost[i], cost[i - 1]
        for j in range(m):
            # Slots far enough below to cost nothing more than the jog.
            k = j - window
            if k >= 0 and prev[k] < prefix_best:
                prefix_best, prefix_arg = prev[k], k
            jog = abs(free[j] - pin_ys[i]) / step
            if jog > JOG_REACH or jog == 1:
                continue
            best, arg = prefix_best, prefix_arg
            for k in range(max(0, j - window + 1), j):
                if prev[k] == inf:
                    continue
                gap = (free[j] - free[k]) // step
                value = prev[k] + GAP_COST.get(gap, 0.0)
                if value < best:
                    best, arg = value, k
            if arg >= 0:
                row[j] = best + JOG_COST * jog
                back[i][j] = arg
    j = min(range(m), key=lambda k: cost[n - 1][k])
    if cost[n - 1][j] == inf:
        fail("no assignment within the jog reach")
    slots = [0] * n
    for i in range(n - 1, -1, -1):
        slots[i] = j
        j = back[i][j]
    return [free[j] for j in slots]


# Wires are written, not routed: each starts at its pin on M6 and, where
# the pin's track passes a landing, jogs on M7 in the strip between the
# last column of landings and the pin to a free track near the pin (the
# edge jog). It then runs on that track into the slice and jogs on M7,
# between two columns of landings, to its assigned track (the main jog),
# and runs there to the spine strip, where the router joins it to its cell.
# A main jog stands east of that of any net whose assigned track the jog's
# own free track is, so that the two never share a track over the same
# length; main jogs whose spans overlap stand on different M7 tracks.
M7_OFFSET, M7_STEP = 16, 64
JOG_PITCH = 128          # between M7 jogs that overlap, two tracks
COLUMN_CLEAR = 100       # from an M7 jog to a column of landings
EDGE_REACH = 16
SPINE_REACH = 4000       # um/1000 into the spine beyond the nearest drop
EOL_CLEAR = 80           # between the ends of two wires on one track


def order_free(pin_ys, free, taken, step):
    """Order-keeping assignment of pins to the nearest free tracks not taken,
    none of them one track from its pin (see assign)."""
    tracks = [y for y in free if y not in taken]
    result, start = [], 0
    n = len(pin_ys)
    for i, y in enumerate(pin_ys):
        # Leave room for the pins that follow.
        last = len(tracks) - (n - i)
        k = bisect.bisect_left(tracks, y, start, last + 1)
        candidates = [c for c in range(max(start, k - 3), min(last, k + 3) + 1)
                      if abs(tracks[c] - y) != step]
        if not candidates:
            fail("no free track left near a pin")
        best = min(candidates, key=lambda c: (abs(tracks[c] - y), c))
        result.append(tracks[best])
        start = best + 1
    return result


def jog_positions(region, low, high):
    """M7 track positions between low and high that keep clear of landings."""
    first = -(-(low - M7_OFFSET) // M7_STEP)
    positions = []
    for k in range(first, (high - M7_OFFSET) // M7_STEP + 1):
        x = M7_OFFSET + k * M7_STEP
        if all(x < c0 - COLUMN_CLEAR or x > c1 + COLUMN_CLEAR for c0, c1 in region.columns):
            positions.append(x)
    return positions


def place_jogs(spans, positions, order, west_of=None):
    """Gives each span a position; spans that overlap take positions at least
    JOG_PITCH apart. order lists the span keys in the order to place them;
    west_of[key] = other means key's position must lie beyond other's by
    JOG_PITCH on the far side from the pin (positions run from the pin)."""
    placed = {}
    used = []                     # (index, low, high)
    for key in order:
        low, high = spans[key]
        start = 0
        if west_of and key in west_of and west_of[key] in placed:
            start = placed[west_of[key]][0] + 1
        for index in range(start, len(positions)):
            x = positions[index]
            if west_of and key in west_of and west_of[key] in placed:
                if abs(x - placed[west_of[key]][1]) < JOG_PITCH * 2:
                    continue
            clash = any(abs(positions[i] - x) < JOG_PITCH and not (high + M7_STEP < l or low - M7_STEP > h)
                        for i, l, h in used)
            if not clash:
                placed[key] = (index, x)
                used.append((index, low, high))
                break
        else:
            fail(f"no place for the jog of {key}")
    return {key: x for key, (index, x) in placed.items()}


LOWER = ("M1", "M2", "M3", "M4", "M5")


def drop_shapes(text, keep):
    """The shapes of a routed net below M6 on one side (keep(x) true), as
    written items, and the VIA56 points there that lead down to its cell."""
    items, drops = [], []
    for statement in re.split(r"\+ ROUTED |\n\s*NEW ", text)[1:]:
        statement = statement.strip().rstrip(";").strip()
        words = statement.replace("(", " ").replace(")", " ").split()
        layer = words[0]
        if layer not in LOWER:
            continue
        x, y = int(words[1]), int(words[2])
        if not keep(x):
            continue
        if len(words) >= 5 and words[3] == "RECT":
            items.append(("R", layer, x, y) + tuple(int(v) for v in words[4:8]))
        elif len(words) >= 4 and words[3].startswith("VIA"):
            items.append(("V", layer, x, y, words[3]))
            if words[3] == "VIA56":
                drops.append((x, y))
        elif len(words) >= 5:
            x1 = x if words[3] == "*" else int(words[3])
            y1 = y if words[4] == "*" else int(words[4])
            items.append(("S", layer, x, y, x1, y1))
        else:
            fail(f"unread route statement: {statement}")
    return items, drops


def place_jogs_loose(spans, positions, order, beyond, drop_x, east, ok, cost=None):
    """As place_jogs, for the spine end: a key of beyond, with its drop,
    lies farther from the slice than the jog of the net it names. A span
    that finds no free place that keeps to this takes the place whose spans
    overlap it least, for the router to part. Returns the places and the
    count of such spans."""
    placed, used, shared = {}, [], 0

    def clashes(x, low, high):
        return sum(1 for ux, l, h in used
                   if abs(ux - x) < JOG_PITCH and not (high + M7_STEP < l or low - M7_STEP > h))

    for key in order:
        low, high = spans[key]
        # Nearer the slice than the drops of the nets that lie beyond it,
        # and beyond the jog of the net that it lies beyond.
        limit = placed.get(beyond.get(key))
        floor = [drop_x[k] for k, n in beyond.items() if n == key]
        best, best_cost = None, None
        for x in positions:
            if limit is not None and (x > limit - 2 * JOG_PITCH if east else x < limit + 2 * JOG_PITCH):
                continue
            if floor and (x < max(floor) + 2 * JOG_PITCH if east else x > min(floor) - 2 * JOG_PITCH):
                continue
            if clashes(x, low, high) == 0 and ok(key, x):
                # Of the free places, the one that crosses the fewest wires
                # that stay; the nearest to the slice of those.
                value = cost(key, x) if cost else 0
                if best_cost is None or value < best_cost:
                    best, best_cost = x, value
                if value == 0:
                    break
        if best is None:
            best = min(positions, key=lambda x: (not ok(key, x), clashes(x, low, high)))
            shared += 1
        placed[key] = best
        used.append((best, low, high))
    return placed, shared


def path_items(path):
    """Items of a path of x y pairs on M6 with V for each VIA67."""
    items, layer, last, i = [], "M6", None, 0
    while i < len(path):
        if path[i] == "V":
            items.append(("V", "M6", last[0], last[1], "VIA67"))
            layer = "M7" if layer == "M6" else "M6"
            i += 1
        else:
            point = (path[i], path[i + 1])
            if last is not None and point != last:
                items.append(("S", layer) + last + point)
            last = point
            i += 2
    return items


def chain_order(spans, beyond):
    """Span keys with each key after the one it must lie beyond."""
    order, seen = [], set()

    def visit(key):
        if key in seen:
            return
        seen.add(key)
        if key in beyond:
            visit(beyond[key])
        order.append(key)

    for key in sorted(spans, key=lambda k: spans[k]):
        visit(key)
    return order


def write_routes(region, members, free_tracks, targets, pins, nets, keepout):
    """Paths of the written wires: lists of x y pairs, with V for a VIA67."""
    east = region.pin_side == "east"
    names = [name for _, name in members]
    pin_ys = [y for y, _ in members]
    target = dict(zip(names, targets))
    free_track = dict(zip(names, free_tracks))
    for name, y in zip(names, pin_ys):
        if abs(free_track[name] - y) > EDGE_REACH * region.step:
            fail(f"{name}: edge jog of {abs(free_track[name] - y)} units")

    # Edge jogs, between the outermost column and the pins.
    pin_x = {n: pins[pin][1] for n in names for pin in [n] if pin in pins}
    if east:
        outer = max(c1 for _, c1 in region.columns)
        edge_pos = jog_positions(region, outer + COLUMN_CLEAR, min(pin_x.values()) - 128 - 60)[::-1]
        inner = min(c0 for c0, _ in region.columns if c0 > outer - 1000) - COLUMN_CLEAR
        main_pos = jog_positions(region, region.spine_edge + 2000, inner)[::-1]
    else:
        outer = min(c0 for c0, _ in region.columns)
        edge_pos = jog_positions(region, max(pin_x.values()) + 128 + 60, outer - COLUMN_CLEAR)
        inner = max(c1 for _, c1 in region.columns if c1 < outer + 1000) + COLUMN_CLEAR
        main_pos = jog_positions(region, inner, region.spine_edge - 2000)
    edge_spans = {n: tuple(sorted((y, free_track[n]))) for n, y in zip(names, pin_ys) if free_track[n] != y}
    # A net whose free track is another's pin track jogs beyond that net's
    # edge jog, so that the other's stub ends before its own wire begins.
    pin_of = {y: n for n, y in zip(names, pin_ys)}
    edge_beyond = {}
    for n in edge_spans:
        other = pin_of.get(free_track[n])
        if other is not None and other != n:
            if other not in edge_spans:
                fail(f"{n} takes the pin track of {other}, which has no edge jog")
            edge_beyond[n] = other
    edge_x = place_jogs(edge_spans, edge_pos, chain_order(edge_spans, edge_beyond), edge_beyond)

    # Main jogs: a net whose free track is another's target stands nearer the
    # pin than that net's jog.
    owner = {target[n]: n for n in names}
    main_spans = {n: tuple(sorted((free_track[n], target[n]))) for n in names if free_track[n] != target[n]}
    beyond = {}
    for n in main_spans:
        other = owner.get(free_track[n])
        if other is not None and other != n:
            if other not in main_spans:
                fail(f"{n} runs on the track of {other}, which has no jog")
            beyond[other] = n
    main_x = place_jogs(main_spans, main_pos, chain_order(main_spans, beyond), beyond)

    # The spine end: the net's own wires below M6 on the spine side stay as
    # they were, and the written wire drops to them at their VIA56, after a
    # jog on M7 between the spine and the first column of landings. Jogs
    # that find no free place share one, and the router parts them.
    if east:
        keep = lambda x: x < region.box[0]
        first = min(c0 for c0, _ in region.columns)
    else:
        keep = lambda x: x > region.box[2]
        first = max(c1 for _, c1 in region.columns)
    lower, drop = {}, {}
    for name in names:
        items, drops = drop_shapes(nets[name]["text"], keep)
        if not drops:
            fail(f"{name}: no VIA56 on the spine side")
        drop[name] = max(drops) if east else min(drops)
        lower[name] = items
    # Positions run from the first column into the spine, as far as
    # SPINE_REACH beyond the nearest drop. A net whose target is the track of
    # another's drop jogs nearer the slice than that net's drop and jog.
    if east:
        low = min(x for x, _ in drop.values()) - SPINE_REACH
        spine_pos = jog_positions(region, low, first - COLUMN_CLEAR)[::-1]
    else:
        high = max(x for x, _ in drop.values()) + SPINE_REACH
        spine_pos = jog_positions(region, first + COLUMN_CLEAR, high)
    spine_spans = {n: tuple(sorted((target[n], drop[n][1]))) for n in names if target[n] != drop[n][1]}
    drop_owner = {}
    for n in names:
        drop_owner.setdefault(drop[n][1], []).append(n)
    spine_beyond = {}
    for n in spine_spans:
        for k in drop_owner.get(target[n], []):
            if k != n and k in spine_spans:
                spine_beyond[k] = n
    edge_of_slice = region.box[0] if east else region.box[2]

    def spine_ok(n, x):
        # The jog, the drop's run and the target's run over the spine keep
        # off the spine's supply stacks.
        xd, yd = drop[n]
        t = target[n]
        return (keepout.m7_clear(x, t, yd) and keepout.m6_clear(yd, x, xd)
                and keepout.m6_clear(t, x, edge_of_slice))

    # The spine's own wires, of the nets that keep their routes: a place
    # that crosses fewer of them leaves the router less to part.
    mine = set(names)
    m6_wires, m7_wires = defaultdict(list), defaultdict(list)
    for other, net in nets.items():
        if other in mine:
            continue
        for y, a, b in net["pieces"]:
            m6_wires[y].append((a, b))
        for layer, a, c, b, d in net["upper"]:
            if layer == "M7" and a == b:
                m7_wires[a].append((c, d))

    def crossings(table, key, low, high):
        return sum(1 for a, b in table.get(key, ()) if not (b < low - EOL_CLEAR or a > high + EOL_CLEAR))

    def spine_cost(n, x):
        xd, yd = drop[n]
        t = target[n]
        return (crossings(m7_wires, x, min(t, yd), max(t, yd))
                + crossings(m6_wires, yd, min(x, xd), max(x, xd))
                + crossings(m6_wires, t, min(x, edge_of_slice), max(x, edge_of_slice)))

    spine_x, shared = place_jogs_loose(spine_spans, spine_pos, chain_order(spine_spans, spine_beyond),
                                       spine_beyond, {n: drop[n][0] for n in names}, east, spine_ok, spine_cost)
    # A net straight from its target to its drop needs its run clear too.
    blocked_runs = [n for n in names if n not in spine_x
                    and not keepout.m6_clear(target[n], drop[n][0], edge_of_slice)]
    shared += len(blocked_runs)

    routes = {}
    for name, y in zip(names, pin_ys):
        path = [pin_x[name], y]
        if name in edge_x:
            path += [edge_x[name], y, "V", edge_x[name], free_track[name], "V"]
        if name in main_x:
            path += [main_x[name], free_track[name], "V", main_x[name], target[name], "V"]
        xd, yd = drop[name]
        if name in spine_x:
            path += [spine_x[name], target[name], "V", spine_x[name], yd, "V"]
        path += [xd, yd]
        routes[name] = path_items(path) + lower[name]
    reach = max(abs(x - region.spine_edge) for x in main_x.values()) if main_x else 0
    farthest = min(main_x.values()) if east and main_x else (max(main_x.values()) if main_x else None)
    return routes, len(edge_x), len(main_x), farthest, len(spine_x), shared


def displaced_nets(nets, routes, keep):
    """Nets, other than those in keep, with M6 or M7 wire on a track and
    length that a written segment takes (ends within EOL_CLEAR count)."""
    m6, m7 = defaultdict(list), defaultdict(list)
    for name, items in routes.items():
        for item in items:
            if item[0] != "S":
                continue
            _, layer, x0, y0, x1, y1 = item
            if layer == "M6" and y0 == y1:
                m6[y0].append((min(x0, x1), max(x0, x1)))
            elif layer == "M7" and x0 == x1:
                m7[x0].append((min(y0, y1), max(y0, y1)))

    def hit(table, key, a, b):
        return any(not (b < lo - EOL_CLEAR or a > hi + EOL_CLEAR) for lo, hi in table.get(key, ()))

    found = set()
    for name, net in nets.items():
        # Clock nets keep their routes, as the clock tree is frozen.
        if name in keep or net["use"] != "SIGNAL":
            continue
        if any(hit(m6, y, a, b) for y, a, b in net["pieces"]) or \
           any(layer == "M7" and a == b and hit(m7, a, c, d) for layer, a, c, b, d in net["upper"]):
            found.add(name)
    return found


def blockages(region, used, x0, x1):
    """One M6 blockage of wire width on each track that no wire took, from
    x0 to x1: the spare free tracks stay empty, and a net that the router
    takes up again finds no way over the slice but its own track, not even
    between the landings of a blocked track.

    A blockage as wide as a wire needs only the minimum spacing, so a wire on
    the next track keeps its place; a blockage over several tracks would be
    wide metal to the router and push the wires beside it off their tracks.
    """
    half = WIRE // 2
    return [(x0, y - half, x1, y + half) for y in region.tracks if y not in used]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="M6 tracks of the port buses that cross the slices")
    parser.add_argument("--def", dest="def_file", required=True, metavar="DEF", help="routed DEF of the top")
    parser.add_argument("--slice-lef", required=True, metavar="LEF", help="LEF of the slice, for its size")
    parser.add_argument("--nets", default=BUSES, help="regular expression of the port buses")
    parser.add_argument("--pin-strip", type=float, default=4.5, help="um at the pin edge left to jogs")
    parser.add_argument("--spine-strip", type=float, default=10.0, help="um at the spine edge left to jogs")
    parser.add_argument("--report", metavar="TSV",
                        help="each crossing net with its M6 pieces, length and neighbours at minimum pitch")
    parser.add_argument("--tcl", metavar="TCL",
                        help="track plan of the port-track stage, with the wires, the nets to route again and the blockages")
    parser.add_argument("--summary", metavar="TXT", help="summary of the tracks and wires of each slice")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or units.group(1) != "1000":
        fail("the DEF must count 1000 units a micron")
    body = dict(sections(text))
    width, height = lef_size(args.slice_lef, "tfu_slice")
    slices = read_slices(body["COMPONENTS"], round(width * 1000), round(height * 1000))
    vias = via_m6_rects(body["VIAS"])
    rects = landings(body["SPECIALNETS"], vias)
    keepout = Keepout(rects, supply_rects(body["SPECIALNETS"], via_rects(body["VIAS"], "M7"), "M7"))
    tracks = m6_tracks(text)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        fail("DEF has no DIEAREA")
    die_x1 = int(die.group(3))
    pin_strip = round(args.pin_strip * 1000)
    spine_strip = round(args.spine_strip * 1000)
    regions = [Region(name, box, rects, tracks, "east" if box[2] >= die_x1 else "west", pin_strip, spine_strip)
               for name, box in sorted(slices.items())]
    nets = read_nets(body["NETS"])
    pins = read_pins(body["PINS"])
    groups = crossing(nets, pins, regions, args.nets)
    if not groups:
        fail("no port-bus net crosses a slice")

    summary = []
    report_rows = []
    assignment = {}
    reroute = set()
    blocks = []
    routes = {}
    for region in regions:
        members = groups.get(region.name, [])
        period = 2 * 1860
        per_period = len(region.free) * period / (region.box[3] - region.box[1])
        summary.append(f"{region.name}: {len(members)} crossing nets, {len(region.tracks)} M6 tracks, "
                       f"{len(region.free)} free over the whole width ({100.0 * len(region.free) / len(region.tracks):.0f}%, "
                       f"{per_period / 2:.1f} per 1.86 um strap period)")
        if not members:
            continue
        names = [name for _, name in members]
        # Figures of the wires as they are, between the strips.
        table = neighbours(nets, names, region)
        width = region.span[1] - region.span[0]
        straight = sum(1 for name in names if table[name][0] == 1 and table[name][1] > 0.95 * width)
        mean_pieces = sum(table[name][0] for name in names) / len(names)
        near = [table[name][2] for name in names]
        summary.append(f"{region.name}: between {region.span[0] / 1000:.3f} and {region.span[1] / 1000:.3f} um, "
                       f"{straight} run straight on one M6 track, {mean_pieces:.1f} M6 pieces a net on average; "
                       f"{sum(1 for v in near if v > 10000)} nets have over 10 um of neighbour at minimum pitch, "
                       f"the most {max(near) / 1000:.1f} um")
        for pin_y, name in members:
            pieces, length, near_length, others = table[name]
            top = sorted(others.items(), key=lambda item: -item[1])[:3]
            report_rows.append([name, region.name, pin_y, pieces, length, near_length,
                                " ".join(f"{other}:{value / 1000:.1f}" for other, value in top), None])
        if not args.tcl:
            continue

        # The plan.
        pin_ys = [y for y, _ in members]
        # Each pin first takes the nearest free track, then the assignment
        # spreads the wires from there.
        free_tracks = order_free(pin_ys, region.free, set(), region.step)
        targets = assign(free_tracks, region.free, region.step)
        gaps = [(b - a) // region.step for a, b in zip(targets, targets[1:])]
        summary.append(f"{region.name}: assigned; pairs at minimum pitch {gaps.count(1)}, "
                       f"one empty track {gaps.count(2)}, more {sum(1 for g in gaps if g > 2)}; "
                       f"largest jog {max(abs(t - p) for t, p in zip(targets, pin_ys)) / 1000:.3f} um")
        target_of = dict(zip(names, targets))
        for row in report_rows:
            if row[0] in target_of:
                row[7] = target_of[row[0]]
        for (pin_y, name), target in zip(members, targets):
            assignment[name] = (region.name, pin_y, target)
        reroute.update(names)
        # Any other signal net with M6 wire between the strips makes room too.
        for other, net in nets.items():
            if other not in reroute and net["use"] == "SIGNAL" and over_landings(net, region):
                reroute.add(other)
                summary.append(f"{region.name}: {other} has M6 wire over the slice and is routed again")
        written, edge_jogs, main_jogs, farthest, spine_jogs, shared = write_routes(
            region, members, free_tracks, targets, pins, nets, keepout)
        routes.update(written)
        # With every pin on its wire's track there is no jog at all.
        if farthest is None:
            farthest = region.box[2] if region.pin_side == "east" else region.box[0]
        summary.append(f"{region.name}: {edge_jogs} edge jogs, {main_jogs} main jogs, the farthest "
                       f"{abs(farthest - (region.box[2] if region.pin_side == 'east' else region.box[0])) / 1000:.1f} um from the pin edge, "
                       f"{spine_jogs} spine jogs ({shared} on a shared place, for the router to part)")
        if region.pin_side == "east":
            span = (region.spine_edge, farthest - 300)
        else:
            span = (farthest + 300, region.spine_edge)
        blocks.extend((region.name, rect) for rect in blockages(region, set(targets), *span))

    if args.tcl:
        # Spine nets whose wires lie where a written wire now runs: the
        # router moves them to make way.
        displaced = displaced_nets(nets, routes, reroute)
        summary.append(f"spine nets with wire where a written wire runs, for the router to part: {len(displaced)}")

    text_summary = "\n".join(summary)
    print(text_summary)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(text_summary + "\n")
    if args.report:
        with open(args.report, "w") as out:
            out.write("net\tslice\tpin_y_um\tm6_pieces\tm6_um\tneighbour_um\tneighbours\ttarget_y_um\n")
            for name, region, pin_y, pieces, length, near_length, near, target in report_rows:
                target = "-" if target is None else f"{target / 1000:.3f}"
                out.write(f"{name}\t{region}\t{pin_y / 1000:.3f}\t{pieces}\t{length / 1000:.1f}\t"
                          f"{near_length / 1000:.1f}\t{near}\t{target}\n")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Generated by flow/eco/port_tracks.py; do not edit.\n")
            out.write(f"set port_track_nets {{{' '.join('{' + n + '}' for n in sorted(reroute))}}}\n")
            out.write("set port_track_targets {\n")
            for name in sorted(assignment):
                region, pin_y, target = assignment[name]
                out.write(f"  {{{name}}} {{{region} {pin_y} {target}}}\n")
            out.write("}\n")
            out.write("set port_track_wires {\n")
            for name in sorted(routes):
                items = " ".join("{" + " ".join(str(v) for v in item) + "}" for item in routes[name])
                out.write(f"  {{{name}}} {{{items}}}\n")
            out.write("}\n")
            out.write("set port_track_lengths {\n")
            for name in sorted(routes):
                length = sum(abs(i[4] - i[2]) + abs(i[5] - i[3]) for i in routes[name] if i[0] == "S")
                out.write(f"  {{{name}}} {length}\n")
            out.write("}\n")
            out.write("set port_track_blockages {\n")
            for region, (x0, y0, x1, y1) in blocks:
                out.write(f"  {{{region} {x0} {y0} {x1} {y1}}}\n")
            out.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
