#!/usr/bin/env python3
# Four-state reset check of the top RTL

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
FAULT_PACKAGE = os.path.join("tb", "tfu_tb_fault_pkg.sv")
BENCH = os.path.join("tests", "reset_x_tb.sv")
BENCH_TOP = "steppe_tfu_reset_x_tb"

# The kit's behavioural model of the clock gate cell, read in place
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell",
                           "asap7sc7p5t_SEQ_RVT_TT_220101.v")

# Control outputs, in the bench's order, and the clock that samples each
OUTPUTS = [
    ("req_ready", "clk"),
    ("fill_ready", "clk"),
    ("fill_grant_valid", "clk"),
    ("fill_grant_slot", "clk"),
    ("res_valid", "clk"),
    ("ahb_hreadyout", "hclk"),
    ("ahb_hresp", "hclk"),
    ("scan_out", "clk"),
]

# The ID register's reset value, read once over AHB-Lite
ID_VALUE = 0x54465501

OUTPUT_LINE = re.compile(r"^OUTPUT (\w+) samples (\d+) unknown (\d+) first (-?[\d.]+)$")
TRAFFIC_LINE = re.compile(r"^TRAFFIC request (\d) grant (\d) fill (\d) results (\d+) unknown_results (\d+) "
                          r"read (\d) id ([0-9a-fA-Fxz]+)$")
CHECK_FROM_LINE = re.compile(r"sampling from edge (\d+)")
# Icarus reports specify paths of the kit's models that it ignores, which the zero-delay run does not need.
IGNORED_SPECIFY = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def log(message):
    print(f"check_reset_x: {message}", flush=True)


def finish(results):
    """Prints one line per check and the closing count, and returns the exit status."""
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def fail_all(reason):
    names = [name for name, _ in OUTPUTS] + ["traffic"]
    return finish([(name, False, reason) for name in names])


def design_files():
    with open(os.path.join(REPOSITORY, DESIGN)) as file:
        files = json.load(file)["files"]
    models = sorted(os.path.join(MODELS, name) for name in os.listdir(os.path.join(REPOSITORY, MODELS))
                    if name.endswith(".sv"))

    # Add the bench's fault package, which the memory models read, ahead of them
    return files + [FAULT_PACKAGE] + models


def patched_copy(files, patches, folder):
    """Copies the RTL into folder, applies each patch there, and returns the copied files."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in files:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(REPOSITORY, path), target)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", folder, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        log(f"patch {patch}: {result.stdout.strip()}")
        if result.returncode != 0:
            raise RuntimeError(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [os.path.join(folder, path) for path in files]


def compile_bench(sources, work):
    """Compiles the bench with Icarus and returns the simulation image, or raises with Icarus's messages."""
    image = os.path.join(work, "reset_x.vvp")
    if os.path.exists(image):
        os.remove(image)

    # Read the bench last, after the package whose chain count it takes
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", BENCH_TOP] + sources + \
        [CELL_MODELS, os.path.join(REPOSITORY, BENCH)]
    log(f"compiling {len(sources)} RTL files, the kit's cell models and the bench with {shutil.which('iverilog')}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    messages = [line.replace(REPOSITORY + os.sep, "") for line in (result.stdout + result.stderr).splitlines()
                if line.strip()]
    ignored = [line for line in messages if IGNORED_SPECIFY.search(line)]
    others = [line for line in messages if not IGNORED_SPECIFY.search(line)]
    if ignored:
        log(f"{len(ignored)} specify paths of the kit's models ignored by Icarus, as expected without timing")
    for line in others:
        log(f"icarus: {line}")
    if result.returncode != 0 or not os.path.isfile(image):
        shown = "; ".join(others[:4]) or f"exit status {result.returncode}"
        raise RuntimeError(f"Icarus cannot compile the RTL: {shown}")
    return image


def simulate(image, timeout):
    """Runs the bench, echoing its progress, and returns its output lines."""
    log(f"running the bench, time-out {timeout} s")
    lines = []
    process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    start = time.monotonic()
    try:
        for line in process.stdout:
            line = line.rstrip()
            lines.append(line)
            if line.startswith("PROGRESS"):
                log(line[len("PROGRESS "):])
            if time.monotonic() - start > timeout:
                process.kill()
                raise RuntimeError(f"the bench ran past its time-out of {timeout} s")
        process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        raise RuntimeError(f"the bench ran past its time-out of {timeout} s")
    if process.returncode != 0:
        raise RuntimeError(f"vvp ended with exit status {process.returncode}")
    if "DONE" not in lines:
        raise RuntimeError("the bench ended without its DONE line")
    return lines


def judge(lines):
    """Turns the bench's report lines into one result per output and one for the traffic."""
    reports = {}
    traffic = None
    check_from = None
    for line in lines:
        match = OUTPUT_LINE.match(line)
        if match:
            reports[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
            continue
        match = TRAFFIC_LINE.match(line)
        if match:
            traffic = match.groups()
            continue
        match = CHECK_FROM_LINE.search(line)
        if match:
            check_from = int(match.group(1))
    results = []

    # Judge each output over its samples
    for name, clock in OUTPUTS:
        if check_from is None:
            results.append((name, False, "the bench did not state where sampling starts"))
            continue
        if name not in reports:
            results.append((name, False, "the bench did not report it"))
            continue
        samples, unknown, first = reports[name]
        window = f"from rising edge {check_from} of {clock} after both resets are asserted"
        if samples == 0:
            results.append((name, False, f"never sampled {window}"))
        elif unknown:
            results.append((name, False, f"X or Z in {unknown} of {samples} samples {window}, first at "
                                         f"{first:.3f} ns"))
        else:
            results.append((name, True, f"0 or 1 in all {samples} samples {window}"))

    # Judge the traffic that the samples span
    if traffic is None:
        results.append(("traffic", False, "the bench did not report it"))
    else:
        request, grant, fill, count, unknown_results, read, identifier = traffic
        missing = []
        if request != "1":
            missing.append("the request was not taken")
        if grant != "1":
            missing.append("no grant for slot 0")
        if fill != "1":
            missing.append("the fill beat was not taken")
        if int(count) != 4:
            missing.append(f"{count} of 4 result pixels returned")
        if int(unknown_results):
            missing.append(f"{unknown_results} results with X or Z data")
        if read != "1" or not re.fullmatch(r"[0-9a-fA-F]+", identifier) or int(identifier, 16) != ID_VALUE:
            missing.append(f"the ID read returned {identifier}")
        if missing:
            results.append(("traffic", False, ", ".join(missing)))
        else:
            results.append(("traffic", True, "ID read, box request, grant, fill beat and four known results"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top RTL through reset and one "
                                                 "request, which fails on any unknown control output.")
    parser.add_argument("--patch", action="append", default=[],
                        help="patch applied to a copy of the RTL before the run, repeatable")
    parser.add_argument("--work", default=os.path.join("build", "own_checks", "reset_x"),
                        help="folder for the copy, the simulation image and the log")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for the simulation")
    args = parser.parse_args()
    start = time.monotonic()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Find the tools and the kit's models
    for tool in ("iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            log(f"{tool} is not on the PATH")
            return fail_all(f"{tool} is missing, so the check cannot run")
    if not os.path.isfile(CELL_MODELS):
        log(f"{CELL_MODELS} is missing")
        return fail_all("the kit's cell models are missing, so the check cannot run")

    # Take the RTL in place, or a patched copy of it
    try:
        files = design_files()
        missing = [path for path in files if not os.path.isfile(os.path.join(REPOSITORY, path))]
        if missing:
            raise RuntimeError(f"missing RTL files {missing}")
        if args.patch:
            sources = patched_copy(files, args.patch, os.path.join(work, "source"))
            log(f"simulating a copy of the RTL in {os.path.relpath(work, REPOSITORY)}/source with "
                f"{len(args.patch)} patches")
        else:
            sources = [os.path.join(REPOSITORY, path) for path in files]
            log(f"simulating the RTL of {DESIGN}")

        # Compile, then simulate
        image = compile_bench(sources, work)
        lines = simulate(image, args.timeout)
    except (RuntimeError, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        log(str(error))
        log(f"finished in {time.monotonic() - start:.1f} s")
        return fail_all(str(error))

    # Keep the bench's output beside the image
    with open(os.path.join(work, "reset_x.log"), "w") as file:
        file.write("\n".join(lines) + "\n")
    results = judge(lines)
    log(f"finished in {time.monotonic() - start:.1f} s")
    return finish(results)


if __name__ == "__main__":
    sys.exit(main())
