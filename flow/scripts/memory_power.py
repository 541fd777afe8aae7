#!/usr/bin/env python3
# Memory Liberty for power analysis

import argparse
import os
import re
import sys

# The specification's access power at one access a cycle, which is the memory power less the idle figure. Each
# access costs that power times the 943 ps period of 1.06 GHz, and mW times ns gives pJ.
ACCESS_MW = {"fakeram7_128x64": 1.85, "fakeram_256x64": 2.8}
PERIOD_NS = 0.943

# Clock and enable pins; the enable is active high in the kit's models and in the project's own
CLOCK_PIN = "clk"
ENABLE_PIN = "ce_in"

# Energy is capacitance times voltage squared, so these units give the tables in pJ and leakage in uW
UNITS = {"voltage_unit": '"1V"', "capacitive_load_unit": "1,pf", "leakage_power_unit": '"1uW"'}

GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def report(message):
    print(f"memory_power: {message}", flush=True)


def fail(message):
    print(f"memory_power: error: {message}", flush=True)
    sys.exit(1)


def masked(text):
    """The text with comments and quoted strings blanked, so that braces and parentheses in them are not read."""
    pattern = re.compile(r'/\*.*?\*/|//[^\n]*|"(?:\\.|[^"\\])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


class Group:
    def __init__(self, kind, name, start, open_brace, close_brace):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.start = start
        self.open = open_brace
        self.close = close_brace


def children(plain, start, end):
    """The groups directly inside plain[start:end]."""
    found = []
    position = start
    while True:
        match = GROUP.search(plain, position, end)
        if match is None:
            break
        depth = 0
        for index in range(match.end() - 1, end):
            depth += {"{": 1, "}": -1}.get(plain[index], 0)
            if depth == 0:
                break
        else:
            fail(f"the group {match.group(1)}({match.group(2)}) at byte {match.start()} is not closed")
        found.append(Group(match.group(1), match.group(2), match.start(), match.end() - 1, index))
        position = index + 1
    return found


def attributes(text, plain, group):
    """The simple and complex attributes of a group, outside its child groups, as {name: [values]}."""
    found = {}
    position = group.open + 1
    for child in children(plain, group.open + 1, group.close) + [None]:
        stop = child.start if child else group.close
        for match in re.finditer(r"(\w+)\s*(:([^;]*);|\(([^()]*)\)\s*;?)", plain[position:stop]):
            part = 3 if match.group(3) is not None else 4
            value = text[position + match.start(part):position + match.end(part)]
            found.setdefault(match.group(1), []).append(value.strip())
        position = child.close + 1 if child else stop
    return found


def only(groups, kind, name, where):
    matches = [group for group in groups if group.kind == kind and group.name == name]
    if len(matches) != 1:
        fail(f"{where}: expected one {kind}({name}), found {len(matches)}")
    return matches[0]


def table(text, plain, group, where):
    """The values of a one-variable power table, one for each slew of its index."""
    values = attributes(text, plain, group)
    if sorted(values) != ["index_1", "values"] or len(values["index_1"]) != 1 or len(values["values"]) != 1:
        fail(f"{where}: {group.kind} holds {sorted(values)}, not one index_1 and one values")
    index = [float(word) for word in re.findall(r"[^\s,\"]+", values["index_1"][0])]
    energies = [float(word) for word in re.findall(r"[^\s,\"]+", values["values"][0])]
    if len(index) != len(energies) or not energies:
        fail(f"{where}: {group.kind} has {len(index)} slews and {len(energies)} values")
    return energies


def main():
    parser = argparse.ArgumentParser(description="Writes a memory's Liberty with its access energy alone, for power")
    parser.add_argument("kit", help="the kit's Liberty of one memory")
    parser.add_argument("out", help="the copy to write")
    arguments = parser.parse_args()

    # Read the kit's file
    try:
        with open(arguments.kit) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {arguments.kit}: {error.strerror}")
    plain = masked(text)
    top = children(plain, 0, len(plain))
    if len(top) != 1 or top[0].kind != "library":
        fail(f"{arguments.kit}: expected one library group, found {[group.kind for group in top]}")
    library = top[0]
    cells = [group for group in children(plain, library.open + 1, library.close) if group.kind == "cell"]
    if len(cells) != 1 or cells[0].name not in ACCESS_MW:
        fail(f"{arguments.kit}: expected one cell of {sorted(ACCESS_MW)}, found {[group.name for group in cells]}")
    cell = cells[0]
    name = cell.name
    report(f"{name}: read {arguments.kit}")

    # Check the units
    settings = attributes(text, plain, library)
    for unit, value in UNITS.items():
        given = [re.sub(r"\s", "", entry) for entry in settings.get(unit, [])]
        if given != [value]:
            fail(f"{arguments.kit}: {unit} is {given}, and the energies are written for {value}")

    # Find the clock and enable pins
    pins = children(plain, cell.open + 1, cell.close)
    clock = only(pins, "pin", CLOCK_PIN, name)
    enable = only(pins, "pin", ENABLE_PIN, name)
    if attributes(text, plain, clock).get("clock") != ["true"]:
        fail(f"{name}: pin {CLOCK_PIN} is not marked as a clock")
    if attributes(text, plain, enable).get("direction") != ["input"]:
        fail(f"{name}: pin {ENABLE_PIN} is not an input")

    # Check the clock's one internal power group: unconditional, a rise and a fall table on one template
    powers = [group for group in children(plain, clock.open + 1, clock.close) if group.kind == "internal_power"]
    if len(powers) != 1:
        fail(f"{name}: pin {CLOCK_PIN} has {len(powers)} internal_power groups, not one")
    clock_power = powers[0]
    conditions = attributes(text, plain, clock_power)
    if conditions:
        fail(f"{name}: the internal_power of pin {CLOCK_PIN} has attributes {sorted(conditions)}, and one without a "
             f"condition is expected")
    tables = children(plain, clock_power.open + 1, clock_power.close)
    if [group.kind for group in tables] != ["rise_power", "fall_power"] or tables[0].name != tables[1].name:
        fail(f"{name}: the internal_power of pin {CLOCK_PIN} holds {[(group.kind, group.name) for group in tables]}, "
             f"not a rise_power and a fall_power on one template")
    kit_energies = table(text, plain, tables[0], name) + table(text, plain, tables[1], name)
    if len(set(kit_energies)) != 1:
        fail(f"{name}: the clock energies are {kit_energies}, and one figure for both edges and every slew is expected")
    index = attributes(text, plain, tables[0])["index_1"][0]

    # Find every other internal power table of the cell, at any depth
    others = []
    waiting = [(pin, pin.name) for pin in pins]
    while waiting:
        group, owner = waiting.pop()
        for child in children(plain, group.open + 1, group.close):
            if child.kind == "internal_power" and child.start != clock_power.start:
                for power_table in children(plain, child.open + 1, child.close):
                    if power_table.kind not in ("rise_power", "fall_power", "power"):
                        fail(f"{name}: an internal_power of {owner} holds {power_table.kind}")
                    table(text, plain, power_table, f"{name} {owner}")
                    others.append(power_table)
            elif child.kind != "internal_power":
                waiting.append((child, child.name or owner))

    # Find the leakage
    leakage = attributes(text, plain, cell).get("cell_leakage_power", [])
    if len(leakage) != 1 or any(group.kind == "leakage_power" for group in pins):
        fail(f"{name}: expected one cell_leakage_power and no leakage_power group, found {leakage} and "
             f"{sum(group.kind == 'leakage_power' for group in pins)} groups")
    leakage_match = [match for match in re.finditer(r"cell_leakage_power\s*:\s*([^;]*);", plain)
                     if cell.open < match.start() < cell.close]

    # Write the clock's energy on enabled rising edges, and nothing on idle edges or falling edges
    # OpenSTA charges an input pin the mean of its rise and fall energies at each of its transitions, two a cycle
    # on a clock, so a cycle costs the rise energy plus the fall energy. It weighs each group by the share of time
    # in which its condition holds, which for the enable is the share of cycles with an access.
    energy = ACCESS_MW[name] * PERIOD_NS
    template = tables[0].name
    indent = text[text.rfind("\n", 0, clock_power.start) + 1:clock_power.start]
    step = text[text.rfind("\n", 0, tables[0].start) + 1:tables[0].start][len(indent):]
    inner = indent + 2 * step

    def condition(when, rise):
        return (f"internal_power(){{\n"
                f"{indent}{step}when : \"{when}\";\n"
                f"{indent}{step}rise_power({template}) {{\n{inner}index_1 ({index});\n"
                f"{inner}values (\"{rise:.6g}, {rise:.6g}\")\n{indent}{step}}}\n"
                f"{indent}{step}fall_power({template}) {{\n{inner}index_1 ({index});\n"
                f"{inner}values (\"0, 0\")\n{indent}{step}}}\n"
                f"{indent}}}")

    edits = [(clock_power.start, clock_power.close + 1,
              condition(ENABLE_PIN, energy) + "\n" + indent + condition(f"!{ENABLE_PIN}", 0.0))]

    # Zero every other internal power and the leakage
    for power_table in others:
        body = text[power_table.open:power_table.close]
        values = re.search(r"values\s*\(\s*\"([^\"]*)\"", body)
        begin = power_table.open + values.start(1)
        edits.append((begin, begin + len(values.group(1)), NUMBER.sub("0", values.group(1))))
    edits.append((leakage_match[0].start(1), leakage_match[0].end(1), "0"))

    # Splice the edits into the kit's text, which is otherwise copied byte for byte
    pieces = []
    position = 0
    for begin, end, replacement in sorted(edits):
        pieces += [text[position:begin], replacement]
        position = end
    pieces.append(text[position:])
    header = (f"/* Generated by flow/scripts/memory_power.py from {arguments.kit}; do not edit.\n"
              f"   The clock carries {energy:.6g} pJ an access ({ACCESS_MW[name]:g} mW at one access a cycle of "
              f"{PERIOD_NS * 1e3:g} ps) on rising edges with {ENABLE_PIN} high,\n"
              f"   and every other internal power and the leakage are zero. */\n")
    temporary = arguments.out + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(temporary, "w") as stream:
        stream.write(header + "".join(pieces))
    os.replace(temporary, arguments.out)
    report(f"{name}: clock {kit_energies[0]:g} pJ on every edge replaced by {energy:.6g} pJ on rising edges with "
           f"{ENABLE_PIN} high; {len(others)} other power tables and the leakage of {leakage[0]} uW set to zero")
    report(f"{name}: wrote {arguments.out}")


if __name__ == "__main__":
    main()
