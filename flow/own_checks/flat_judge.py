#!/usr/bin/env python3
# ============================================================================
# flat_judge.py  Slack and timed registers of the flat timing figures
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

NUMBERS = ("wns_ps", "tns_ps", "hold_ps")
TEXT = ("mode", "corner", "clocks", "parasitics", "shift_enables")
COUNTS = re.compile(r"registers_(\w+)")
OTHER = re.compile(r"cells|skew_\w+_ps")


def read_figures(path: Path) -> dict:
    """The figures of one mode and corner; any unknown or missing line fails."""
    if not path.is_file():
        raise SystemExit(f"FAIL {path}: missing")
    figures: dict = {"registers": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line '{line}'")
        key, value = parts[0], parts[1].strip()
        count = COUNTS.fullmatch(key)
        try:
            if key in TEXT:
                figures[key] = value
            elif key in NUMBERS:
                figures[key] = float(value)
            elif count:
                figures["registers"][count.group(1)] = int(value)
            elif OTHER.fullmatch(key):
                float(value)
            else:
                raise ValueError(key)
        except ValueError:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line '{line}'")
    missing = [key for key in TEXT + NUMBERS if key not in figures]
    if missing:
        raise SystemExit(f"FAIL {path}: no {', '.join(missing)}")
    if not figures["registers"]:
        raise SystemExit(f"FAIL {path}: no count of timed registers")
    return figures


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Fail when any mode and corner of the flat timing has negative setup or hold "
                    "slack or non-zero TNS, or when shift mode times fewer registers of a clock "
                    "than functional mode at the same corner.")
    parser.add_argument("--modes", nargs="+", required=True, help="modes that must all be present")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must all be present")
    parser.add_argument("--figures", nargs="+", type=Path, required=True, help="MODE_CORNER.figures files")
    args = parser.parse_args()

    found = {}
    for path in args.figures:
        figures = read_figures(path)
        key = (figures["mode"], figures["corner"])
        if key in found:
            raise SystemExit(f"FAIL {path}: {key[0]} {key[1]} given twice")
        found[key] = figures

    failures = 0
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10}  timed registers")
    for mode in args.modes:
        for corner in args.corners:
            figures = found.get((mode, corner))
            if figures is None:
                print(f"FAIL {mode} {corner}: no figures")
                failures += 1
                continue
            counts = " ".join(f"{clock} {count}" for clock, count in sorted(figures["registers"].items()))
            print(f"{mode:<6} {corner:<6} {figures['wns_ps']:>10.1f} {figures['tns_ps']:>10.1f} "
                  f"{figures['hold_ps']:>10.1f}  {counts}")
            if figures["wns_ps"] < 0:
                print(f"FAIL {mode} {corner}: setup slack {figures['wns_ps']:.1f} ps")
                failures += 1
            if figures["tns_ps"] != 0:
                print(f"FAIL {mode} {corner}: TNS {figures['tns_ps']:.1f} ps")
                failures += 1
            if figures["hold_ps"] < 0:
                print(f"FAIL {mode} {corner}: hold slack {figures['hold_ps']:.1f} ps")
                failures += 1
    extra = sorted(set(found) - {(m, c) for m in args.modes for c in args.corners})
    if extra:
        print(f"FAIL figures of modes and corners not asked for: {extra}")
        failures += 1

    # Every other mode must time the registers that functional mode times.
    if "func" not in args.modes:
        print("FAIL functional mode is not among the modes")
        failures += 1
    for corner in args.corners:
        base = found.get(("func", corner))
        if base is None:
            continue
        for mode in args.modes:
            other = found.get((mode, corner))
            if mode == "func" or other is None:
                continue
            for clock, count in sorted(base["registers"].items()):
                timed = other["registers"].get(clock, 0)
                if timed != count:
                    print(f"FAIL {mode} {corner}: {timed} registers of {clock} timed, "
                          f"{count} in functional mode")
                    failures += 1
            for clock in sorted(set(other["registers"]) - set(base["registers"])):
                print(f"FAIL {mode} {corner}: clock {clock} not timed in functional mode")
                failures += 1

    print(f"flat timing: {'FAIL' if failures else 'PASS'} ({failures} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
