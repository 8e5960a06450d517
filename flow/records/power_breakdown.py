#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power by kind, unit and threshold voltage
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"^fake")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|input|output|remap|gate_clone|max_length|place)\d")
HOLD = re.compile(r"^hold\d")

KINDS = ["memories", "clock tree", "clock gates", "flops", "lockup latches", "hold buffers before SI",
         "hold buffers before D", "hold buffers, other", "slew and timing buffers", "synthesized logic"]


def parse_netlist(path):
    text = open(path).read()
    body = text[text.find(");", text.find("module")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        cells[name.lstrip("\\").replace("\\", "")] = (master, connections)
    return cells


def output_pin(master, pin):
    return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L") or (MACRO.match(master) and pin.startswith("rd_out"))


def classify(cells, clock_port):
    loads = defaultdict(list)
    drives = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if output_pin(master, pin):
                drives[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network from the port through buffers and gates
    clock_cells = set()
    gate_cells = set()
    frontier = [clock_port]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, connections = cells[name]
            if CLOCK_GATE.match(master) and pin == "CLK":
                gate_cells.add(name)
                frontier.append(connections.get("GCLK", ""))
            elif BUFFER.match(master) and pin == "A":
                clock_cells.add(name)
                frontier.append(connections.get("Y", ""))

    # Hold buffers by the pin that their chain ends on
    def hold_sink(name, depth=0):
        master, connections = cells[name]
        for pin_name, net in connections.items():
            if not output_pin(master, pin_name):
                continue
            for load, pin in loads[net]:
                if HOLD.match(load) and depth < 64:
                    return hold_sink(load, depth + 1)
                if pin == "SI":
                    return "SI"
                if pin == "D":
                    return "D"
        return "other"

    kind = {}
    for name, (master, _) in cells.items():
        leaf = name.split(".")[-1].split("/")[-1]
        if PHYSICAL.match(master):
            continue
        if MACRO.match(master):
            kind[name] = "memories"
        elif name in clock_cells:
            kind[name] = "clock tree"
        elif name in gate_cells or CLOCK_GATE.match(master):
            kind[name] = "clock gates"
        elif FLOP.match(master):
            kind[name] = "flops"
        elif LATCH.match(master):
            kind[name] = "lockup latches"
        elif HOLD.match(leaf):
            sink = hold_sink(name)
            kind[name] = {"SI": "hold buffers before SI", "D": "hold buffers before D"}.get(sink, "hold buffers, other")
        elif REPAIR.match(leaf):
            kind[name] = "slew and timing buffers"
        else:
            kind[name] = "synthesized logic"
    return kind


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind, unit and threshold voltage")
    parser.add_argument("instances", help="sign-off power table (power/instances.tsv)")
    parser.add_argument("netlist", help="sign-off layout netlist (layout/final.v)")
    parser.add_argument("report", help="sign-off report.json")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    figures = json.load(open(arguments.report))["figures"]
    cells = parse_netlist(arguments.netlist)
    kind = classify(cells, arguments.clock)

    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    by_vt = defaultdict(lambda: [0, 0.0])
    total = [0.0, 0.0, 0.0, 0.0]
    unknown = []
    rows = 0
    for line in open(arguments.instances):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        rows += 1
        name, master = fields[0], fields[1]
        internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:6])
        if PHYSICAL.match(master) or TIE.match(master):
            continue
        if name not in kind:
            unknown.append(name)
            continue
        entry = by_kind[kind[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
        for index, value in enumerate((internal, switching, leakage, power)):
            total[index] += value
        unit = name.split(".")[0] if "." in name else "slice level"
        if kind[name] in ("clock tree", "hold buffers before SI", "hold buffers before D",
                          "hold buffers, other", "slew and timing buffers") and unit == "slice level":
            unit = "slice level (layout cells)"
        by_unit[unit][0] += 1
        by_unit[unit][1] += power
        vt = "memory" if MACRO.match(master) else master.rsplit("_", 1)[-1]
        by_vt[vt][0] += 1
        by_vt[vt][1] += power

    if rows == 0 or unknown:
        print(f"error: {rows} rows read, {len(unknown)} instances not in the netlist (first: {unknown[:3]})",
              file=sys.stderr)
        return 1

    fixed = figures["macro_power_mw"] - by_kind["memories"][4]
    print("Sign-off figures (mW)\n")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"  {key:24s} {figures[key]:9.3f}")
    print(f"  {'memories, fixed share':24s} {fixed:9.3f}")
    print(f"  {'instance table total':24s} {total[3]:9.3f}")

    print("\nBy kind (mW)\n")
    print(f"  {'kind':28s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    signoff_total = figures["power_mw"]
    for name in KINDS:
        count, internal, switching, leakage, power = by_kind[name]
        print(f"  {name:28s} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {power:8.3f} "
              f"{100 * power / signoff_total:5.1f}%")
    print(f"  {'memories, fixed share':28s} {'':6s} {'':9s} {'':9s} {'':8s} {fixed:8.3f} "
          f"{100 * fixed / signoff_total:5.1f}%")

    print("\nBy unit (mW)\n")
    for unit, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:28s} {count:6d} {power:8.3f}")

    print("\nBy threshold voltage, memories aside (mW)\n")
    logic = sum(power for vt, (count, power) in by_vt.items() if vt != "memory")
    for vt, (count, power) in sorted(by_vt.items(), key=lambda item: -item[1][1]):
        if vt == "memory":
            continue
        print(f"  {vt:6s} {count:6d} cells {power:8.3f}  {100 * power / logic:5.1f}% of power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
