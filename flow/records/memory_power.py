#!/usr/bin/env python3
# ============================================================================
# memory_power.py  Gated memory clock power against enabled edges
# ============================================================================

import argparse
import re
import sys

EDGE_PJ = 1.345
CLOCK_GHZ = 1.067

# Clock pins of each memory and the gate that drives each, whose enable's
# time at one in the workload is the share of enabled edges
PORTS = {
    "fakeram7_256x32": ["u_clock_gate"],
    "fakeram_256x128": ["u_clock_gate"],
    "fakeram7_64x256": ["u_clock_gate"],
    "fakeregfile_64x64": ["u_read_gate", "u_write_gate"],
    "fakeregfile_32x46": ["u_read_gate", "u_write_gate"],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_instances(path):
    memories = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"{path}: cannot read '{line.strip()}'")
            if words[1] in PORTS:
                memories[words[0]] = (words[1], float(words[2]))
    if not memories:
        fail(f"{path}: no memory instances")
    return memories


def read_activity(path):
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                duty[match.group(1).replace("\\", "")] = float(match.group(3))
    if not duty:
        fail(f"{path}: no activity lines")
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    args = parser.parse_args()

    memories = read_instances(args.instances)
    duty = read_activity(args.activity)

    print(f"{'memory':44} {'pins':>4} {'enabled':>8} {'expected_mw':>11} {'internal_mw':>11} {'diff':>7}")
    worst = 0.0
    for name in sorted(memories):
        cell, internal_w = memories[name]
        enabled = []
        wrapper = name[:-len(".u_macro")]
        for gate in PORTS[cell]:
            signal = f"{wrapper}.{gate}.u_icg.ENA"
            if signal not in duty:
                fail(f"{signal}: not in the activity")
            enabled.append(duty[signal])
        expected_mw = sum(EDGE_PJ * 2 * CLOCK_GHZ * share for share in enabled)
        internal_mw = internal_w * 1e3
        difference = (internal_mw - expected_mw) / expected_mw if expected_mw else float("inf")
        worst = max(worst, abs(difference))
        shares = "/".join(f"{share:.4f}" for share in enabled)
        print(f"{name:44} {len(enabled):>4} {shares:>8} {expected_mw:>11.3f} {internal_mw:>11.3f} {difference:>+7.1%}")
    print(f"largest difference {worst:.1%}")


if __name__ == "__main__":
    main()
