#!/usr/bin/env python3
# ============================================================================
# self_loop.py  A netlist copy in which one register feeds itself
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Write a copy of a netlist in which the data input of one register is driven by "
                    "that register's own output, so that the register takes no reset and keeps an "
                    "unknown start value. Used as the bad input of the four-state reset check.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--register", required=True,
                        help="the register's name in the RTL, as the instance name starts "
                             "(for example u_intake.hit_ready_q)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    # An instance: CELL \NAME$... (.PIN(NET), ...);
    pattern = re.compile(r"^ (\w+) \\" + re.escape(args.register) + r"\$\S*\s+\(([^;]*)\);", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} instances of register {args.register} in {args.netlist}, not 1")
    match = matches[0]
    body = match.group(2)
    outputs = re.findall(r"\.(QN|Q)\(([^)]*)\)", body)
    data = re.findall(r"\.D\(([^)]*)\)", body)
    if len(outputs) != 1 or len(data) != 1:
        raise SystemExit(f"register {args.register} ({match.group(1)}) has {len(data)} D and "
                         f"{len(outputs)} Q or QN pins, not 1 each")
    pin, net = outputs[0]
    new_body = re.sub(r"\.D\([^)]*\)", f".D({net})", body)
    args.out.write_text(text[:match.start(2)] + new_body + text[match.end(2):])
    print(f"{args.register}: {match.group(1)} D now {net} ({pin}), was {data[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
