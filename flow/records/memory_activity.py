#!/usr/bin/env python3
# ============================================================================
# memory_activity.py  Enabled share of each memory clock gate on the workload
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ICG = re.compile(r"\b(ICG\w+_ASAP7_75t_[LRS]+L?)\s+\w+\s*\(")
LINE = re.compile(r"^MEMORY_ACTIVITY pin (\S+) (\w+) (\d+) (\d+) (\d+)$")
WINDOW = re.compile(r"^MEMORY_ACTIVITY window (\d+)$")

CELL_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA || SE;

  assign GCLK = CLK && enable_latch;

endmodule

"""

# Slice memory wrappers by path below the slice, with their pins
SLICE_PINS = [(f"u_texel.g_bank[{bank}].u_bank.u_activity", f"bank {bank}", "clk") for bank in range(8)] + [
    ("u_tag.g_tags[0].u_tags.u_read_activity", "tag 0", "rclk"),
    ("u_tag.g_tags[1].u_tags.u_read_activity", "tag 1", "rclk"),
    ("u_tag.g_tags[0].u_tags.u_write_activity", "tag 0", "wclk"),
    ("u_tag.g_tags[1].u_tags.u_write_activity", "tag 1", "wclk"),
    ("u_queue.u_tap_array.u_read_activity", "queue tap", "rclk"),
    ("u_queue.u_line_array.u_read_activity", "queue line", "rclk"),
    ("u_queue.u_tap_array.u_write_activity", "queue tap", "wclk"),
    ("u_queue.u_line_array.u_write_activity", "queue line", "wclk"),
]
TOP_PINS = [
    ("u_intake.u_descriptor_ram.u_activity", "descriptors", "clk"),
    ("u_fill.u_staging_low.u_activity", "staging low", "clk"),
    ("u_fill.u_staging_high.u_activity", "staging high", "clk"),
]
SLICES = [f"u_slice{index}" for index in range(4)]


def cell_models(files, path):
    names = set()
    for name in files:
        names.update(ICG.findall(Path(name).read_text()))
    if not names:
        sys.exit("memory_activity: no clock gate cell found in the design files")
    path.write_text("".join(CELL_MODEL.format(name=name) for name in sorted(names)))


def build(arguments, design, out):
    models = out / "cells.sv"
    cell_models(design["files"], models)
    sources = [str(models)] + sorted(str(path) for path in Path(arguments.macros).glob("*.sv")) \
        + design["files"] + design["bench"]["files"] + [arguments.bind]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "--Mdir", str(out / "obj"), "-o", "activity", "--build-jobs", str(arguments.jobs)] + sources
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"memory_activity: the build failed, see {out / 'build.log'}")
    return out / "obj" / "activity"


def run(binary, design, plusargs, out):
    period = design["clocks"][0]["period_ns"]
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines:
        sys.exit(f"memory_activity: the workload run did not pass, see {out / 'run.log'}")
    return lines


def parse(lines):
    window = None
    pins = {}
    for line in lines:
        match = WINDOW.match(line)
        if match:
            window = int(match.group(1))
        match = LINE.match(line)
        if match:
            path, pin, enabled, edges, selected = match.groups()
            path = re.sub(r"^.*?\.dut\.", "", path)
            if int(enabled) != int(edges):
                sys.exit(f"memory_activity: {path} counts {enabled} enables but {edges} clock edges")
            pins[path] = (int(enabled), int(selected))
    if not window:
        sys.exit("memory_activity: the run printed no window")
    return window, pins


def share(count, window):
    return f"{100.0 * count / window:6.2f}"


def table(window, pins, plusargs):
    rows = []

    def count(path, column):
        if path not in pins:
            sys.exit(f"memory_activity: no count for {path}")
        return pins[path][column]

    rows.append(f"Memory clock pins of the patched RTL on {plusargs}")
    rows.append(f"Window: {window} core clock cycles, from the first edge after core_rst_n rises to the end of the run")
    rows.append("")
    rows.append("Slice pins, enabled cycles per slice and the mean share of the window")
    rows.append("")
    header = f"{'Memory':<12} {'Pin':<5} {'Enable':<13}" + "".join(f"{name:>10}" for name in SLICES) \
        + f"{'Mean %':>9}"
    rows.append(header)
    rows.append("-" * len(header))
    for path, memory, pin in SLICE_PINS:
        columns = [(0, "gate")]
        if memory.startswith("tag") and pin == "wclk":
            columns = [(0, "gate (lookup)"), (1, "write enable")]
        for column, label in columns:
            counts = [count(f"{name}.{path}", column) for name in SLICES]
            mean = sum(counts) / len(counts)
            rows.append(f"{memory:<12} {pin:<5} {label:<13}" + "".join(f"{value:>10}" for value in counts)
                        + f"{share(mean, window):>9}")
    rows.append("")
    rows.append("Top pins, enabled cycles and share of the window")
    rows.append("")
    header = f"{'Memory':<12} {'Pin':<5} {'Enable':<13}{'Cycles':>10}{'Share %':>9}"
    rows.append(header)
    rows.append("-" * len(header))
    for path, memory, pin in TOP_PINS:
        value = count(path, 0)
        rows.append(f"{memory:<12} {pin:<5} {'gate':<13}{value:>10}{share(value, window):>9}")
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Enabled share of each memory clock gate on the workload")
    parser.add_argument("--design", default="designs/tfu_top_e0.json")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--bind", default="flow/records/memory_activity.sv")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--out", default="build/e0/activity")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(arguments.design).read_text())
    binary = build(arguments, design, out)
    window, pins = parse(run(binary, design, arguments.plusargs, out))
    text = table(window, pins, arguments.plusargs)
    (out / "memory_activity.txt").write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
