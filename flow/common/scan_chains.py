#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain order by flop location
# ============================================================================

import sys

BAND_HEIGHT = 5.4            # height of one snake band, 20 rows


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            name, clock, x, y = line.rstrip("\n").split("\t")
            flops.append({"name": name, "clock": clock, "x": float(x), "y": float(y)})
    return flops


def bisect(flops, parts):
    """Cut the flops into parts of equal count, each cut across the longer
    side of the group, so that every chain covers a compact region."""
    if parts == 1:
        return [flops]
    width = max(f["x"] for f in flops) - min(f["x"] for f in flops)
    height = max(f["y"] for f in flops) - min(f["y"] for f in flops)
    axis = "x" if width >= height else "y"
    ordered = sorted(flops, key=lambda f: (f[axis], f["name"]))
    low_parts = parts // 2
    split = len(ordered) * low_parts // parts
    return bisect(ordered[:split], low_parts) + bisect(ordered[split:], parts - low_parts)


def snake(flops):
    """Order a region in bands from south to north, running east and west in
    turn."""
    if not flops:
        return []
    bottom = min(f["y"] for f in flops)
    bands = {}
    for flop in flops:
        bands.setdefault(int((flop["y"] - bottom) / BAND_HEIGHT), []).append(flop)
    ordered = []
    for index, band in enumerate(sorted(bands)):
        row = sorted(bands[band], key=lambda f: (f["x"], f["name"]))
        ordered += row if index % 2 == 0 else list(reversed(row))
    return ordered


def keep_sync_off_end(chain, sync_marker):
    """A chain must not end on the first stage of a synchronizer."""
    for position in range(len(chain) - 1, -1, -1):
        if sync_marker not in chain[position]["name"]:
            chain.append(chain.pop(position))
            return chain
    raise SystemExit("a chain holds only synchronizer first stages")


def main(flop_path, plan, sync_marker, out_path):
    flops = read_flops(flop_path)
    chains = []
    for entry in plan.split():
        clock, count = entry.split(":")
        members = [f for f in flops if f["clock"] == clock]
        if not members:
            raise SystemExit(f"no flops on clock {clock}")
        for region in bisect(members, int(count)):
            chains.append(keep_sync_off_end(snake(region), sync_marker))

    stray = len(flops) - sum(len(c) for c in chains)
    if stray:
        clocks = sorted({f["clock"] for f in flops})
        raise SystemExit(f"{stray} flops on clocks outside the plan {plan} (found {clocks})")

    with open(out_path, "w") as out:
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain):
                out.write(f"{index}\t{position}\t{flop['name']}\n")
    lengths = [len(c) for c in chains]
    print(f"scan chains: {len(chains)}, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
