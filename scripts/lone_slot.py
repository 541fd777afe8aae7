#!/usr/bin/env python3
# Lone-slot throughput of the top RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join("designs", "steppe_tfu.json")
MODELS = os.path.join("rtl", "models")
TEST = "+test=lone_slot"

# One measurement a kernel size on each of two slots
KERNEL_SIZES = range(1, 32)
SLOTS = (1, 4)

# The kit's model of the clock gate cell is built on a UDP, which Verilator does not read, so the check writes
# a behavioural one beside its build.
CLOCK_GATE_MODEL = """// Clock gate cell, behavioural model for Verilator, written by scripts/lone_slot.py
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

RATE_LINE = re.compile(r"slot (\d+) alone, k = +(\d+): +([\d.]+) cycles a quad, schedule +(\d+)(, over)?$")


def log(message):
    print(f"lone_slot: {message}", flush=True)


def schedule(k):
    return 4 * k * ((k + 3) // 4)


def parse(lines):
    """Returns the measurements by (slot, k), the bench's verdict line and the problems found in the log."""
    rates = {}
    problems = []
    verdict = ""
    for line in lines:
        line = line.rstrip()
        match = RATE_LINE.search(line)
        if match:
            slot, k, cycles, expected, over = match.groups()
            key = (int(slot), int(k))
            if key in rates:
                problems.append(f"slot {slot}, k = {k} measured twice")
            if int(expected) != schedule(int(k)):
                problems.append(f"slot {slot}, k = {k}: the bench's schedule {expected} is not 4 k ceil(k/4)")
            rates[key] = (float(cycles), int(expected), over is not None)
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line
    for slot in SLOTS:
        for k in KERNEL_SIZES:
            if (slot, k) not in rates:
                problems.append(f"slot {slot}, k = {k} not measured")
    if not verdict:
        problems.append("the bench printed no BENCH PASS or BENCH FAIL line")
    return rates, verdict, problems


def judge(rates, verdict, problems):
    """Prints the table and the verdict, and returns the exit status."""
    misses = 0
    print(f"{'k':>3} {'schedule':>8} " + " ".join(f"{'slot ' + str(slot):>8}" for slot in SLOTS), flush=True)
    for k in KERNEL_SIZES:
        cells = []
        for slot in SLOTS:
            if (slot, k) in rates:
                cycles, expected, over = rates[(slot, k)]
                if over or cycles > expected:
                    misses += 1
                cells.append(f"{cycles:7.2f}{'*' if over or cycles > expected else ' '}")
            else:
                cells.append(f"{'-':>8}")
        print(f"{k:>3} {schedule(k):>8} " + " ".join(cells), flush=True)
    print("* over 4 k ceil(k/4)", flush=True)
    for problem in problems:
        print(f"FAIL {problem}", flush=True)
    print(f"bench: {verdict or 'no verdict'}", flush=True)
    measured = len(SLOTS) * len(KERNEL_SIZES) - sum(1 for p in problems if p.endswith("not measured"))
    print(f"{measured - misses} of {len(SLOTS) * len(KERNEL_SIZES)} measurements within the schedule, {misses} over",
          flush=True)
    passed = not problems and misses == 0 and verdict.startswith("BENCH PASS")
    print("PASS" if passed else "FAIL", flush=True)
    return 0 if passed else 1


def build(work, threads):
    with open(os.path.join(REPOSITORY, DESIGN)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(work, exist_ok=True)
    model = os.path.join(work, "clock_gate.sv")
    with open(model, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    memories = sorted(os.path.join(MODELS, name) for name in os.listdir(os.path.join(REPOSITORY, MODELS)))
    sources = [model] + memories + design["files"] + bench["files"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", os.path.join(work, "obj_dir"), "-o", "bench"] + sources
    log(f"building the bench with {shutil.which('verilator')} in {work}")
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        log(f"the build failed (exit status {result.returncode}); see {work}/build.log")
        return None, period
    return os.path.join(work, "obj_dir", "bench"), period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/lone_slot")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--log", help="judge this bench log instead of building and running the bench")
    arguments = parser.parse_args()

    if arguments.log:
        with open(arguments.log) as handle:
            return judge(*parse(handle.readlines()))

    if shutil.which("verilator") is None:
        log("verilator is not on the path, so the check cannot run")
        print("FAIL", flush=True)
        return 1
    work = os.path.join(REPOSITORY, arguments.work)
    binary, period = build(work, arguments.threads)
    if binary is None:
        print("FAIL", flush=True)
        return 1

    start = time.time()
    log(f"running {TEST} at {period} ns")
    bench_log = os.path.join(work, "bench.log")
    try:
        with open(bench_log, "w") as handle:
            subprocess.run([binary, TEST, f"+period_ns={period}"], cwd=REPOSITORY, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        log(f"the bench ran past {arguments.timeout} s")
        print("FAIL", flush=True)
        return 1
    log(f"bench finished in {time.time() - start:.1f} s, log in {bench_log}")
    with open(bench_log) as handle:
        return judge(*parse(handle.readlines()))


if __name__ == "__main__":
    sys.exit(main())
