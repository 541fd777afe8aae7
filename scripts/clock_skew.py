#!/usr/bin/env python3
# Clock insertion delay and skew across the levels

import argparse
import os
import statistics
import sys
import time

from flat_session import FAIL, PASS, REPOSITORY, VIEW_NAMES, Lines, Unchecked, corner_libraries, session, \
    write_netlist

SESSION_SCRIPT = os.path.join(REPOSITORY, "scripts", "clock_skew.tcl")
MEMORIES = ["fakeram7_128x64", "fakeram_256x64"]

# Clock pin slew at the typical corner: sign-off's limit for ASAP7
SLEW_LIMIT_PS = 60.0
SLEW_CORNER = "TT"

# Clock arrival difference between the levels: the specification's section "Slice port budgets" gives it
# 30 ps of the outside share of every slice port path, counted from the mean arrival at the slice's registers.
LEVEL_LIMIT_PS = 30.0

# A register pair across the edge may add the slice port register's own distance from that mean, which the
# slice's sign-off holds within 5% of the 943 ps period. No document gives a limit for the pair, so this one is
# the sum of the two.
PAIR_LIMIT_PS = LEVEL_LIMIT_PS + 0.05 * 943

KIND_NAMES = {"register": "registers", "memory": "memories", "slice_pin": "slice clock pins"}


def progress(message):
    print(f"clock_skew: {message}", flush=True)


class Sink:
    """A clock pin with its arrival midway between early and late, as port budgets count it."""

    def __init__(self, row):
        self.owner, self.kind, self.clocks, self.pin = row[:4]
        self.early, self.late, self.slew = (float(value) for value in row[4:7])
        self.arrival = (self.early + self.late) / 2


class Check:
    """The sessions of the clock check and the lines that judge them."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.lines = Lines()
        self.notes = []
        self.work = os.path.join(REPOSITORY, arguments.work)

    def note(self, text):
        self.notes.append(text)
        progress(text)

    def inputs(self):
        """Finds every input file, with each corner's parasitics and views, and lists the missing ones."""
        arguments = self.arguments
        self.slice_netlist = arguments.slice_netlist or os.path.join(arguments.slice_run, "layout", "final.v")
        self.top_netlist = arguments.top_netlist or os.path.join(arguments.top_run, "layout", "final.v")
        slice_spef = arguments.slice_spef or os.path.join(arguments.slice_run, "parasitics", "{corner}.spef")
        top_spef = arguments.top_spef or os.path.join(arguments.top_run, "parasitics", "{corner}.spef")
        self.slice_spef = {corner: slice_spef.format(corner=corner) for corner in arguments.corners}
        self.top_spef = {corner: top_spef.format(corner=corner) for corner in arguments.corners}
        self.views = {corner: os.path.join(arguments.slice_views, f"{arguments.block}_{VIEW_NAMES[corner]}.lib")
                      for corner in arguments.corners}
        needed = [self.slice_netlist, self.top_netlist, arguments.sdc, arguments.slice_sdc]
        needed += list(self.slice_spef.values()) + list(self.views.values())
        if not arguments.no_top_parasitics:
            needed += list(self.top_spef.values())
        return [path for path in needed if not os.path.isfile(os.path.join(REPOSITORY, path))]

    def run_session(self, level, corner):
        arguments = self.arguments
        folder = os.path.join(self.work, f"{level}_{corner}")
        top_spef = "" if arguments.no_top_parasitics else os.path.join(REPOSITORY, self.top_spef[corner])
        libraries = list(self.libraries[corner])
        if level == "top":
            libraries.append(os.path.join(REPOSITORY, self.views[corner]))
        settings = {
            "FLAT_LEVEL": level,
            "FLAT_MODE": arguments.mode,
            "FLAT_CORNER": corner,
            "FLAT_LIBERTY": " ".join(libraries),
            "FLAT_BLOCK": arguments.block,
            "FLAT_TOP": arguments.top,
            "FLAT_BLOCK_NETLIST": os.path.join(REPOSITORY, self.slice_netlist),
            "FLAT_TOP_NETLIST": os.path.join(REPOSITORY, self.top_netlist),
            "FLAT_BLOCK_SPEF": os.path.join(REPOSITORY, self.slice_spef[corner]),
            "FLAT_TOP_SPEF": top_spef,
            "FLAT_SDC": os.path.join(REPOSITORY, arguments.slice_sdc if level == "block" else arguments.sdc),
            "SKEW_MEMORIES": " ".join(MEMORIES),
            "SKEW_CLOCK_PORT": arguments.clock_port,
        }
        progress(f"measuring the clocks of {level} at {corner}")
        return session(SESSION_SCRIPT, settings, folder, arguments.threads, arguments.timeout, progress)

    def judge_loading(self, level, corner, figures):
        """Judges linking and parasitics, which every figure of the session rests on."""
        arguments = self.arguments
        where = f"{level} {corner}"
        cells = figures["cells"][0]
        good = int(cells[1]) == 0
        text = f"{cells[0]} cells, {cells[1]} without a timing view"
        if level != "block":
            found, hierarchical = (int(value) for value in figures["placements"][0][:2])
            expected = arguments.placements if level == "flat" else 0
            good = good and found == arguments.placements and hierarchical == expected
            text += f"; {found} placements of {arguments.block}, {hierarchical} linked as netlists " \
                    f"(expected {arguments.placements} and {expected})"
        self.lines.add(PASS if good else FAIL, f"link {where}", text)
        counts = [int(value) for value in figures["annotation"][0][:4]]
        text = (f"drivers without parasitics: {counts[0]} at the top, {counts[2]} in the block; partly without: "
                f"{counts[1]} and {counts[3]}")
        if level != "block" and arguments.no_top_parasitics:
            self.lines.add(FAIL, f"parasitics {where}", "no top SPEF was read, so the top's own nets are timed "
                           f"without parasitics (development run, not a sign-off result); {text}")
        else:
            self.lines.add(PASS if not any(counts) else FAIL, f"parasitics {where}", text)

    def describe(self, level, corner, sinks):
        """Notes the insertion delay and slew of each clock's groups of sinks."""
        groups = {}
        for sink in sinks:
            owner = sink.owner if sink.owner in ("top", self.arguments.block) else "slices"
            groups.setdefault((sink.clocks, owner, sink.kind), []).append(sink)
        for (clocks, owner, kind), members in sorted(groups.items()):
            arrivals = [sink.arrival for sink in members]
            worst = max(members, key=lambda sink: sink.slew)
            self.note(f"{level} {corner} {clocks} {owner} {KIND_NAMES[kind]}: {len(members)} pins, arrival "
                      f"{min(arrivals):.1f} / {statistics.mean(arrivals):.1f} / {max(arrivals):.1f} ps "
                      f"(min / mean / max), spread {max(arrivals) - min(arrivals):.1f} ps; slew up to "
                      f"{worst.slew:.1f} ps at {worst.pin}")

    def judge_slew(self, title, sinks):
        if not sinks:
            self.lines.add(FAIL, title, "no clock pin found")
            return
        over = [sink for sink in sinks if sink.slew > self.arguments.slew_limit]
        worst = max(sinks, key=lambda sink: sink.slew)
        self.lines.add(PASS if not over else FAIL, title,
                       f"{worst.slew:.1f} ps at {worst.pin} (at most {self.arguments.slew_limit:.0f}); "
                       f"{len(over)} of {len(sinks)} clock pins over")

    def judge_crossing(self, corner, sinks, pairs):
        """Judges the registers that talk across a placement's edge, against each other and the slice's mean."""
        arguments = self.arguments
        arrivals = {sink.pin: sink for sink in sinks}
        means = {}
        for sink in sinks:
            if sink.kind == "register" and sink.owner != "top":
                means.setdefault(sink.owner, []).append(sink.arrival)
        means = {owner: statistics.mean(values) for owner, values in means.items()}
        differences = []
        levels = {}
        unknown = 0
        for placement, port, launch, capture in pairs:
            if launch not in arrivals or capture not in arrivals or placement not in means:
                unknown += 1
                continue
            differences.append((arrivals[capture].arrival - arrivals[launch].arrival, placement, port, launch,
                                capture))
            top = launch if arrivals[launch].owner == "top" else capture
            levels[(top, placement)] = arrivals[top].arrival - means[placement]
        if not differences or unknown:
            for title in (f"level difference {corner}", f"crossing skew {corner}"):
                self.lines.add(FAIL, title, f"{len(differences)} register pairs across the edges with arrivals, "
                               f"{unknown} without")
            return

        # Each top register that talks to a slice, against the mean arrival at that slice's registers
        (top, placement), worst = max(levels.items(), key=lambda item: abs(item[1]))
        over = [value for value in levels.values() if abs(value) > arguments.level_limit]
        self.lines.add(PASS if not over else FAIL, f"level difference {corner}",
                       f"{worst:+.1f} ps from the mean of {placement}'s registers ({means[placement]:.1f} ps) to "
                       f"{top}, at most {arguments.level_limit:.0f} either way; {len(over)} of {len(levels)} top "
                       f"registers over")

        # Each register pair, capture minus launch
        worst = max(differences, key=lambda entry: abs(entry[0]))
        over = [entry for entry in differences if abs(entry[0]) > arguments.pair_limit]
        self.lines.add(PASS if not over else FAIL, f"crossing skew {corner}",
                       f"{worst[0]:+.1f} ps from {worst[3]} to {worst[4]} ({worst[1]} port {worst[2]}), at most "
                       f"{arguments.pair_limit:.1f} either way; {len(over)} of {len(differences)} pairs over, "
                       f"capture minus launch from {min(entry[0] for entry in differences):+.1f} to "
                       f"{max(entry[0] for entry in differences):+.1f} ps")

        # Note each placement's pairs and its distance from the top's registers
        for placement in sorted({entry[1] for entry in differences}):
            own = [entry[0] for entry in differences if entry[1] == placement]
            tops = [value for (_, owner), value in levels.items() if owner == placement]
            self.note(f"flat {corner} {placement}: register mean {means[placement]:.1f} ps; top registers "
                      f"{min(tops):+.1f} / {statistics.mean(tops):+.1f} / {max(tops):+.1f} ps from it; {len(own)} "
                      f"pairs, capture minus launch {min(own):+.1f} / {statistics.mean(own):+.1f} / "
                      f"{max(own):+.1f} ps (min / mean / max)")

    def execute(self):
        arguments = self.arguments
        add = self.lines.add
        os.makedirs(self.work, exist_ok=True)

        # Write the top's netlist from a database, for a top that has no sign-off run yet
        if arguments.top_database:
            try:
                arguments.top_netlist = write_netlist(arguments.top_database, self.work, arguments.threads,
                                                      arguments.timeout, progress)
            except Unchecked as error:
                add(FAIL, "inputs", f"cannot write the top's netlist from {arguments.top_database}: {error}")
                return

        # Check the inputs; a missing one fails the whole check
        missing = self.inputs()
        if missing:
            add(FAIL, "inputs", f"missing {', '.join(missing)}")
            for corner in arguments.corners:
                add(FAIL, f"clocks {corner}", "not run, because an input is missing")
            return
        top_parasitics = "no SPEF (development run)" if arguments.no_top_parasitics else \
            ", ".join(self.top_spef.values())
        add(PASS, "inputs", f"slice {self.slice_netlist} with {', '.join(self.slice_spef.values())} and views "
            f"{', '.join(self.views.values())}; top {self.top_netlist} with {top_parasitics}")
        try:
            self.libraries = {corner: corner_libraries(corner, os.path.join(self.work, "liberty"))
                              for corner in arguments.corners}
        except (Unchecked, OSError) as error:
            add(FAIL, "liberty", str(error))
            return

        # Measure each level alone and flat at each corner
        for corner in arguments.corners:
            for level in ("block", "top", "flat"):
                try:
                    figures = self.run_session(level, corner)
                except Unchecked as error:
                    add(FAIL, f"clocks {level} {corner}", str(error))
                    continue
                self.judge_loading(level, corner, figures)
                sinks = [Sink(row) for row in figures.get("sink", [])]
                unclocked = figures.get("unclocked", [])
                if unclocked and level == "flat":
                    add(FAIL, f"clocked {level} {corner}", f"{len(unclocked)} clock pins reached by no clock, first "
                        f"{unclocked[0][2]}")
                elif unclocked:
                    self.note(f"{level} {corner}: {len(unclocked)} clock pins reached by no clock, first "
                              f"{unclocked[0][2]}")
                if not sinks:
                    add(FAIL, f"clocks {level} {corner}", "no clock pin reached by a clock")
                    continue
                self.describe(level, corner, sinks)

                # Judge what sign-off does not: slew flat and at the slices' clock pins
                if corner == SLEW_CORNER and level == "flat":
                    self.judge_slew(f"slew flat {corner}", sinks)
                if corner == SLEW_CORNER and level == "top":
                    self.judge_slew(f"slew slice clock pins {corner}",
                                    [sink for sink in sinks if sink.kind == "slice_pin"])
                if level == "flat":
                    self.judge_crossing(corner, sinks, figures.get("pair", []))


def main():
    parser = argparse.ArgumentParser(description="Measures clock insertion delay, slew and skew across the "
                                     "slice's edge, for each level alone and flat, at each corner.")
    parser.add_argument("--slice-run", default="build/signoff/tfu_slice", help="the slice's sign-off run folder")
    parser.add_argument("--top-run", default="build/signoff/steppe_tfu", help="the top's sign-off run folder")
    parser.add_argument("--slice-views", default="build/slice/views", help="folder of the slice's timing views")
    parser.add_argument("--slice-netlist", help="instead of SLICE_RUN/layout/final.v")
    parser.add_argument("--top-netlist", help="instead of TOP_RUN/layout/final.v")
    parser.add_argument("--top-database", help="write the top's netlist from this database instead")
    parser.add_argument("--slice-spef", help="instead of SLICE_RUN/parasitics/{corner}.spef")
    parser.add_argument("--top-spef", help="instead of TOP_RUN/parasitics/{corner}.spef")
    parser.add_argument("--no-top-parasitics", action="store_true",
                        help="time the top's own nets without parasitics; the check then fails")
    parser.add_argument("--sdc", default="flow/constraints/steppe_tfu.sdc")
    parser.add_argument("--slice-sdc", default="flow/constraints/tfu_slice.sdc")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--block", default="tfu_slice")
    parser.add_argument("--top", default="steppe_tfu")
    parser.add_argument("--clock-port", default="clk", help="the block's clock port")
    parser.add_argument("--placements", type=int, default=8)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--slew-limit", type=float, default=SLEW_LIMIT_PS, help="ps at the typical corner")
    parser.add_argument("--level-limit", type=float, default=LEVEL_LIMIT_PS,
                        help="ps either way between a top register and the mean of the slice it talks to")
    parser.add_argument("--pair-limit", type=float, default=PAIR_LIMIT_PS,
                        help="ps either way between two registers that talk across the slice's edge")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--work", default="build/checks_flat/clock_skew")
    arguments = parser.parse_args()

    start = time.time()
    check = Check(arguments)
    try:
        check.execute()
    except Exception as error:
        check.lines.add(FAIL, "clock skew", f"crashed: {type(error).__name__}: {error}")
    if SLEW_CORNER not in arguments.corners:
        check.lines.add(FAIL, "slew", f"not measured, because {SLEW_CORNER} is not among the corners")

    # Write the summary and judge
    summary = os.path.join(check.work, "summary.txt")
    notes = ["Arrivals are midway between early and late, in mode " + arguments.mode + "."] + check.notes
    notes.append(f"Run of {time.strftime('%Y-%m-%d %H:%M')} in {time.time() - start:.0f} s.")
    check.lines.write(summary, f"Clocks of {arguments.top} and {arguments.block}, alone and flat", notes)
    passed, failed = check.lines.counts()
    progress(f"summary in {os.path.relpath(summary, REPOSITORY)}, {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


main()
