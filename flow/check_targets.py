#!/usr/bin/env python3
# ============================================================================
# check_targets.py  Floorplan and scan targets of the placed slice
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PIN_STRIP_UM = 15.0
PIN_LAYER = "M4"
TOP_LAYER = "M5"
SCAN_CHAINS = 8
BANK_MACRO = "fakeram7_256x32"
BANKS = 8
CHAIN_SPREAD = 0.10


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0, "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("INPUT", "OUTPUT"):
                    direction = "outputs" if words[1] == "OUTPUT" else "inputs"
                    masters[name][direction].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(section):
    """Split a DEF section body into its '- name ... ;' statements."""
    text = " ".join(section)
    return [part.split() for part in re.split(r"(?:^|\s);", text) if part.strip().startswith("-")]


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set()}
    sections = defaultdict(list)
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and current is None:
                current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current:
                sections[current].append(line.strip())
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))

    for words in statements(sections["COMPONENTS"]):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}

    for words in statements(sections["PINS"]):
        pin = {"net": None, "use": "SIGNAL", "direction": "INPUT", "layers": set(), "place": None, "box": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
                numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+(\.\d+)?", value)]
                pin["box"] = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["pins"][words[1]] = pin

    for words in statements(sections["NETS"]):
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][words[1]] = ends

    for words in statements(sections["SPECIALNETS"]):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "LAYER"):
                if layer_number(words[index + 1]) is not None:
                    design["special_layers"].add(words[index + 1])
    return design


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

def netlist_cell_area(path, masters):
    area = 0.0
    unknown = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = masters.get(match.group(1))
            if master is None:
                unknown.add(match.group(1))
            elif master["class"] != "BLOCK":
                area += master["width"] * master["height"]
    return area, unknown


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def macro_boxes(design, masters):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK" or component["place"] is None:
            continue
        x, y, orient, _ = component["place"]
        width, height = master["width"], master["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height, orient, component["master"])
    return boxes


def core_box(design):
    units = design["units"]
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = sorted({row[1] for row in design["rows"]})
    row_height = min((b - a for a, b in zip(ys, ys[1:])), default=0.0)
    return (min(xs) / units, ys[0] / units, max(xs) / units, (ys[-1] + row_height) / units)


def check_utilization(design, masters, synth):
    # Utilization counts the macros with the cells, as the floorplan is sized.
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes(design, masters).values())
    start_area, unknown = netlist_cell_area(synth, masters)
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                      for c in design["components"].values()
                      if c["master"] in masters and masters[c["master"]]["class"] != "BLOCK")
    start = (start_area + macro_area) / core_area
    placed = (placed_area + macro_area) / core_area
    faults = [f"cell {name} has no LEF" for name in sorted(unknown)]
    if abs(start - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"start utilization {start:.3f}, target {START_UTILIZATION:.2f} +- {UTILIZATION_TOLERANCE:.2f}")
    return faults, f"start {start:.3f}, placed {placed:.3f} of a {core_area:.0f} um2 core"


def check_keepouts(design, masters):
    die = [value / design["units"] for value in design["die"]]
    core = core_box(design)
    boxes = macro_boxes(design, masters)
    faults = []
    for name, box in sorted(boxes.items()):
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"macro {name} lies outside the core")
        if die[2] - box[2] < PIN_STRIP_UM - 1e-6:
            faults.append(f"macro {name} is {die[2] - box[2]:.2f} um from the pin edge (strip {PIN_STRIP_UM} um)")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"macros {first} and {second} overlap")
    strip = min((die[2] - box[2] for box in boxes.values()), default=die[2] - die[0])
    return faults, f"{len(boxes)} macros, free strip {strip:.2f} um"


def check_pins(design):
    die = design["die"]
    faults = []
    signals = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        if pin["place"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if pin["layers"] != {PIN_LAYER}:
            faults.append(f"pin {name} is on {','.join(sorted(pin['layers']))}, not {PIN_LAYER}")
        reach = max((abs(value) for value in pin["box"][0::2]), default=0.0) if pin["box"] else 0.0
        edge = pin["place"][0] + reach
        if abs(edge - die[2]) > 1e-6:
            faults.append(f"pin {name} is not on the east edge (x {edge / design['units']:.3f} um)")
    return faults, f"{signals} signal pins"


def check_orientation(design, masters):
    boxes = macro_boxes(design, masters)
    faults = []
    banks = defaultdict(int)
    for name, box in sorted(boxes.items()):
        orient = box[4]
        if orient not in ("N", "FN"):
            faults.append(f"macro {name} is placed {orient}, not R0 or MY")
        if box[5] == BANK_MACRO:
            banks[orient] += 1
    if sum(banks.values()) != BANKS or banks["N"] != banks["FN"]:
        faults.append(f"banks R0 {banks['N']}, MY {banks['FN']}; expected {BANKS // 2} of each in facing pairs")
    return faults, f"banks R0 {banks['N']}, MY {banks['FN']}"


def check_chains(design, masters):
    components = design["components"]

    def is_scan(master):
        return master in masters and {"SI", "SE"} <= masters[master]["inputs"]

    def is_flop(master):
        return master in masters and "CLK" in masters[master]["inputs"] and not master.startswith("ICG")

    driver_of = {}
    reader_of = defaultdict(list)
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            master = components.get(inst, {}).get("master")
            if master in masters and pin in masters[master]["outputs"]:
                driver_of[net] = (inst, pin)
            else:
                reader_of[net].append((inst, pin))
    net_of = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            net_of[inst, pin] = net

    faults = []
    flops = [name for name, c in components.items() if is_flop(c["master"])]
    plain = [name for name in flops if not is_scan(components[name]["master"])]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, for example {plain[0]}")

    on_chain = set()
    lengths = []
    for index in range(SCAN_CHAINS):
        port = f"scan_out[{index}]"
        net = design["pins"].get(port, {}).get("net")
        if net is None:
            faults.append(f"{port} is missing")
            continue
        length = 0
        seen = set()
        while True:
            source = driver_of.get(net)
            if source is None:
                faults.append(f"chain {index} breaks at net {net}")
                break
            inst, pin = source
            if inst == "PIN":
                if pin != f"scan_in[{index}]":
                    faults.append(f"chain {index} starts at {pin}")
                break
            if inst in seen:
                faults.append(f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            master = components[inst]["master"]
            if is_scan(master):
                length += 1
                on_chain.add(inst)
                net = net_of.get((inst, "SI"))
            elif not masters[master]["inputs"]:
                faults.append(f"chain {index} is tied off at {inst} ({master})")
                break
            elif len(masters[master]["inputs"]) == 1:
                net = net_of.get((inst, next(iter(masters[master]["inputs"]))))
            else:
                faults.append(f"chain {index} passes through {inst} ({master})")
                break
            if net is None:
                faults.append(f"chain {index} has an open scan input at {inst}")
                break
        lengths.append(length)
    scan = [name for name in flops if is_scan(components[name]["master"])]
    loose = [name for name in scan if name not in on_chain]
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, for example {loose[0]}")
    if lengths and min(lengths) < (1 - CHAIN_SPREAD) * max(lengths):
        faults.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    return faults, f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"


def check_layers(design, signal_layers):
    faults = []
    top = layer_number(TOP_LAYER)
    used = set(design["special_layers"])
    for pin in design["pins"].values():
        used |= pin["layers"]
    for layer in sorted(used):
        if layer_number(layer) is not None and layer_number(layer) > top:
            faults.append(f"layer {layer} is used above {TOP_LAYER}")
    if not signal_layers:
        faults.append("the flow gives no signal routing layers")
    else:
        highest = signal_layers.split("-")[-1]
        if layer_number(highest) is None or layer_number(highest) > top:
            faults.append(f"signal routing reaches {highest}, above {TOP_LAYER}")
    return faults, f"layers in use {','.join(sorted(used, key=lambda name: layer_number(name) or 0))}, signal {signal_layers or 'not given'}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed slice to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the start utilization")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--signal-layers", default="", help="signal routing layers of the flow, for example M2-M5")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)

    checks = [
        ("utilization", check_utilization(design, masters, args.synth)),
        ("keep-outs", check_keepouts(design, masters)),
        ("pin sides", check_pins(design)),
        ("macro orientation", check_orientation(design, masters)),
        ("scan chains", check_chains(design, masters)),
        ("routing layers", check_layers(design, args.signal_layers)),
    ]

    failed = 0
    for name, (faults, summary) in checks:
        print(f"{'FAIL' if faults else 'PASS'}  {name:<18} {summary}")
        for fault in faults[:20]:
            print(f"        {fault}")
        if len(faults) > 20:
            print(f"        and {len(faults) - 20} more")
        failed += bool(faults)
    print(f"{len(checks)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
