#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Cell models for every threshold flavor
# ============================================================================

import argparse
import re
from pathlib import Path

FLAVORS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)


def flavored(text, flavor):
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, nargs="+", type=Path)
    parser.add_argument("--clock-gate", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    gate_text = args.clock_gate.read_text()
    gate_body = MODULE.search(gate_text)
    if not gate_body or gate_body.group(1) != "ICGx1_ASAP7_75t_R":
        raise SystemExit(f"{args.clock_gate}: no ICGx1_ASAP7_75t_R module")

    # The kit's clock gates sit on a latch primitive that the simulator
    # refuses. Each one is dropped and the own model takes its name.
    gate_names = []
    parts = ["`timescale 1ns/10ps\n"]
    for path in args.models:
        text = path.read_text()
        if "module" not in text:
            raise SystemExit(f"{path}: no modules")
        gate_names += [name for name in MODULE.findall(text) if name.startswith("ICG")]
        kept = MODULE.sub(lambda m: "" if m.group(1).startswith("ICG") else m.group(0), text)
        for flavor in FLAVORS:
            parts.append(flavored(kept, flavor))

    for name in sorted(set(gate_names)):
        model = gate_body.group(0).replace("ICGx1_ASAP7_75t_R", name, 1)
        for flavor in FLAVORS:
            parts.append(flavored(model, flavor) + "\n")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(parts))
    print(f"cell models: {len(args.models)} files, {len(set(gate_names))} clock gates, flavors {' '.join(FLAVORS)}")


if __name__ == "__main__":
    main()
