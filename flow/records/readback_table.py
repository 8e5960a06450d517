#!/usr/bin/env python3
# ============================================================================
# readback_table.py  Hand-off read-back against sign-off, by mode and corner
# ============================================================================

import argparse
import json
import re
import sys

WORST = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)\s*$")
UNIT = re.compile(r"^time unit (\d+(?:\.\d+)?(?:e-?\d+)?)\s*$")


def read_log(path):
    """Worst setup and hold slack (ps) of one read-back session's log."""
    found = {}
    unit = None
    with open(path) as handle:
        for line in handle:
            match = UNIT.match(line.strip())
            if match:
                unit = float(match.group(1))
                continue
            match = WORST.match(line.strip())
            if match:
                kind = "setup" if match.group(1) == "max" else "hold"
                if kind in found:
                    raise ValueError(f"{path}: two worst {kind} slack lines")
                found[kind] = float(match.group(2))
    if unit is None:
        raise ValueError(f"{path}: no time unit line")
    for kind in ("setup", "hold"):
        if kind not in found:
            raise ValueError(f"{path}: no worst {kind} slack line")
        found[kind] *= unit * 1e12
    return found


def read_signoff(path, mode, corner):
    """Sign-off's worst setup and hold slack (ps) for one mode and corner."""
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    found = {}
    for kind in ("setup", "hold"):
        key = f"{kind}_slack_{mode}_{corner}_ns"
        if key not in figures or not isinstance(figures[key], (int, float)):
            raise ValueError(f"{path}: no figure {key}")
        found[kind] = float(figures[key]) * 1000.0
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Tabulate each read-back session's worst slacks against the "
                    "sign-off figures of the same mode and corner (ps).")
    parser.add_argument("--row", action="append", required=True,
                        metavar="REVISION:LEVEL:MODE:CORNER:LOG:REPORT",
                        help="one read-back session and the sign-off report.json of its level")
    parser.add_argument("--limit", type=float, default=1.0,
                        help="difference (ps) above which a row is marked")
    args = parser.parse_args()

    print(f"{'Rev':<4} {'Level':<10} {'Mode':<6} {'Corner':<6} {'Setup,':>9} {'Setup,':>10} {'Diff':>6} "
          f"{'Hold,':>9} {'Hold,':>10} {'Diff':>6}  Over {args.limit:g} ps")
    print(f"{'':<4} {'':<10} {'':<6} {'':<6} {'sign-off':>9} {'read-back':>10} {'':>6} "
          f"{'sign-off':>9} {'read-back':>10} {'':>6}")
    over = 0
    for row in args.row:
        parts = row.split(":")
        if len(parts) != 6:
            sys.exit(f"readback_table: bad row {row!r}")
        revision, level, mode, corner, log, report = parts
        back = read_log(log)
        sign = read_signoff(report, mode, corner)
        cells = []
        marks = []
        for kind in ("setup", "hold"):
            a = sign[kind]
            b = back[kind]
            cells += [f"{a:+9.1f}", f"{b:+10.1f}", f"{b - a:+6.1f}"]
            if abs(b - a) > args.limit:
                marks.append(kind)
        over += bool(marks)
        print(f"{revision.upper():<4} {level:<10} {mode:<6} {corner:<6} {' '.join(cells)}  {', '.join(marks)}")
    print(f"rows: {len(args.row)}, rows with a difference over {args.limit:g} ps: {over}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"readback_table: {error}")
