#!/usr/bin/env python3
# ============================================================================
# scan_check.py  Scan chain trace and flush judgement
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
FLUSH_MARGIN = 256


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def clock_root(module, net):
    """Port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(200):
        if module.is_input(net):
            return net
        if net not in module.drivers:
            return f"undriven {net}"
        instance, pin = module.drivers[net]
        master, connections = module.instances[instance]
        if PASS_CELL.match(master) or INVERT_CELL.match(master):
            net = connections["A"][0]
        elif CLOCK_GATE.match(master):
            net = connections["CLK"][0]
        else:
            return f"{master}/{pin}"
    return f"no port behind {net}"


def trace_chain(modules, module, out_net):
    """Walk back from a scan output to a scan input port. Each element is
    (kind, name, detail); a fault ends the walk."""
    elements = []
    inversions = 0
    net = out_net
    for _ in range(1_000_000):
        if module.is_input(net):
            return {"input": net, "elements": elements, "inversions": inversions, "fault": None}
        if net.startswith("const:"):
            return {"input": None, "elements": elements, "inversions": inversions,
                    "fault": f"tied to {net[6:]}"}
        if net not in module.drivers:
            return {"input": None, "elements": elements, "inversions": inversions,
                    "fault": f"net {net} has no driver"}
        instance, pin = module.drivers[net]
        master, connections = module.instances[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            elements.append(("flop", instance, clock_root(module, connections["CLK"][0])))
            inversions += 1
            net = connections.get("SI", ["const:open"])[0]
        elif PASS_CELL.match(master):
            net = connections["A"][0]
        elif INVERT_CELL.match(master):
            inversions += 1
            net = connections["A"][0]
        elif master in modules and pin.startswith("scan_out["):
            child = modules[master]
            inner = summarize(modules, child, pin)
            if inner["fault"]:
                return {"input": None, "elements": elements, "inversions": inversions,
                        "fault": f"inside {instance} ({pin}): {inner['fault']}"}
            elements.append(("block", instance, {"out": pin, "in": inner["input"],
                                                 "length": len(inner["flops"]),
                                                 "clocks": inner["clocks"]}))
            inversions += inner["inversions"]
            bit = int(inner["input"].split("[")[1].rstrip("]"))
            net = connections["scan_in"][bit]
        else:
            return {"input": None, "elements": elements, "inversions": inversions,
                    "fault": f"runs through {master} {instance}/{pin}"}
    raise SystemExit(f"chain from {out_net} does not end")


def summarize(modules, module, out_net):
    walk = trace_chain(modules, module, out_net)
    flops = [name for kind, name, _ in walk["elements"] if kind == "flop"]
    clocks = sorted({detail for kind, _, detail in walk["elements"] if kind == "flop"})
    blocks = [detail | {"instance": name} for kind, name, detail in walk["elements"] if kind == "block"]
    for block in blocks:
        clocks = sorted(set(clocks) | {f"{block['instance']}:{clock}" for clock in block["clocks"]})
    walk.update(flops=flops, clocks=clocks, blocks=blocks)
    return walk


def trace(args):
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    netlist.bind_drivers(modules)
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    chains = top.ports["scan_out"][1]
    if chains != len(args.clocks):
        raise SystemExit(f"{args.top} has {chains} scan outputs, the plan names {len(args.clocks)}")

    all_flops = {}
    for name, module in modules.items():
        all_flops[name] = {instance for instance, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    block_instances = {instance: master for instance, (master, _) in top.instances.items() if master in modules}
    expected_total = len(all_flops[args.top]) + sum(len(all_flops[master]) for master in block_instances.values())

    plan = {}
    if args.plan:
        for line in Path(args.plan).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                raise SystemExit(f"{args.plan}: unparsed line '{line}'")
            plan[int(fields[0])] = plan.get(int(fields[0]), 0) + 1

    results = []
    covered = {}
    for chain in range(chains):
        walk = summarize(modules, top, f"scan_out[{chain}]")
        faults = []
        if walk["fault"]:
            faults.append(walk["fault"])
        elif walk["input"] != f"scan_in[{chain}]":
            faults.append(f"starts at {walk['input']}")
        own_clocks = {clock for clock in walk["clocks"] if ":" not in clock}
        if walk["flops"] and own_clocks != {args.clocks[chain]}:
            faults.append(f"own flops on {sorted(own_clocks)}, not {args.clocks[chain]}")
        for block in walk["blocks"]:
            port_clock = clock_root(top, top.instances[block["instance"]][1]["core_clk"][0])
            if block["clocks"] != ["core_clk"] or port_clock != args.clocks[chain]:
                faults.append(f"{block['instance']} chain clocked by {block['clocks']} from {port_clock}")
            if block["out"] != f"scan_out[{chain}]" or block["in"] != f"scan_in[{chain}]":
                faults.append(f"passes {block['instance']} from {block['in']} to {block['out']}")
        if args.through_blocks and args.clocks[chain] == "core_clk":
            passed = sorted(block["instance"] for block in walk["blocks"])
            if passed != sorted(block_instances):
                faults.append(f"passes blocks {passed or 'none'}, not {sorted(block_instances)}")
        if plan and len(walk["flops"]) != plan.get(chain, 0):
            faults.append(f"{len(walk['flops'])} own flops, the stitch plan has {plan.get(chain, 0)}")
        for flop in walk["flops"]:
            covered[flop] = covered.get(flop, 0) + 1
        length = len(walk["flops"]) + sum(block["length"] for block in walk["blocks"])
        results.append({"chain": chain, "length": length, "inversions": walk["inversions"],
                        "own_flops": len(walk["flops"]), "blocks": walk["blocks"], "faults": faults})

    structure_faults = []
    missing = all_flops[args.top] - set(covered)
    twice = [flop for flop, count in covered.items() if count > 1]
    if missing:
        structure_faults.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    if twice:
        structure_faults.append(f"{len(twice)} scan flops on two chains")
    traced_total = sum(result["length"] for result in results)

    # A broken chain traces short, so the flush is at least as long as an
    # even share of all flops.
    longest = max(max(result["length"] for result in results), expected_total // chains)
    report = {"top": args.top, "chains": results, "expected_flops": expected_total,
              "traced_flops": traced_total, "faults": structure_faults, "cycles": longest + FLUSH_MARGIN}
    Path(args.out).write_text(json.dumps(report, indent=1))
    Path(args.cycles).write_text(f"{report['cycles']}\n")
    print(f"{args.top}: {chains} chains traced, {traced_total} of {expected_total} scan flops, "
          f"flush of {report['cycles']} cycles")


# ----------------------------------------------------------------------------
# Flush
# ----------------------------------------------------------------------------

def read_flush(path, chains):
    outputs = [[] for _ in range(chains)]
    inputs = [[] for _ in range(chains)]
    for number, line in enumerate(Path(path).read_text().splitlines()):
        fields = line.split()
        if len(fields) != chains + 1 or int(fields[0]) != number or \
                any(len(field) != 2 or field[1] not in "01" for field in fields[1:]):
            raise SystemExit(f"{path}: unparsed line {number + 1} '{line[:60]}'")
        for chain, field in enumerate(fields[1:]):
            outputs[chain].append(field[0])
            inputs[chain].append(field[1])
    return outputs, inputs


def measure(outputs, inputs):
    """Smallest delay n with the output equal to the input of n lines
    before, or its complement, on every known line from n on."""
    seen = "".join(outputs)
    sent = "".join(inputs)
    complement = sent.translate(str.maketrans("01", "10"))
    for delay in range(len(seen) - FLUSH_MARGIN + 1):
        tail = seen[delay:]
        if tail == sent[:len(tail)]:
            return delay, 0
        if tail == complement[:len(tail)]:
            return delay, 1
    return None, None


def judge(args):
    report = json.loads(Path(args.trace).read_text())
    chains = report["chains"]
    outputs, inputs = read_flush(args.flush, len(chains))
    lines = []
    for result, chain_out, chain_in in zip(chains, outputs, inputs):
        faults = list(result["faults"])
        delay, polarity = measure(chain_out, chain_in)
        expected_polarity = result["inversions"] % 2
        if delay is None:
            faults.append("flushed data never matches the input")
        else:
            if delay != result["length"]:
                faults.append(f"flush shows {delay} flops")
            if polarity != expected_polarity:
                faults.append(f"flush {'inverts' if polarity else 'keeps'} the data, the chain has "
                              f"{result['inversions']} inversions")
        blocks = f", {result['own_flops']} own + {len(result['blocks'])} blocks" if result["blocks"] else ""
        figure = f"length {result['length']}{blocks}, flush {delay if delay is not None else '-'}, " \
                 f"{'inverting' if expected_polarity else 'non-inverting'}"
        lines.append((f"scan_chain_{result['chain']}", figure, faults))

    total = f"{report['traced_flops']} of {report['expected_flops']} scan flops on chains"
    lines.append(("scan_coverage", total, list(report["faults"]) +
                  ([] if report["traced_flops"] == report["expected_flops"] else ["flops off chains"])))

    failed = 0
    for name, figure, faults in lines:
        verdict = "FAIL" if faults else "PASS"
        failed += bool(faults)
        print(f"{name:<16} {figure:<58} {verdict}")
        for fault in faults:
            print(f"  {fault}")
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--netlist", nargs="+", required=True)
    tracer.add_argument("--top", required=True)
    tracer.add_argument("--clocks", nargs="+", required=True, help="clock of each chain")
    tracer.add_argument("--plan")
    tracer.add_argument("--through-blocks", action="store_true", help="core_clk chains pass every block")
    tracer.add_argument("--out", required=True)
    tracer.add_argument("--cycles", required=True)
    judger = commands.add_parser("judge")
    judger.add_argument("--trace", required=True)
    judger.add_argument("--flush", required=True)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            trace(args)
            return 0
        return judge(args)
    except netlist.NetlistError as error:
        print(f"scan check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
