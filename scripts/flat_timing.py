#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import sys
import time

from flat_session import FAIL, PASS, REPOSITORY, Lines, Unchecked, corner_libraries, session, slack, \
    write_netlist

SESSION_SCRIPT = os.path.join(REPOSITORY, "scripts", "flat_timing.tcl")


def progress(message):
    print(f"flat_timing: {message}", flush=True)


class Check:
    """The sessions of the flat timing check and the lines that judge them."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.lines = Lines()
        self.work = os.path.join(REPOSITORY, arguments.work)

    def inputs(self):
        """Finds every input file, with each corner's parasitics, and lists the missing ones."""
        arguments = self.arguments
        self.slice_netlist = arguments.slice_netlist or os.path.join(arguments.slice_run, "layout", "final.v")
        self.top_netlist = arguments.top_netlist or os.path.join(arguments.top_run, "layout", "final.v")
        slice_spef = arguments.slice_spef or os.path.join(arguments.slice_run, "parasitics", "{corner}.spef")
        top_spef = arguments.top_spef or os.path.join(arguments.top_run, "parasitics", "{corner}.spef")
        self.slice_spef = {corner: slice_spef.format(corner=corner) for corner in arguments.corners}
        self.top_spef = {corner: top_spef.format(corner=corner) for corner in arguments.corners}
        needed = [self.slice_netlist, self.top_netlist, arguments.sdc, arguments.slice_sdc]
        needed += list(self.slice_spef.values())
        if not arguments.no_top_parasitics:
            needed += list(self.top_spef.values())
        return [path for path in needed if not os.path.isfile(os.path.join(REPOSITORY, path))]

    def run_session(self, level, mode, corner):
        """Runs one session and returns its figures and folder, or None and the failure."""
        arguments = self.arguments
        folder = os.path.join(self.work, f"{level}_{mode}_{corner}")
        top_spef = "" if arguments.no_top_parasitics else os.path.join(REPOSITORY, self.top_spef[corner])
        settings = {
            "FLAT_LEVEL": level,
            "FLAT_MODE": mode,
            "FLAT_CORNER": corner,
            "FLAT_PATHS": str(arguments.paths),
            "FLAT_LIBERTY": " ".join(self.libraries[corner]),
            "FLAT_BLOCK": arguments.block,
            "FLAT_TOP": arguments.top,
            "FLAT_BLOCK_NETLIST": os.path.join(REPOSITORY, self.slice_netlist),
            "FLAT_TOP_NETLIST": os.path.join(REPOSITORY, self.top_netlist),
            "FLAT_BLOCK_SPEF": os.path.join(REPOSITORY, self.slice_spef[corner]),
            "FLAT_TOP_SPEF": top_spef,
            "FLAT_SDC": os.path.join(REPOSITORY, arguments.sdc if level == "flat" else arguments.slice_sdc),
        }
        try:
            figures = session(SESSION_SCRIPT, settings, folder, arguments.threads, arguments.timeout, progress)
        except Unchecked as error:
            return None, str(error)
        return figures, folder

    def judge(self, mode, corner, figures, folder, alone):
        arguments = self.arguments
        where = f"{mode} {corner}"
        relative = os.path.relpath(folder, REPOSITORY)
        add = self.lines.add

        # Linking: every placement as a netlist, every cell with a timing view
        cells = figures["cells"][0]
        found, hierarchical = (int(value) for value in figures["placements"][0][:2])
        text = (f"{found} placements of {arguments.block}, {hierarchical} linked as netlists "
                f"(expected {arguments.placements}); {cells[0]} cells, {cells[1]} without a timing view")
        if int(cells[1]):
            text += f", first {', '.join(cells[2:])}"
        good = int(cells[1]) == 0 and found == hierarchical == arguments.placements
        add(PASS if good else FAIL, f"link {where}", text)

        # Parasitics at both levels
        annotation = figures["annotation"][0]
        top_none, top_partial, block_none, block_partial = (int(value) for value in annotation[:4])
        text = (f"drivers without parasitics: {top_none} at the top, {block_none} in the placements; "
                f"partly without: {top_partial} and {block_partial}")
        if annotation[4:]:
            text += f"; first {', '.join(annotation[4:7])}"
        if arguments.no_top_parasitics:
            add(FAIL, f"parasitics {where}", "no top SPEF was read, so the top's own nets are timed without "
                f"parasitics (development run, not a sign-off result); {text}")
        else:
            good = top_none == top_partial == block_none == block_partial == 0
            add(PASS if good else FAIL, f"parasitics {where}", text)

        # Setup and hold over every endpoint
        for check in ("setup", "hold"):
            worst, total, failing = figures[check][0]
            if slack(worst) is None:
                add(FAIL, f"{check} {where}", "no timed endpoint")
                continue
            good = slack(worst) >= 0 and int(failing) == 0
            add(PASS if good else FAIL, f"{check} {where}",
                f"WNS {float(worst):.1f} ps, TNS {float(total):.1f} ps, {failing} failing endpoints; "
                f"worst paths in {relative}/{check}.rpt")

        # Paths across a placement's edge
        for check in ("setup", "hold"):
            worst, start, end = figures[f"crossing_{check}"][0]
            if slack(worst) is None:
                add(FAIL, f"crossing {check} {where}", "no timed path crosses a placement's edge")
                continue
            add(PASS if slack(worst) >= 0 else FAIL, f"crossing {check} {where}",
                f"worst {float(worst):.1f} ps, {start} to {end}; paths in {relative}/crossing_{check}.rpt")

        # Hold inside each placement against the block alone
        timed = {row[0]: row[1:] for row in figures["inside_hold"] if slack(row[1]) is not None}
        if len(timed) != arguments.placements:
            add(FAIL, f"slice hold {where}", f"{len(timed)} of {arguments.placements} placements have a timed "
                "path inside")
            return
        name, (worst, start, end) = min(timed.items(), key=lambda item: float(item[1][0]))
        text = f"worst {float(worst):.1f} ps in {name}, {start} to {end}"
        if alone is None or slack(alone[0]) is None:
            add(FAIL, f"slice hold {where}", f"{text}; the block alone gave no figure to compare")
            return
        differences = [float(values[0]) - float(alone[0]) for values in timed.values()]
        text += (f"; the block alone {float(alone[0]):.1f} ps, so flat differs by "
                 f"{float(worst) - float(alone[0]):+.1f} ps (placements {min(differences):+.1f} to "
                 f"{max(differences):+.1f} ps); paths in {relative}/inside_hold.rpt")
        add(PASS if float(worst) >= 0 else FAIL, f"slice hold {where}", text)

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
            for mode in arguments.modes:
                for corner in arguments.corners:
                    add(FAIL, f"timing {mode} {corner}", "not run, because an input is missing")
            return
        top_parasitics = "no SPEF (development run)" if arguments.no_top_parasitics else \
            ", ".join(self.top_spef.values())
        add(PASS, "inputs", f"slice {self.slice_netlist} with {', '.join(self.slice_spef.values())}; "
            f"top {self.top_netlist} with {top_parasitics}")

        # Write the run-time Liberty copies
        try:
            self.libraries = {corner: corner_libraries(corner, os.path.join(self.work, "liberty"))
                              for corner in arguments.corners}
        except (Unchecked, OSError) as error:
            add(FAIL, "liberty", str(error))
            return

        # Time the block alone, then flat, in a session for each mode and corner
        for mode in arguments.modes:
            for corner in arguments.corners:
                progress(f"timing {arguments.block} alone in mode {mode} at {corner}")
                alone, folder = self.run_session("block", mode, corner)
                if alone is None:
                    add(FAIL, f"slice alone {mode} {corner}", folder)
                    alone_hold = None
                else:
                    alone_hold = next((row[1:] for row in alone.get("inside_hold", []) if row[0] == arguments.block),
                                      None)
                progress(f"timing {arguments.top} flat in mode {mode} at {corner}")
                figures, folder = self.run_session("flat", mode, corner)
                if figures is None:
                    add(FAIL, f"timing {mode} {corner}", folder)
                    continue
                self.judge(mode, corner, figures, folder, alone_hold)


def main():
    parser = argparse.ArgumentParser(description="Times the top with every slice placement as a netlist and "
                                     "each level's parasitics, in each mode and corner.")
    parser.add_argument("--slice-run", default="build/signoff/tfu_slice", help="the slice's sign-off run folder")
    parser.add_argument("--top-run", default="build/signoff/steppe_tfu", help="the top's sign-off run folder")
    parser.add_argument("--slice-netlist", help="instead of SLICE_RUN/layout/final.v")
    parser.add_argument("--top-netlist", help="instead of TOP_RUN/layout/final.v")
    parser.add_argument("--top-database", help="write the top's netlist from this database instead")
    parser.add_argument("--slice-spef", help="instead of SLICE_RUN/parasitics/{corner}.spef")
    parser.add_argument("--top-spef", help="instead of TOP_RUN/parasitics/{corner}.spef")
    parser.add_argument("--no-top-parasitics", action="store_true",
                        help="time the top's own nets without parasitics; the check then fails")
    parser.add_argument("--sdc", default="flow/constraints/steppe_tfu.sdc")
    parser.add_argument("--slice-sdc", default="flow/constraints/tfu_slice.sdc")
    parser.add_argument("--block", default="tfu_slice")
    parser.add_argument("--top", default="steppe_tfu")
    parser.add_argument("--placements", type=int, default=8)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--paths", type=int, default=10, help="worst paths in each report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--work", default="build/checks_flat/flat_timing")
    arguments = parser.parse_args()

    start = time.time()
    check = Check(arguments)
    try:
        check.execute()
    except Exception as error:
        check.lines.add(FAIL, "flat timing", f"crashed: {type(error).__name__}: {error}")

    # Write the summary and judge
    summary = os.path.join(check.work, "summary.txt")
    notes = [f"Run of {time.strftime('%Y-%m-%d %H:%M')} in {time.time() - start:.0f} s, "
             f"modes {' '.join(arguments.modes)}, corners {' '.join(arguments.corners)}."]
    check.lines.write(summary, f"Flat timing of {arguments.top} with {arguments.placements} placements of "
                      f"{arguments.block}", notes)
    passed, failed = check.lines.counts()
    progress(f"summary in {os.path.relpath(summary, REPOSITORY)}, {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


main()
