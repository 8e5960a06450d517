#!/usr/bin/env python3
# ============================================================================
# late_clock.py  A netlist copy with one instance's clock pin made late
# ============================================================================
#
# The bad input of the flat skew check: the named instance's clock pin is fed
# through a chain of buffers, so that its registers arrive later than the
# rest of the unit by the chain's delay.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--cell", required=True, help="buffer cell with pins A and Y")
    parser.add_argument("--buffers", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(rf"^module {re.escape(args.module)}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"module {args.module} not found")
    body = module.group(0)
    connection = re.compile(rf"(\b\w+\s+{re.escape(args.instance)}\s*\(.*?\.{re.escape(args.pin)}\()([^)]+)(\))", re.S)
    found = connection.search(body)
    if not found:
        sys.exit(f"{args.instance}/{args.pin} not found in {args.module}")
    source = found.group(2).strip()

    nets = [source] + [f"late_clock_net_{k}" for k in range(args.buffers)]
    chain = "".join(f" wire {net};\n" for net in nets[1:])
    chain += "".join(f" {args.cell} late_clock_buffer_{k} (.A({nets[k]}), .Y({nets[k + 1]}));\n"
                     for k in range(args.buffers))
    body = connection.sub(lambda m: m.group(1) + nets[-1] + m.group(3), body, count=1)
    body = body[:body.rindex("endmodule")] + chain + "endmodule"
    Path(args.out).write_text(text[:module.start()] + body + text[module.end():])
    print(f"{args.instance}/{args.pin}: {source} through {args.buffers} x {args.cell}")


if __name__ == "__main__":
    main()
