#!/usr/bin/env python3
# Small two-level design for the flat timing and clock skew checks

import argparse
import os

# Kit cells, all RVT
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"
WEAK_BUFFER = "HB1xp67_ASAP7_75t_R"

SLICES = 8
CORNERS = ("SS", "TT", "FF")
VIEW_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Damages, each placed at the top on one slice
CHAIN_SLICE = 3
CHAIN_LENGTH = 60
CLOCK_SLICE = 5
CLOCK_BUFFERS = 12

# Every wire segment gets these, in ohm and pF
SEGMENT_OHMS = 20.0
NODE_PF = 0.0005


class Netlist:
    """One module's cells and the pins on each net, for the Verilog and the SPEF."""

    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.cells = []
        self.nets = {}

    def cell(self, master, name, pins, outputs):
        self.cells.append((master, name, pins))
        for pin, net in pins.items():
            entry = self.nets.setdefault(net, {"driver": None, "loads": []})
            if pin in outputs:
                entry["driver"] = (name, pin, master)
            else:
                entry["loads"].append((name, pin, master))

    def verilog(self):
        ports = ", ".join(self.inputs + self.outputs)
        lines = [f"module {self.name} ({ports});"]
        lines += [f" input {port};" for port in self.inputs]
        lines += [f" output {port};" for port in self.outputs]
        wires = sorted(net for net in self.nets if net not in self.inputs + self.outputs)
        lines += [f" wire {wire};" for wire in wires]
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f" {master} {verilog_name(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "Steppe-TFU tests"',
                 '*PROGRAM "flat_case.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
                 "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{port} I" for port in self.inputs] + [f"{port} O" for port in self.outputs]
        lines.append("")
        for net, entry in sorted(self.nets.items()):
            driver = entry["driver"]
            loads = entry["loads"]
            if net in self.inputs:
                source = net
                connection = [f"*P {net} I"]
            else:
                source = spef_pin(driver)
                connection = [f"*I {source} O *D {driver[2]}"]
            targets = [spef_pin(load) for load in loads]
            connection += [f"*I {spef_pin(load)} I *D {load[2]}" for load in loads]
            if net in self.outputs:
                targets.append(net)
                connection.append(f"*P {net} O")
            nodes = [source] + targets
            lines.append(f"*D_NET {spef_name(net)} {NODE_PF * len(nodes):.6f}")
            lines.append("*CONN")
            lines += connection
            lines.append("*CAP")
            lines += [f"{index} {node} {NODE_PF:.6f}" for index, node in enumerate(nodes, 1)]
            lines.append("*RES")
            lines += [f"{index} {source} {target} {SEGMENT_OHMS}" for index, target in enumerate(targets, 1)]
            lines += ["*END", ""]
        return "\n".join(lines)


def verilog_name(name):
    return f"\\{name} " if any(character in name for character in "[].") else name


def spef_name(name):
    return "".join("\\" + character if character in "[]." else character for character in name)


def spef_pin(pin):
    return f"{spef_name(pin[0])}:{pin[1]}"


def flop(netlist, name, clock, data, output):
    netlist.cell(FLOP, name, {"CLK": clock, "D": data, "QN": output}, {"QN"})


def buffer(netlist, master, name, data, output):
    netlist.cell(master, name, {"A": data, "Y": output}, {"Y"})


def slice_netlist():
    """A port register, an internal register and an output register on one clock buffer."""
    block = Netlist("tfu_slice", ["clk", "data_in"], ["data_out"])
    buffer(block, CLOCK_BUFFER, "clock_buffer", "clk", "clock_leaf")
    flop(block, "capture_reg", "clock_leaf", "data_in", "captured")
    flop(block, "internal_reg", "clock_leaf", "captured", "held")
    flop(block, "launch_reg", "clock_leaf", "held", "launched")
    buffer(block, BUFFER, "output_buffer", "launched", "data_out")
    return block


def top_netlist(damage):
    """A send and a receive register beside each of eight slices, with the damage on one of them."""
    inputs = ["clk"] + [f"data_in_{index}" for index in range(SLICES)]
    outputs = [f"data_out_{index}" for index in range(SLICES)]
    top = Netlist("steppe_tfu", inputs, outputs)
    buffer(top, CLOCK_BUFFER, "clock_root", "clk", "clock_top")

    # Clock the top's registers through one buffer, as each slice clocks its own, or through a weak one
    leaf_buffer = WEAK_BUFFER if damage == "weak-clock" else CLOCK_BUFFER
    buffer(top, leaf_buffer, "clock_leaf_buffer", "clock_top", "clock_leaf")
    for index in range(SLICES):
        clock = "clock_top"

        # Delay the clock of one slice with a chain of buffers
        if damage == "clock-buffer" and index == CLOCK_SLICE:
            for step in range(CLOCK_BUFFERS):
                buffer(top, BUFFER, f"clock_delay_{step}", clock, f"clock_delayed_{step}")
                clock = f"clock_delayed_{step}"
        flop(top, f"send_reg_{index}", "clock_leaf", f"data_in_{index}", f"send_{index}")
        towards = f"send_{index}"

        # Lengthen one input path with a chain of buffers
        if damage == "delay-chain" and index == CHAIN_SLICE:
            for step in range(CHAIN_LENGTH):
                buffer(top, BUFFER, f"data_delay_{step}", towards, f"data_delayed_{step}")
                towards = f"data_delayed_{step}"
        top.cell("tfu_slice", f"g_slice[{index}].u_slice",
                 {"clk": clock, "data_in": towards, "data_out": f"returned_{index}"}, {"data_out"})
        flop(top, f"receive_reg_{index}", "clock_leaf", f"returned_{index}", f"received_{index}")
        buffer(top, BUFFER, f"output_buffer_{index}", f"received_{index}", f"data_out_{index}")
    return top


def slice_view():
    """A timing view of the slice for the top alone: a clock pin and two registered ports."""
    return """library (tfu_slice_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  cell (tfu_slice) {
    pin (clk) { direction : input; clock : true; capacitance : 1.0; }
    pin (data_in) {
      direction : input;
      capacitance : 0.6;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("20"); } fall_constraint (scalar) { values ("20"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("5"); } fall_constraint (scalar) { values ("5"); } }
    }
    pin (data_out) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (scalar) { values ("60"); } cell_fall (scalar) { values ("60"); } rise_transition (scalar) { values ("15"); } fall_transition (scalar) { values ("15"); } }
    }
  }
}
"""


CONSTRAINTS = """# Small two-level design constraints
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
create_clock -name clk -period [expr {$mode eq "shift" ? 10000 : 943}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk -max 200 [get_ports data_in*]
set_input_delay -clock clk -min 200 [get_ports data_in*]
set_output_delay -clock clk -max 200 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
"""


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser(description="Writes a small slice and top as sign-off run folders.")
    parser.add_argument("folder")
    parser.add_argument("--damage", choices=["none", "delay-chain", "clock-buffer", "weak-clock"], default="none")
    args = parser.parse_args()
    block = slice_netlist()
    top = top_netlist(args.damage)

    # Write each level as a run folder: layout/final.v and parasitics/CORNER.spef
    for level, netlist in (("slice_run", block), ("top_run", top)):
        write(os.path.join(args.folder, level, "layout", "final.v"), netlist.verilog())
        for corner in CORNERS:
            write(os.path.join(args.folder, level, "parasitics", f"{corner}.spef"), netlist.spef())

    # Write the slice's timing views and both levels' constraints
    for corner in CORNERS:
        write(os.path.join(args.folder, "views", f"tfu_slice_{VIEW_CORNERS[corner]}.lib"), slice_view())
    write(os.path.join(args.folder, "case.sdc"), CONSTRAINTS)
    print(f"flat_case: {args.damage} case written to {args.folder}")


main()
