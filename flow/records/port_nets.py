#!/usr/bin/env python3
# ============================================================================
# port_nets.py  Routes of the port nets that sign-off finds over a slew limit
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import port_tracks as pt  # noqa: E402


def violators(path):
    """(pin, slew ps) of the first max-slew table of a report, worst first."""
    rows, seen = [], set()
    with open(path) as report:
        for line in report:
            if "(VIOLATED)" not in line:
                continue
            words = line.split()
            if len(words) < 5:
                pt.fail(f"unread line of {path}: {line.strip()}")
            pin, slew = words[0], float(words[2]) * 1000.0
            if pin not in seen:
                seen.add(pin)
                rows.append((pin, slew))
    return rows


def pin_nets(body):
    """Net of each instance pin (INST/PIN) and of each port."""
    owner = {}
    for entry in re.split(r"\n    - ", "\n" + body):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            owner[name if inst == "PIN" else f"{inst}/{pin}"] = name
    return owner


def main():
    description = """\
Prints, for each pin of sign-off's max_slew report that is over its
limit, the net that drives it and that net's wire over the slice it crosses:
M6 length and pieces over the slice, and each neighbouring net at one and
two tracks (64 and 128 nm between centres) with the parallel length.

The DEF is read by flow/eco/port_tracks.py. Pins are matched to nets by the
DEF's net connections; a pin that is a port names its net. The script fails
on a report line that it cannot read and on a pin whose net it cannot find.
"""
    parser = argparse.ArgumentParser(description=description, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slew", required=True, help="sign-off's max_slew.rpt")
    parser.add_argument("--nets", default=pt.BUSES)
    parser.add_argument("--limit", type=int, default=0, help="rows to print; 0 prints all")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    body = dict(pt.sections(text))
    width, height = pt.lef_size(args.slice_lef, "tfu_slice")
    slices = pt.read_slices(body["COMPONENTS"], round(width * 1000), round(height * 1000))
    rects = pt.landings(body["SPECIALNETS"], pt.via_m6_rects(body["VIAS"]))
    tracks = pt.m6_tracks(text)
    die_x1 = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text, re.M).group(1))
    # The whole slice width counts here: no strips are left out.
    regions = [pt.Region(name, box, rects, tracks, "east" if box[2] >= die_x1 else "west", 0, 0)
               for name, box in sorted(slices.items())]
    for region in regions:
        region.span = (region.box[0], region.box[2])
    nets = pt.read_nets(body["NETS"])
    pins = pt.read_pins(body["PINS"])
    groups = pt.crossing(nets, pins, regions, args.nets)
    region_of = {name: region for region in regions for _, name in groups.get(region.name, [])}
    owner = pin_nets(body["NETS"])

    rows = violators(args.slew)
    if not rows:
        pt.fail(f"{args.slew} lists no pin over its limit")
    print("pin\tslew_ps\tnet\tslice\tm6_um\tm6_pieces\tneighbours at 64 nm (um)\tneighbours at 128 nm (um)")
    for pin, slew in rows[:args.limit or None]:
        net = owner.get(pin)
        if net is None:
            pt.fail(f"no net drives or reads {pin}")
        region = region_of.get(net)
        if region is None:
            print(f"{pin}\t{slew:.1f}\t{net}\t-\t-\t-\tnot a port net over a slice\t-")
            continue
        pieces = pt.over_landings(nets[net], region)
        length = sum(b - a for _, a, b in pieces)
        near = {1: defaultdict(int), 2: defaultdict(int)}
        for other, other_net in nets.items():
            if other == net:
                continue
            for y, a, b in pieces:
                for oy, c, d in pt.over_landings(other_net, region):
                    steps = abs(oy - y) // region.step
                    if abs(oy - y) % region.step == 0 and steps in near:
                        near[steps][other] += pt.overlap(a, b, c, d)
        cells = []
        for steps in (1, 2):
            items = sorted(((v, k) for k, v in near[steps].items() if v > 0), reverse=True)
            cells.append(" ".join(f"{k}:{v / 1000:.1f}" for v, k in items) or "none")
        print(f"{pin}\t{slew:.1f}\t{net}\t{region.name}\t{length / 1000:.1f}\t{len(pieces)}\t{cells[0]}\t{cells[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
