#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import csv
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MEMORY_MODELS = os.path.join(REPOSITORY, "rtl", "models")
FAULT_PACKAGE = os.path.join(REPOSITORY, "tb", "tfu_tb_fault_pkg.sv")
MEMORIES = ("fakeram7_128x64", "fakeram_256x64")

# The kit's Liberty, one view a threshold flavour, read in place for cell functions and pin directions
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_FOLDER = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBERTY_FILES = [
    f"asap7sc7p5t_{family}_{flavour}_TT_nldm_{date}.lib{suffix}"
    for flavour in ("LVT", "RVT", "SLVT")
    for family, date, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                                 ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
]

# Scan ports of a level and the scan pins of the kit's scan flops
SCAN_IN_PORT = "scan_in"
SCAN_OUT_PORT = "scan_out"
SCAN_ENABLE_PORT = "scan_en"
TEST_MODE_PORT = "test_mode"
SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"

# Shift mode clocks every clock at 10 ns, and the bench samples scan_out 1 ns before each rising edge.
PERIOD_NS = 10
MARGIN = 64


class Unchecked(Exception):
    """A step that cannot run, which fails the check."""


def log(message):
    print(f"scan_shift: {message}", flush=True)


def run(command, timeout, cwd=None):
    """Runs a tool and returns its output, or raises with the tail of its output."""
    log(" ".join(os.path.basename(part) if index == 0 else part for index, part in enumerate(command))[:300])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise Unchecked(f"{os.path.basename(command[0])} ran past its time-out of {timeout} s")
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-6:]
        raise Unchecked(f"{os.path.basename(command[0])} failed with exit status {result.returncode}: "
                        + " | ".join(tail))
    return result.stdout + result.stderr


# Liberty functions

def evaluate(expression, values):
    """Evaluates a Liberty boolean function for the given pin values."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise Unchecked(f"unbalanced Liberty function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise Unchecked(f"Liberty function {expression} names {token}, which has no value")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = either()
    if position != len(tokens):
        raise Unchecked(f"unparsed Liberty function {expression}")
    return result


def group_body(text, start):
    """Returns the text of the brace group that opens at text[start]."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise Unchecked("unbalanced braces in a Liberty file")


def top_groups(body, kind):
    """Yields the name and body of each group of one kind at the top level of a group's body."""
    pattern = re.compile(r"(?<![\w])" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if match is None:
            return
        inner = group_body(body, match.end() - 1)
        yield match.group(1), inner
        position = match.end() + len(inner)


def cell_kind(name, body):
    """Classifies one Liberty cell for the trace and the models."""
    pins = {}
    for pin, inner in top_groups(body, "pin"):
        direction = re.search(r"(?<![\w])direction\s*:\s*\"?(\w+)", inner)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", inner)
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "function": function.group(1) if function else None,
            "clock_gate_clock": re.search(r"clock_gate_clock_pin\s*:\s*true", inner) is not None,
            "clock_gate_out": re.search(r"clock_gate_out_pin\s*:\s*true", inner) is not None,
        }
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
    cell = {"kind": "logic", "inputs": inputs, "outputs": outputs}

    # Clock gates
    if re.search(r"clock_gating_integrated_cell\s*:", body):
        clocks = [pin for pin in inputs if pins[pin]["clock_gate_clock"]]
        gated = [pin for pin in outputs if pins[pin]["clock_gate_out"]] or outputs
        if len(clocks) != 1 or len(gated) != 1:
            raise Unchecked(f"clock gate {name} has no single clock and output pin")
        cell.update(kind="clock_gate", clock=clocks[0], output=gated[0])
        return cell

    # Flops, with the polarity of each output against SI in shift
    flops = list(top_groups(body, "ff"))
    if flops:
        variables, inner = flops[0]
        state, complement = [part.strip().strip('"') for part in variables.split(",")]
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", inner).group(1)
        clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", inner).group(1).strip("() ")
        cell.update(kind="flop", clock=clocked_on)
        if SCAN_IN_PIN in inputs and SCAN_ENABLE_PIN in inputs:
            polarity = {}
            for output in outputs:
                seen = set()
                for scan_in in (False, True):
                    for others in (False, True):
                        values = {pin: others for pin in inputs}
                        values.update({SCAN_ENABLE_PIN: True, SCAN_IN_PIN: scan_in})
                        stored = evaluate(next_state, values)
                        value = evaluate(pins[output]["function"], {state: stored, complement: not stored})
                        seen.add((scan_in, value))
                if seen == {(False, False), (True, True)}:
                    polarity[output] = 0
                elif seen == {(False, True), (True, False)}:
                    polarity[output] = 1
                else:
                    raise Unchecked(f"{name} output {output} does not follow SI in shift")
            cell.update(kind="scan_flop", polarity=polarity)
        return cell

    # Buffers and inverters
    if len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"]:
        function = pins[outputs[0]]["function"]
        table = (evaluate(function, {inputs[0]: False}), evaluate(function, {inputs[0]: True}))
        if table == (False, True):
            cell["kind"] = "buffer"
        elif table == (True, False):
            cell["kind"] = "inverter"
    return cell


def read_liberty(types):
    """Returns the classification of every kit cell type in types."""
    cells = {}
    for file in LIBERTY_FILES:
        path = os.path.join(LIBERTY_FOLDER, file)
        if not os.path.isfile(path):
            raise Unchecked(f"the kit's Liberty {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"(?<![\w])cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            if match.group(1) in types and match.group(1) not in cells:
                cells[match.group(1)] = cell_kind(match.group(1), group_body(text, match.end() - 1))
    return cells


# Netlists

# Physical-only cells, left out of the netlist: a final database has a filler in every gap of its rows (771,564
# at the top), which has no logic and made the simulation run past its time-out
PHYSICAL_TYPES = "CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST"


def write_netlist(database, output, timeout):
    """Writes a structural netlist of a database with OpenROAD, reading the database only."""
    script = output + ".tcl"
    with open(script, "w") as file:
        file.write(f"read_db {{{os.path.abspath(database)}}}\n"
                   "set physical {}\n"
                   "foreach lib [[ord::get_db] getLibs] {\n"
                   "  foreach master [$lib getMasters] {\n"
                   f"    if {{[$master getType] in {{{PHYSICAL_TYPES}}}}} {{ lappend physical [$master getName] }}\n"
                   "  }\n"
                   "}\n"
                   f"write_verilog -remove_cells $physical {{{os.path.abspath(output)}}}\n")
    if os.path.exists(output):
        os.remove(output)
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], timeout)
    if not os.path.isfile(output):
        raise Unchecked(f"OpenROAD wrote no netlist for {database}")


def netlist_top(path):
    """Returns the name of the only module of a netlist."""
    with open(path) as file:
        names = re.findall(r"^\s*module\s+([\w$]+)", file.read(), re.MULTILINE)
    if len(names) != 1:
        raise Unchecked(f"{path} holds {len(names)} modules, not one")
    return names[0]


def read_netlist(path, top, blocks, work, timeout):
    """Reads a netlist into Yosys with the kit's cells and the blocks as black boxes, and returns its JSON."""
    output = os.path.join(work, f"{top}.json")
    if os.path.exists(output):
        os.remove(output)
    commands = [f"read_liberty -lib {os.path.join(LIBERTY_FOLDER, file)}" for file in LIBERTY_FILES]
    # Take the memories' ports from their Liberty, since Yosys cannot parse the models' bench hooks
    commands += [f"read_liberty -lib {os.path.join(LIBERTY_FOLDER, name + '.lib')}" for name in MEMORIES]
    commands += [f"read_verilog -lib {block}" for block in blocks]
    commands += [f"read_verilog {path}", f"hierarchy -top {top}", f"write_json {output}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], timeout)
    with open(output) as file:
        return json.load(file)["modules"][top]


def memory_models():
    # The memory models read the bench's fault package, which comes first
    models = sorted(os.path.join(MEMORY_MODELS, name) for name in os.listdir(MEMORY_MODELS) if name.endswith(".sv"))
    return [FAULT_PACKAGE] + models


def port_bits(module, name):
    """Returns the bits of a port, index 0 first, or an empty list."""
    port = module["ports"].get(name)
    return list(port["bits"]) if port else []


def plain(name):
    return name.replace("\\", "").strip()


class Level:
    """Connectivity of one level's netlist, with its chains traced from each scan input."""

    def __init__(self, name, module, cells, blocks):
        self.name = name
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        for instance, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == "input" and isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((instance, pin, index))
        for port, data in module["ports"].items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    self.outputs.setdefault(bit, []).append((port, index))

    def kind(self, instance):
        cell_type = self.module["cells"][instance]["type"]
        if cell_type in self.blocks:
            return "block"
        return self.cells.get(cell_type, {}).get("kind", "unknown")

    def pin_bit(self, instance, pin, index=0):
        return self.module["cells"][instance]["connections"][pin][index]

    def follow(self, bit):
        """Follows a net through buffers and inverters to the scan inputs and scan outputs that it reaches."""
        ends = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inverters = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port, index in self.outputs.get(bit, []):
                if port == SCAN_OUT_PORT:
                    ends.append(("port", index, inverters))
            for instance, pin, index in self.loads.get(bit, []):
                kind = self.kind(instance)
                cell = self.cells.get(self.module["cells"][instance]["type"], {})
                if kind in ("buffer", "inverter"):
                    # A clock tree's dummy loads drive nothing
                    connections = self.module["cells"][instance]["connections"]
                    if cell["outputs"][0] not in connections:
                        continue
                    output = connections[cell["outputs"][0]][0]
                    pending.append((output, inverters + (kind == "inverter")))
                elif kind == "scan_flop" and pin == SCAN_IN_PIN:
                    ends.append(("flop", instance, inverters))
                elif kind == "block" and pin == SCAN_IN_PORT:
                    ends.append(("block", (instance, index), inverters))
        return ends

    def trace(self, chain):
        """Returns the stages, inversions, scan output reached and any fault of the chain from scan_in[chain]."""
        stages = []
        flops = []
        parity = 0
        counts = {"flop": 0, "path": 0}
        bit = port_bits(self.module, SCAN_IN_PORT)[chain]
        visited = set()
        while True:
            ends = self.follow(bit)
            if len(ends) != 1:
                where = f"after {len(stages)} stages" if stages else "at its scan input"
                found = "nothing" if not ends else f"{len(ends)} scan inputs or outputs"
                return stages, flops, parity, counts, None, f"reaches {found} {where}"
            kind, target, inversions = ends[0]
            parity ^= inversions % 2
            counts["path"] += inversions
            if kind == "port":
                return stages, flops, parity, counts, target, None
            if target in visited:
                return stages, flops, parity, counts, None, f"loops back to {target}"
            visited.add(target)
            if kind == "flop":
                cell = self.cells[self.module["cells"][target]["type"]]
                output = cell["outputs"][0] if len(cell["outputs"]) == 1 else None
                if output is None:
                    return stages, flops, parity, counts, None, f"{target} has more than one output"
                stages.append(target)
                flops.append(target)
                parity ^= cell["polarity"][output]
                counts["flop"] += cell["polarity"][output]
                bit = self.pin_bit(target, output)
            else:
                instance, index = target
                block = self.blocks[self.module["cells"][instance]["type"]]
                if index not in block["chains"] or block["chains"][index]["fault"]:
                    return stages, flops, parity, counts, None, f"enters {instance} scan_in[{index}], a broken chain"
                inner = block["chains"][index]
                stages.extend(f"{instance}/{stage}" for stage in inner["stages"])
                parity ^= inner["parity"]
                counts["flop"] += inner["inversions"]["flop"]
                counts["path"] += inner["inversions"]["path"]
                bit = self.pin_bit(instance, SCAN_OUT_PORT, inner["out"])

    def scan_flops(self):
        return [instance for instance in self.module["cells"] if self.kind(instance) == "scan_flop"]

    def clock_ports(self):
        """Returns the input ports that reach a flop's or a block's clock through buffers and clock gates."""
        clocks = []
        for port, data in self.module["ports"].items():
            if data["direction"] != "input" or port in (SCAN_ENABLE_PORT, TEST_MODE_PORT, SCAN_IN_PORT):
                continue
            pending = [bit for bit in data["bits"] if isinstance(bit, int)]
            seen = set()
            found = False
            while pending and not found:
                bit = pending.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                for instance, pin, _ in self.loads.get(bit, []):
                    kind = self.kind(instance)
                    cell = self.cells.get(self.module["cells"][instance]["type"], {})
                    connections = self.module["cells"][instance]["connections"]
                    if kind in ("buffer", "inverter"):
                        # A clock tree's dummy loads drive nothing
                        if cell["outputs"][0] in connections:
                            pending.append(connections[cell["outputs"][0]][0])
                    elif kind == "clock_gate" and pin == cell["clock"]:
                        pending.append(self.pin_bit(instance, cell["output"]))
                    elif kind in ("flop", "scan_flop") and pin == cell["clock"]:
                        found = True
                    elif kind == "block" and pin in self.blocks[self.module["cells"][instance]["type"]]["clocks"]:
                        found = True
            if found:
                clocks.append(port)
        return clocks


def analyse(path, work, blocks, timeout):
    """Reads one level's netlist and traces its chains."""
    top = netlist_top(path)
    log(f"{top}: reading {os.path.relpath(path, REPOSITORY)}")
    module = read_netlist(path, top, [block["netlist"] for block in blocks.values()], work, timeout)
    types = {cell["type"] for cell in module["cells"].values()} - set(blocks)
    cells = read_liberty(types)
    level = Level(top, module, cells, blocks)
    chains = {}
    width = len(port_bits(module, SCAN_IN_PORT))
    if width == 0 or len(port_bits(module, SCAN_OUT_PORT)) != width:
        raise Unchecked(f"{top} has {width} scan_in and {len(port_bits(module, SCAN_OUT_PORT))} scan_out bits")
    for chain in range(width):
        stages, flops, parity, counts, out, fault = level.trace(chain)
        if fault is None and out != chain:
            fault = f"ends at scan_out[{out}]"
        chains[chain] = {"stages": stages, "flops": flops, "parity": parity, "inversions": counts, "out": out,
                         "fault": fault}
        log(f"{top}: chain {chain}: {len(stages)} stages, {'inverting' if parity else 'true'}"
            + (f", {fault}" if fault else f", to scan_out[{out}]"))
    return {"name": top, "netlist": path, "level": level, "chains": chains, "types": types, "cells": cells,
            "clocks": level.clock_ports()}


# Models and bench

ICG_MODEL = """module {name} ({clock}, {ports}, {output});
  input {clock};
  input {inputs};
  output {output};
  reg enable_latch;

  // Latch the enables while the clock is low
  always @*
    if (!{clock})
      enable_latch = {enables};

  assign {output} = {clock} & enable_latch;
endmodule
"""


def write_models(analyses, work, timeout):
    """Writes Verilog models of every kit cell that the netlists use, from the kit's Liberty."""
    types = set().union(*(analysis["types"] for analysis in analyses))
    cells = {}
    for analysis in analyses:
        cells.update(analysis["cells"])
    memories = set(MEMORIES)
    blocks = {analysis["name"] for analysis in analyses}
    output = os.path.join(work, "cell_models.v")

    # Convert the Liberty functions, which leaves out cells without one
    commands = [f"read_liberty -ignore_miss_func {os.path.join(LIBERTY_FOLDER, file)}" for file in LIBERTY_FILES]
    commands += [f"write_verilog -noattr {output}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], timeout)
    with open(output) as file:
        modelled = set(re.findall(r"^module\s+([\w$]+)", file.read(), re.MULTILINE))

    # Add the clock gates, whose state table read_liberty leaves out, and empty cells without pins
    extra = []
    for cell_type in sorted(types - modelled - memories - blocks):
        cell = cells.get(cell_type)
        if cell and cell["kind"] == "clock_gate":
            enables = [pin for pin in cell["inputs"] if pin != cell["clock"]]
            extra.append(ICG_MODEL.format(name=cell_type, clock=cell["clock"], ports=", ".join(enables),
                                          inputs=", ".join(enables), output=cell["output"],
                                          enables=" | ".join(enables)))
        elif cell is None or not cell["inputs"] + cell["outputs"]:
            extra.append(f"module {cell_type} ();\nendmodule\n")
        else:
            raise Unchecked(f"no model for the kit cell {cell_type}")
    with open(output, "a") as file:
        file.write("\n// Clock gates and cells without pins, written by scripts/scan_shift.py\n")
        file.write("\n".join(extra))
    log(f"models: {len(types & modelled)} cell types from the kit's Liberty, {len(extra)} written here")
    return output


def pattern(chain, length):
    """Returns alternating bits, then walking ones with growing gaps, then a sequence of the chain's own."""
    bits = [(index + 1) % 2 for index in range(min(32, length))]
    gap = 1
    while len(bits) < min(96, length):
        bits.append(1)
        bits.extend([0] * gap)
        gap += 1
    bits = bits[:min(96, length)]
    state = (0xACE1 ^ (chain * 0x9E37)) & 0xFFFF or 1
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits


def write_bench(analysis, patterns, cycles, work):
    """Writes the shift bench of a level and its pattern file."""
    module = analysis["level"].module
    chains = len(patterns)
    with open(os.path.join(work, "patterns.txt"), "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    declarations = []
    connections = []
    for port, data in module["ports"].items():
        width = len(data["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if data["direction"] == "output":
            declarations.append(f"  wire {vector}{port};")
        elif port in analysis["clocks"]:
            declarations.append(f"  wire {vector}{port} = {{{width}{{shift_clock}}}};")
        elif port in (SCAN_ENABLE_PORT, TEST_MODE_PORT):
            declarations.append(f"  wire {vector}{port} = {{{width}{{1'b1}}}};")
        elif port == SCAN_IN_PORT:
            declarations.append(f"  reg {vector}{port} = '0;")
        else:
            declarations.append(f"  wire {vector}{port} = '0;")
        connections.append(f"    .{port}({port})")

    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as file:
        file.write("// Scan shift bench, written by scripts/scan_shift.py\n")
        file.write("`timescale 1ns/1ps\n")
        file.write("module scan_shift_tb;\n\n")
        file.write(f"  localparam int CYCLES = {cycles};\n")
        file.write(f"  localparam int CHAINS = {chains};\n\n")
        file.write("  reg shift_clock = 1'b0;\n")
        file.write("\n".join(declarations) + "\n\n")
        file.write("  reg [CHAINS-1:0] patterns [0:CYCLES-1];\n")
        file.write("  integer observed;\n\n")
        file.write(f"  {analysis['name']} dut (\n" + ",\n".join(connections) + "\n  );\n\n")
        file.write(f"  always #{PERIOD_NS / 2} shift_clock = ~shift_clock;\n\n")
        file.write("  // Apply each cycle's bits after the falling edge and sample scan_out before the rising one\n")
        file.write("  initial begin\n")
        file.write("    $readmemb(\"patterns.txt\", patterns);\n")
        file.write("    observed = $fopen(\"observed.txt\", \"w\");\n")
        file.write("    for (int cycle = 0; cycle < CYCLES; cycle++) begin\n")
        file.write(f"      {SCAN_IN_PORT} = patterns[cycle];\n")
        file.write(f"      #{PERIOD_NS / 2 - 1};\n")
        file.write(f"      $fdisplay(observed, \"%b\", {SCAN_OUT_PORT});\n")
        file.write("      if (cycle % 256 == 255) begin\n")
        file.write("        $display(\"PROGRESS cycle %0d of %0d\", cycle + 1, CYCLES);\n")
        file.write("        $fflush;\n")
        file.write("      end\n")
        file.write(f"      #{PERIOD_NS / 2 + 1};\n")
        file.write("    end\n")
        file.write("    $fclose(observed);\n")
        file.write("    $display(\"DONE\");\n")
        file.write("    $finish;\n")
        file.write("  end\n\n")
        file.write("endmodule\n")
    return bench


def simulate(sources, work, timeout):
    """Compiles and runs the bench in Icarus, echoing its progress."""
    image = os.path.join(work, "scan_shift.vvp")
    observed = os.path.join(work, "observed.txt")
    for path in (image, observed):
        if os.path.exists(path):
            os.remove(path)
    start = time.monotonic()
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources, timeout)
    log(f"compiled in {time.monotonic() - start:.0f} s")

    # Run in the work folder, where the bench reads and writes its files
    start = time.monotonic()
    process = subprocess.Popen(["vvp", "-n", image], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
    lines = []
    try:
        for line in process.stdout:
            line = line.rstrip()
            lines.append(line)
            if line.startswith("PROGRESS"):
                log(line[len("PROGRESS "):])
            if time.monotonic() - start > timeout:
                process.kill()
                raise Unchecked(f"the simulation ran past its time-out of {timeout} s")
        process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        raise Unchecked(f"the simulation ran past its time-out of {timeout} s")
    log(f"simulated in {time.monotonic() - start:.0f} s")
    if process.returncode != 0 or "DONE" not in lines:
        raise Unchecked(f"the simulation ended without its DONE line: {' | '.join(lines[-4:])}")
    with open(observed) as file:
        return [line.strip() for line in file if line.strip()]


# Results

def listed_chains(path):
    """Reads the flow's chain listing: chain, position from scan_in, flop."""
    chains = {}
    with open(path) as file:
        for row in csv.reader(line for line in file if not line.startswith("#")):
            if len(row) != 3:
                raise Unchecked(f"unparsed line in {path}: {row}")
            chains.setdefault(int(row[0]), []).append((int(row[1]), plain(row[2])))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def judge(analysis, patterns, observed, listing):
    results = []
    chains = analysis["chains"]
    width = len(chains)
    cycles = len(observed)
    for chain in range(width):
        trace = chains[chain]
        sent = patterns[chain]
        seen = "".join(line[width - 1 - chain] if len(line) == width else "?" for line in observed)
        length = len(trace["stages"])
        used = length + MARGIN

        # Find where the chain's pattern emerges, in either polarity
        found = []
        for inverted in (0, 1):
            expected = "".join(str(bit ^ inverted) for bit in sent[:used])
            position = seen.find(expected)
            if position >= 0:
                found.append((position, inverted))
        emerged = ", ".join(f"emerged {'inverted' if inverted else 'true'} after {position} cycles"
                            for position, inverted in found) or "pattern never emerged"

        # Compare every cycle from the chain's length on
        compared = cycles - length
        mismatches = sum(1 for cycle in range(length, cycles)
                         if seen[cycle] != str(sent[cycle - length] ^ trace["parity"]))
        polarity = "inverting" if trace["parity"] else "true"
        inversions = trace["inversions"]
        text = f"{length} stages traced, {inversions['flop']} inverting scan outputs and {inversions['path']} " \
               f"inverters, so {polarity}; {emerged}; {compared - mismatches} of {compared} bits as expected"
        passed = trace["fault"] is None and mismatches == 0 and (length, trace["parity"]) in found

        # Compare the order with the flow's listing
        # A chain that only passes through blocks holds no flop of this level, and the listing leaves it out.
        if listing is not None:
            names = [plain(name) for name in trace["flops"]]
            if chain not in listing and not names:
                text += ", no flop of this level to compare with the flow's listing"
            elif chain not in listing:
                passed = False
                text += ", not in the flow's listing"
            elif names != listing[chain]:
                passed = False
                differ = next((index for index, (one, other) in enumerate(zip(names, listing[chain]))
                               if one != other), min(len(names), len(listing[chain])))
                text += f", order differs from the flow's listing at position {differ} " \
                        f"({len(listing[chain])} listed)"
            else:
                text += ", order as listed by the flow"
        if trace["fault"]:
            text = f"chain {trace['fault']}; " + text
        results.append((f"chain {chain}", passed, text))

    # Every scan flop of the level must sit on a chain
    chained = set().union(*(set(trace["flops"]) for trace in chains.values()))
    flops = analysis["level"].scan_flops()
    loose = [name for name in flops if name not in chained]
    detail = f"{len(loose)} of {len(flops)} scan flops on no chain" + (f", first {plain(loose[0])}" if loose else "")
    results.append(("chained flops", not loose, detail))
    return results


def finish(results):
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a stitched netlist "
                                                 "and checks that it emerges after exactly the chain's length.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched structural Verilog netlist of the level")
    source.add_argument("--database", help="stitched OpenROAD database, written out as a netlist first")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block that the level instantiates, repeatable")
    parser.add_argument("--block-database", action="append", default=[],
                        help="database of a hardened block, written out as a netlist first, repeatable")
    parser.add_argument("--listing", help="the flow's chain listing (chain, position, flop) to compare order with")
    parser.add_argument("--work", default=os.path.join("build", "own_checks", "scan_shift"),
                        help="folder for netlists, models, bench and results")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each tool")
    args = parser.parse_args()
    start = time.monotonic()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    try:
        # Find the tools
        database_given = args.database is not None or args.block_database
        for tool in ("yosys", "iverilog", "vvp") + (("openroad",) if database_given else ()):
            if shutil.which(tool) is None:
                raise Unchecked(f"{tool} is not on the PATH")

        # Write netlists of the databases
        netlist = args.netlist
        if args.database is not None:
            if not args.database:
                raise Unchecked("no stitched database was given")
            if not os.path.isfile(args.database):
                raise Unchecked(f"{args.database} is missing")
            netlist = os.path.join(work, os.path.splitext(os.path.basename(args.database))[0] + ".v")
            write_netlist(args.database, netlist, args.timeout)
        block_netlists = list(args.block)
        for database in args.block_database:
            if not os.path.isfile(database):
                raise Unchecked(f"{database} is missing")
            path = os.path.join(work, "block_" + os.path.splitext(os.path.basename(database))[0] + ".v")
            write_netlist(database, path, args.timeout)
            block_netlists.append(path)
        for path in [netlist] + block_netlists:
            if not os.path.isfile(path):
                raise Unchecked(f"{path} is missing")

        # Trace the blocks' chains, then the level's
        blocks = {}
        block_analyses = []
        for path in block_netlists:
            analysis = analyse(os.path.abspath(path), work, {}, args.timeout)
            blocks[analysis["name"]] = {"netlist": os.path.abspath(path), "chains": analysis["chains"],
                                        "clocks": analysis["clocks"]}
            block_analyses.append(analysis)
        analysis = analyse(os.path.abspath(netlist), work, blocks, args.timeout)
        log(f"{analysis['name']}: clocks {', '.join(analysis['clocks']) or 'none found'}, "
            f"{len(analysis['chains'])} chains")
        if not analysis["clocks"]:
            raise Unchecked("no input port reaches a flop's clock")
        listing = listed_chains(args.listing) if args.listing else None

        # Shift long enough for each chain's whole pattern to come out
        lengths = [len(trace["stages"]) for trace in analysis["chains"].values()]
        cycles = max(2 * length + MARGIN for length in lengths) + MARGIN
        patterns = []
        for chain, length in enumerate(lengths):
            bits = pattern(chain, length + MARGIN)
            patterns.append(bits + [0] * (cycles - len(bits)))
        log(f"shifting {cycles} cycles at {PERIOD_NS} ns, patterns of each chain's length plus {MARGIN} bits")

        # Simulate the level with its blocks, the kit's cells and the memory models
        models = write_models([analysis] + block_analyses, work, args.timeout)
        bench = write_bench(analysis, patterns, cycles, work)
        sources = [bench, os.path.abspath(netlist)] + [os.path.abspath(path) for path in block_netlists] + \
            [models] + memory_models()
        observed = simulate(sources, work, args.timeout)
        if len(observed) != cycles:
            raise Unchecked(f"the bench wrote {len(observed)} of {cycles} cycles")
        results = judge(analysis, patterns, observed, listing)
    except (Unchecked, OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        log(f"cannot run: {error}")
        log(f"finished in {time.monotonic() - start:.0f} s")
        return finish([("scan shift", False, f"the check cannot run: {error}")])
    log(f"finished in {time.monotonic() - start:.0f} s")
    return finish(results)


if __name__ == "__main__":
    sys.exit(main())
