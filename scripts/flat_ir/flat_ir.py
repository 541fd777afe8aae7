#!/usr/bin/env python3
# Flat static IR drop across all slice placements

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))

# The specification's limit: 3% of the supply on each rail at 1.25 times the power-virus power
LIMIT_PCT = 3.0
POWER_SCALE = 1.25

# The typical corner's supply, at which the sign-off reads the drop
SUPPLY_V = 0.7

RAILS = {"VDD": "POWER", "VSS": "GROUND"}


def report(message):
    print(f"flat_ir: {message}", flush=True)


def fail(message):
    print(f"flat_ir: error: {message}", flush=True)
    print("FAIL flat ir: the analysis could not run")
    sys.exit(1)


def read_config(path, seen=None):
    """A sign-off configuration with its included files merged, tables key by key."""
    seen = seen or set()
    if path in seen:
        fail(f"{path} includes itself")
    seen.add(path)
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    merged = {}
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_config(include, seen))
    merge(merged, config)
    return merged


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def run(command, log, environment=None):
    """Runs a tool with its output in log and echoed, and fails on a non-zero exit."""
    report(" ".join(command) + f" > {log}")
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        for line in process.stdout:
            stream.write(line)
            if line.startswith("flat_ir:") or "IR drop" in line or "ERROR" in line or "Error" in line:
                print("  " + line.rstrip(), flush=True)
        process.wait()
    if process.returncode != 0:
        fail(f"{command[0]} exited with status {process.returncode} after {time.time() - start:.0f} s; see {log}")
    report(f"done in {time.time() - start:.0f} s")


def memory_views(folder, config, masters, level):
    """Fails unless a run took each memory's power from the Liberty that the configuration names for it."""
    with open(os.path.join(folder, "power", "instances.tsv")) as stream:
        held = {line.split("\t")[1] for line in list(stream)[1:] if "\t" in line} & set(masters)
    if not held:
        return
    try:
        with open(os.path.join(folder, "report.json")) as stream:
            read = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot tell which memory views the {level} run read: {os.path.join(folder, 'report.json')}: {error}")
    entries = {entry.get("name"): entry for entry in config.get("macro", [])}
    for master in sorted(held):
        views = entries.get(master, {}).get("lib")
        if not views:
            fail(f"the {level} configuration names no Liberty of its own for {master}, so its run read the kit's view")
        for path in sorted(set([views] if isinstance(views, str) else views.values())):
            if path not in read:
                fail(f"the {level} run did not read {path} for {master}")
            try:
                with open(path, "rb") as stream:
                    digest = hashlib.sha256(stream.read()).hexdigest()
            except OSError as error:
                fail(f"cannot read {path}: {error.strerror}")
            if digest != read[path]:
                fail(f"the {level} run read another {path} than the one now in place: run its sign-off again")
            report(f"{level} run: {master} power from {path}, the file now in place")


def read_voltages(path, net):
    """Each cell pin's drop in volts, with its instance and place in um."""
    rows = []
    with open(path) as stream:
        header = stream.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unexpected header {header!r}")
        for number, fields in enumerate(csv.reader(stream), start=2):
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot parse {','.join(fields)!r}")
            if len(fields) != 6:
                fail(f"{path} line {number}: cannot parse {','.join(fields)!r}")
            drop = SUPPLY_V - volts if RAILS[net] == "POWER" else volts
            rows.append((drop, fields[0].replace("\\", ""), x, y))
    if not rows:
        fail(f"{path} holds no voltage")
    return rows


def read_heatmap(path):
    """Each bin of a drop map in um with its drop in volts."""
    bins = []
    with open(path) as stream:
        table = csv.DictReader(stream)
        if table.fieldnames is None or not {"x0", "y0", "x1", "y1", "value (mV)"} <= set(table.fieldnames):
            fail(f"{path}: unexpected header {table.fieldnames}")
        for number, row in enumerate(table, start=2):
            try:
                bins.append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")) +
                            (float(row["value (mV)"]) / 1e3,))
            except (TypeError, ValueError):
                fail(f"{path} line {number}: cannot parse {row}")
    return bins


def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of the top with every slice placement")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--top-config", default="signoff/steppe_tfu.toml")
    parser.add_argument("--slice-config", default="signoff/tfu_slice.toml")
    parser.add_argument("--sources", help="a TOML file with [power.sources]; default: the top configuration's")
    parser.add_argument("--work", required=True, help="folder for the flat database, voltages and logs")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Check the runs' files
    inputs = {
        "top database": os.path.join(arguments.top_run, "layout", "final.odb"),
        "top power": os.path.join(arguments.top_run, "power", "instances.tsv"),
        "slice database": os.path.join(arguments.slice_run, "layout", "final.odb"),
        "slice power": os.path.join(arguments.slice_run, "power", "instances.tsv"),
    }
    missing = [f"{name} ({path})" for name, path in inputs.items() if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))
    report(f"inputs: top run {arguments.top_run}, slice run {arguments.slice_run}")

    # Read idle memory power and the bumps from the configurations
    top_config = read_config(arguments.top_config)
    slice_config = read_config(arguments.slice_config)
    macro_mw = dict(slice_config.get("power", {}).get("macro_mw", {}))
    macro_mw.update(top_config.get("power", {}).get("macro_mw", {}))
    shares = {level: config["limits"]["ir_drop_pct"] for level, config in (("top", top_config),
              ("slice", slice_config)) if "ir_drop_pct" in config.get("limits", {})}
    sources = read_config(arguments.sources) if arguments.sources else top_config
    sources = sources.get("power", {}).get("sources", {})
    if set(sources) != set(RAILS):
        fail(f"the sources name {sorted(sources)}, not {sorted(RAILS)}")
    with open(os.path.join(arguments.work, "sources.txt"), "w") as stream:
        for net, points in sources.items():
            for point in points:
                if len(point) != 3 or not isinstance(point[0], str):
                    fail(f"a {net} source is not [layer, x, y]: {point}")
                stream.write(f"{net} {point[0]} {round(point[1] * 1000)} {round(point[2] * 1000)}\n")
    report(f"sources: {', '.join(f'{len(points)} {net} points' for net, points in sources.items())}")

    # Check the runs' memory views
    # The kit's views charge a memory's clock on every edge, enabled or not, so a run that read them counts the
    # access power in every cycle on top of the idle figure added here.
    for folder, config, level in ((arguments.slice_run, slice_config, "slice"), (arguments.top_run, top_config, "top")):
        memory_views(folder, config, macro_mw, level)

    # Build the flat database
    build = ["openroad", "-python", "-no_splash", "-exit", os.path.join(HERE, "build.py"),
             "--top-db", inputs["top database"], "--top-power", inputs["top power"],
             "--slice-db", inputs["slice database"], "--slice-power", inputs["slice power"],
             "--scale", str(POWER_SCALE), "--sources", os.path.join(arguments.work, "sources.txt"),
             "--work", arguments.work]
    for name, milliwatts in sorted(macro_mw.items()):
        build += ["--macro-power", f"{name}={milliwatts / 1e3}"]
    run(build, os.path.join(arguments.work, "build.log"))

    # Solve both rails
    environment = dict(os.environ, FLAT_IR_WORK=arguments.work, FLAT_IR_SUPPLY=str(SUPPLY_V),
                       QT_QPA_PLATFORM="offscreen",
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", os.path.join(
                           os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    solve = ["openroad", "-gui", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
             os.path.join(HERE, "solve.tcl")]
    for net in RAILS:
        path = os.path.join(arguments.work, f"{net}.voltage.csv")
        if os.path.exists(path):
            os.remove(path)
    run(solve, os.path.join(arguments.work, "solve.log"), environment)

    # Read the placements' outlines
    slices = {}
    with open(os.path.join(arguments.work, "outline.txt")) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "slice":
                slices[fields[1]] = tuple(int(value) / 1000 for value in fields[2:6])
    pattern = re.compile(r"^(" + "|".join(re.escape(name) for name in slices) + r")/")

    # Judge each rail, once every loaded cell has a voltage
    with open(os.path.join(arguments.work, "loads.txt")) as stream:
        loaded = {line.split("\t")[0].replace("\\", "") for line in stream}
    limit = SUPPLY_V * LIMIT_PCT / 100
    failed = 0
    for net in RAILS:
        rows = read_voltages(os.path.join(arguments.work, f"{net}.voltage.csv"), net)
        unsolved = loaded - {instance for _, instance, _, _ in rows}
        if unsolved:
            fail(f"{len(unsolved)} loaded cells have no {net} voltage, so their current never reached the grid, "
                 f"for example {sorted(unsolved)[0]}")
        heatmap = read_heatmap(os.path.join(arguments.work, f"{net}.M6.csv"))
        worst = {"top": (0.0, "", 0, 0)}
        for name in slices:
            worst[name] = (0.0, "", 0, 0)
        for drop, instance, x, y in rows:
            match = pattern.match(instance)
            part = match.group(1) if match else "top"
            if drop > worst[part][0]:
                worst[part] = (drop, instance, x, y)
        drop, instance, x, y = max(worst.values())
        report(f"{net} worst drop {drop * 1e3:.2f} mV, {100 * drop / SUPPLY_V:.2f}% of {SUPPLY_V:.2f} V, "
               f"at {instance} ({x:.1f}, {y:.1f}) um, over {len(rows)} cell pins")

        # Split each placement's drop at its M6 straps, where the top's grid ends
        print(f"  {'part':22} {'worst mV':>9} {'M6 mV':>7} {'inside mV':>9}  worst cell")
        boundary_worst = 0.0
        inside_worst = 0.0
        for part in sorted(worst):
            drop_here, instance_here, _, _ = worst[part]
            if part == "top":
                print(f"  {'top cells':22} {drop_here * 1e3:9.2f} {'':>7} {'':>9}  {instance_here}")
                continue
            x0, y0, x1, y1 = slices[part]
            values = [value for a, b, c, d, value in heatmap if a >= x0 and b >= y0 and c <= x1 and d <= y1]
            if not values:
                fail(f"the M6 drop map of {net} has no bin inside {part}")
            boundary = max(values)
            boundary_worst = max(boundary_worst, boundary)
            inside_worst = max(inside_worst, drop_here - boundary)
            print(f"  {part:22} {drop_here * 1e3:9.2f} {boundary * 1e3:7.2f} {(drop_here - boundary) * 1e3:9.2f}"
                  f"  {instance_here}")
        report(f"{net} split: top grid to the slices' M6 straps {boundary_worst * 1e3:.2f} mV "
               f"({100 * boundary_worst / SUPPLY_V:.2f}%), inside a slice beyond its worst M6 point "
               f"{inside_worst * 1e3:.2f} mV ({100 * inside_worst / SUPPLY_V:.2f}%), top cells "
               f"{worst['top'][0] * 1e3:.2f} mV ({100 * worst['top'][0] / SUPPLY_V:.2f}%)")
        if shares:
            report(f"{net} shares at this power, not judged here: " + ", ".join(
                f"{level} {POWER_SCALE * share:.3g}%" for level, share in shares.items()))
        status = "PASS" if drop <= limit else "FAIL"
        failed += status == "FAIL"
        print(f"{status} flat ir {net}: {100 * drop / SUPPLY_V:.2f}% ({drop * 1e3:.2f} mV) against "
              f"{LIMIT_PCT:g}% ({limit * 1e3:.1f} mV) at {POWER_SCALE:g} times the workload's power", flush=True)
    print(f"{len(RAILS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
