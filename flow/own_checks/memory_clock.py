#!/usr/bin/env python3
# ============================================================================
# memory_clock.py  Memory clock arrival tolerance and judgement
# ============================================================================

import argparse
import sys
from pathlib import Path

MEASURE_COLUMNS = ["level", "run", "corner", "pin", "memory", "arrival_ps", "slew_ps",
                   "setup_in_ps", "setup_out_ps", "hold_in_ps", "hold_out_ps",
                   "registers", "register_mean_ps", "register_spread_ps"]
MEASURE_FIGURES = MEASURE_COLUMNS[5:]
TOLERANCE_COLUMNS = ["level", "pin", "ss_earlier_ps", "ss_later_ps", "ff_earlier_ps", "ff_later_ps"]

# Margins kept on the base slacks, ps
SETUP_MARGIN = 5.0
HOLD_MARGIN = 3.0


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if value != value or abs(value) > 1e6:
        raise Unreadable(f"{where}: '{text}' is not a timed value")
    return value


def table_lines(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return [(index, line) for index, line in enumerate(lines, 1) if line and not line.startswith("#")]


def read_measurement(path, corner):
    lines = table_lines(path)
    if not lines or lines[0][1].split("\t") != MEASURE_COLUMNS:
        raise Unreadable(f"{path}: the header is not {' '.join(MEASURE_COLUMNS)}")
    rows = {}
    for line_number, line in lines[1:]:
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(MEASURE_COLUMNS):
            raise Unreadable(f"{where}: {len(fields)} fields, not {len(MEASURE_COLUMNS)}")
        row = dict(zip(MEASURE_COLUMNS, fields))
        for name in MEASURE_FIGURES:
            row[name] = number(row[name], f"{where} {name}")
        if row["corner"] != corner:
            raise Unreadable(f"{where}: corner {row['corner']}, where {corner} was given")
        if row["pin"] in rows:
            raise Unreadable(f"{where}: {row['pin']} is listed twice")
        rows[row["pin"]] = row
    if not rows:
        raise Unreadable(f"{path}: no memory clock pin")
    levels = {row["level"] for row in rows.values()}
    runs = {row["run"] for row in rows.values()}
    if len(levels) != 1 or len(runs) != 1:
        raise Unreadable(f"{path}: rows of several levels or runs ({' '.join(sorted(levels | runs))})")
    return rows


def level_of(rows):
    return next(iter(rows.values()))["level"]


def run_of(rows):
    return next(iter(rows.values()))["run"]


def read_tolerance(path):
    lines = table_lines(path)
    if not lines or lines[0][1].split("\t") != TOLERANCE_COLUMNS:
        raise Unreadable(f"{path}: the header is not {' '.join(TOLERANCE_COLUMNS)}")
    rows = {}
    for line_number, line in lines[1:]:
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(TOLERANCE_COLUMNS):
            raise Unreadable(f"{where}: {len(fields)} fields, not {len(TOLERANCE_COLUMNS)}")
        row = dict(zip(TOLERANCE_COLUMNS, fields))
        for name in TOLERANCE_COLUMNS[2:]:
            row[name] = number(row[name], f"{where} {name}")
            if row[name] < 0:
                raise Unreadable(f"{where}: {name} is negative")
        key = (row["level"], row["pin"])
        if key in rows:
            raise Unreadable(f"{where}: {row['pin']} is listed twice")
        rows[key] = row
    if not rows:
        raise Unreadable(f"{path}: no memory clock pin")
    return rows


# ----------------------------------------------------------------------------
# Tolerance
# ----------------------------------------------------------------------------

def tolerance(args):
    lines = []
    runs = []
    for slow_path, fast_path in (args.slice_base, args.top_base):
        slow = read_measurement(slow_path, "SS")
        fast = read_measurement(fast_path, "FF")
        if (level_of(slow), run_of(slow)) != (level_of(fast), run_of(fast)):
            raise Unreadable(f"{slow_path} and {fast_path} are of different levels or runs")
        if slow.keys() != fast.keys():
            raise Unreadable(f"{slow_path} and {fast_path} list different pins: "
                             f"{' '.join(sorted(slow.keys() ^ fast.keys()))}")
        runs.append(run_of(slow))

        # A later clock at FF takes from the hold slack into the memory and
        # an earlier one from the hold slack out of it. At SS an earlier clock
        # takes from the setup slack into the memory and a later one from the
        # setup slack out of it.
        for pin in sorted(slow):
            allowed = [slow[pin]["setup_in_ps"] - SETUP_MARGIN, slow[pin]["setup_out_ps"] - SETUP_MARGIN,
                       fast[pin]["hold_out_ps"] - HOLD_MARGIN, fast[pin]["hold_in_ps"] - HOLD_MARGIN]
            if min(allowed) < 0:
                raise Unreadable(f"{pin} in {run_of(slow)} has less slack than its margin, so no window can be set")
            lines.append("\t".join([level_of(slow), pin] + [f"{value:.2f}" for value in allowed]))

    text = [
        f"# Generated by memory_clock.py tolerance from the sign-off runs {' and '.join(runs)}, func mode.",
        "# Commit it with its generator, and regenerate it when a base run changes.",
        "# Allowed shift of each memory clock arrival against the base, ps:",
        f"#   earlier at SS  setup slack into the memory less {SETUP_MARGIN:g}",
        f"#   later at SS    setup slack out of the memory less {SETUP_MARGIN:g}",
        f"#   earlier at FF  hold slack out of the memory less {HOLD_MARGIN:g}",
        f"#   later at FF    hold slack into the memory less {HOLD_MARGIN:g}",
        "\t".join(TOLERANCE_COLUMNS),
    ] + lines
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"{len(lines)} pins written to {args.out}")
    return 0


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(args):
    allowed = read_tolerance(args.tolerance)
    measured = {
        ("base", "SS"): read_measurement(args.base[0], "SS"),
        ("base", "FF"): read_measurement(args.base[1], "FF"),
        ("revision", "SS"): read_measurement(args.revision[0], "SS"),
        ("revision", "FF"): read_measurement(args.revision[1], "FF"),
    }
    levels = {level_of(rows) for rows in measured.values()}
    if len(levels) != 1:
        raise Unreadable(f"the measurements are of several levels: {' '.join(sorted(levels))}")
    level = levels.pop()
    pins = sorted(pin for pin_level, pin in allowed if pin_level == level)
    if not pins:
        raise Unreadable(f"{args.tolerance} has no pin of {level}")

    problems = []
    for (side, corner), rows in measured.items():
        for pin in pins:
            if pin not in rows:
                problems.append(f"MISSING {pin} in the {side} at {corner} ({run_of(rows)})")
        for pin in sorted(set(rows) - set(pins)):
            problems.append(f"UNKNOWN {pin} in the {side} at {corner} ({run_of(rows)}) has no tolerance")

    print(f"Memory clock arrival of {level}: {run_of(measured['revision', 'SS'])} against {run_of(measured['base', 'SS'])}")
    print()
    header = f"{'pin':<40} {'corner':<6} {'base_ps':>8} {'revision_ps':>11} {'shift_ps':>9} {'window_ps':>19}  result"
    print(header)
    print("-" * len(header))
    failed = 0
    judged = [pin for pin in pins if all(pin in rows for rows in measured.values())]
    for pin in judged:
        limits = allowed[level, pin]
        for corner, earlier, later in (("SS", "ss_earlier_ps", "ss_later_ps"), ("FF", "ff_earlier_ps", "ff_later_ps")):
            base = measured["base", corner][pin]["arrival_ps"]
            revision = measured["revision", corner][pin]["arrival_ps"]
            shift = round(revision - base, 2)
            inside = -limits[earlier] <= shift <= limits[later]
            failed += not inside
            window = f"{-limits[earlier]:+.2f}..{limits[later]:+.2f}"
            print(f"{pin:<40} {corner:<6} {base:8.2f} {revision:11.2f} {shift:+9.2f} {window:>19}  "
                  f"{'PASS' if inside else 'FAIL'}")

    # The advance is the mean register arrival less the memory pin's, on the
    # same side of each corner.
    print()
    print("Advance of each memory clock pin on the mean register arrival, ps")
    print()
    header = f"{'pin':<40} {'base_SS':>8} {'revision_SS':>11} {'base_FF':>8} {'revision_FF':>11}"
    print(header)
    print("-" * len(header))
    for pin in judged:
        advances = [rows[pin]["register_mean_ps"] - rows[pin]["arrival_ps"] for rows in
                    (measured["base", "SS"], measured["revision", "SS"], measured["base", "FF"], measured["revision", "FF"])]
        print(f"{pin:<40} {advances[0]:8.2f} {advances[1]:11.2f} {advances[2]:8.2f} {advances[3]:11.2f}")
    for (side, corner), rows in measured.items():
        first = next(iter(rows.values()))
        print(f"  {side:<8} {corner}: {int(first['registers'])} registers, mean {first['register_mean_ps']:.2f}, "
              f"spread {first['register_spread_ps']:.2f}")

    print()
    for problem in problems:
        print(problem)
    print(f"{len(judged)} pins judged at SS and FF, {failed} outside their window, {len(problems)} not judged")
    return 1 if failed or problems else 0


def main():
    parser = argparse.ArgumentParser(description="Memory clock arrival tolerance and judgement")
    commands = parser.add_subparsers(dest="command", required=True)

    derive = commands.add_parser("tolerance", help="derive the allowed shifts from the base measurements")
    derive.add_argument("--slice-base", nargs=2, required=True, metavar=("SS", "FF"))
    derive.add_argument("--top-base", nargs=2, required=True, metavar=("SS", "FF"))
    derive.add_argument("--out", required=True)

    compare = commands.add_parser("judge", help="judge a revision's arrivals against the base")
    compare.add_argument("--tolerance", required=True)
    compare.add_argument("--base", nargs=2, required=True, metavar=("SS", "FF"))
    compare.add_argument("--revision", nargs=2, required=True, metavar=("SS", "FF"))

    args = parser.parse_args()
    try:
        return tolerance(args) if args.command == "tolerance" else judge(args)
    except Unreadable as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
