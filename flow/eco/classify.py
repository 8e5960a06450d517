#!/usr/bin/env python3
# ============================================================================
# classify.py  Failing hold ends and transitions by class
# ============================================================================

import argparse
import csv
import os
import re
import statistics
import sys
from collections import defaultdict

PARTS = ["slice", "top", "flat"]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CLASSES = [
    "pass-through",
    "SRAM to register",
    "register to SRAM",
    "port inputs",
    "port outputs",
    "slice ports",
    "scan shift",
    "register to register",
]
LENGTHS = [(0, 25), (25, 50), (50, 100), (100, 200), (200, None)]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    for key in ("wns_ps", "hold_ps", "hold_ends", "slew_pins", "slew_worst"):
        if key not in figures:
            sys.exit(f"{path}: no {key}")
    return figures


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def owner(pin):
    """The slice copy that holds a pin in flat timing, or '' for the top."""
    match = re.match(r"(u_slice\d)/", pin)
    return match.group(1) if match else ""


def is_port(pin):
    return "/" not in pin


def hold_class(part, start, end):
    if end.endswith("/SI") or start.startswith("scan_in") or end.startswith("scan_out"):
        return "scan shift"
    if "u_bvh." in start or "u_bvh." in end or start.startswith("bvh_") or end.startswith("bvh_"):
        return "pass-through"
    if "u_macro" in start:
        return "SRAM to register"
    if "u_macro" in end:
        return "register to SRAM"
    if is_port(start):
        return "port inputs"
    if is_port(end):
        return "port outputs"
    if part == "top" and (start.startswith("u_slice") or end.startswith("u_slice")):
        return "slice ports"
    if part == "flat" and owner(start) != owner(end):
        return "slice ports"
    return "register to register"


def driver_kind(cell):
    if cell == "port":
        return "input port"
    if cell == "-":
        return "undriven"
    if cell.startswith("HB"):
        return "delay cell"
    if cell.startswith("BUF"):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if cell.startswith("fake"):
        return "memory"
    if cell.startswith("tfu_"):
        return "slice output"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def length_bin(wire):
    if wire == "-":
        return "unknown"
    length = float(wire)
    for low, high in LENGTHS:
        if high is None or length < high:
            return f"{low}+ um" if high is None else f"{low}-{high} um"
    return "unknown"


def rule(widths):
    return " ".join("=" * width for width in widths)


def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    lines = [rule(widths), " ".join(str(h).ljust(w) for h, w in zip(heads, widths)), rule(widths)]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule(widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", default="Routed timing")
    parser.add_argument("--hold-limit", default="0", help="the slack under which hold ends were listed, ps")
    parser.add_argument("folder", help="PART_MODE_CORNER.figures, .hold_ends.tsv and .slew.tsv of each part")
    args = parser.parse_args()

    runs = []
    for part in PARTS:
        for mode in MODES:
            for corner in CORNERS:
                prefix = os.path.join(args.folder, f"{part}_{mode}_{corner}")
                figures = read_figures(prefix + ".figures")
                holds = read_table(prefix + ".hold_ends.tsv")
                slews = read_table(prefix + ".slew.tsv")
                if int(figures["hold_ends"]) != len(holds):
                    sys.exit(f"{prefix}: {len(holds)} hold ends listed, {figures['hold_ends']} counted")
                if int(figures["slew_pins"]) != len(slews):
                    sys.exit(f"{prefix}: {len(slews)} slew pins listed, {figures['slew_pins']} counted")
                runs.append((part, mode, corner, figures, holds, slews))

    print(args.title)
    print("=" * len(args.title))
    print()
    print("Worst figures of each part, mode and corner (ps). Hold ends are counted "
          f"under {args.hold_limit} ps; the transition is the pin nearest its limit.")
    print()
    rows = []
    for part, mode, corner, figures, holds, slews in runs:
        worst = figures["slew_worst"].replace("{", "").replace("}", "").split()
        transition = f"{worst[2]} / {worst[1]}" if len(worst) >= 4 else "-"
        rows.append([part, mode, corner, figures["wns_ps"], figures["hold_ps"], len(holds),
                     transition, len(slews)])
    print(table(["part", "mode", "corner", "setup WNS", "worst hold", f"hold ends < {args.hold_limit}",
                 "worst transition / limit", "pins over limit"], rows))
    print()

    print(f"Hold ends under {args.hold_limit} ps by class, with the setup slack at the same ends (ps).")
    print()
    rows = []
    for part, mode, corner, figures, holds, slews in runs:
        by_class = defaultdict(list)
        for end in holds:
            by_class[hold_class(part, end["startpoint"], end["endpoint"])].append(end)
        for kind in CLASSES:
            ends = by_class.get(kind)
            if not ends:
                continue
            setups = [float(e["setup_ps"]) for e in ends if e["setup_ps"] != "-"]
            rows.append([part, mode, corner, kind, len(ends),
                         f"{min(float(e['hold_ps']) for e in ends):.1f}",
                         f"{min(setups):.1f}" if setups else "-",
                         f"{statistics.median(setups):.1f}" if setups else "-"])
    if rows:
        print(table(["part", "mode", "corner", "class", "ends", "worst hold",
                     "least setup", "median setup"], rows))
    else:
        print("No hold end fails.")
    print()

    print("Pins over the transition limit by driver and routed net length "
          "(flat timing has no lengths).")
    print()
    rows = []
    for part, mode, corner, figures, holds, slews in runs:
        groups = defaultdict(list)
        for pin in slews:
            groups[(driver_kind(pin["driver_cell"]), length_bin(pin["wire_um"]))].append(pin)
        for (kind, length), pins in sorted(groups.items()):
            rows.append([part, mode, corner, kind, length, len(pins),
                         f"{max(float(p['slew_ps']) for p in pins):.1f}"])
    if rows:
        print(table(["part", "mode", "corner", "driver", "net length", "pins", "worst"], rows))
    else:
        print("No pin is over its transition limit.")


if __name__ == "__main__":
    main()
