# OpenSTA sessions on both levels

import os
import re
import shutil
import subprocess
import threading

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_SETTINGS = os.path.join(REPOSITORY, "flow", "config", "asap7.mk")

# Liberty lists of flow/config/asap7.mk and the block's timing views, by corner
CORNER_LIBRARIES = {"SS": "SS_LIBS", "TT": "TT_LIBS", "FF": "FF_LIBS"}
VIEW_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because its clock arc carries a when
# condition. The run-time copy drops that condition, so that the registers behind a gate stay timed in both
# modes.
GATE_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')

PASS = "PASS"
FAIL = "FAIL"


class Unchecked(Exception):
    """A step that cannot run, which fails the check."""


def kit_libraries(name):
    """Returns a Liberty list from the environment, as make exports it, or from the kit settings."""
    value = os.environ.get(name, "").split()
    if value:
        return value
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", KIT_SETTINGS, "-f", "-", f"print-{name}"],
                            input="print-%:\n\t@echo $($*)\n", capture_output=True, text=True, env=environment,
                            cwd=REPOSITORY)
    value = result.stdout.split()
    if result.returncode != 0 or not value:
        raise Unchecked(f"cannot read {name} from {KIT_SETTINGS}: {result.stderr.strip()}")
    missing = [path for path in value if not os.path.isfile(path)]
    if missing:
        raise Unchecked(f"{name} names missing files, first {missing[0]}")
    return value


def gate_copy(path, folder):
    """Writes a copy of a sequential library whose clock gates pass the clock unconditionally."""
    output = os.path.join(folder, os.path.basename(path))
    cell = pin = group = None
    dropped = 0
    with open(path) as source, open(output, "w") as target:
        for line in source:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)', line)
            if match:
                cell = match.group(1)
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)', line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*(timing|internal_power|leakage_power|pin)\s*\(", line)
            if match:
                group = match.group(1)
            if cell and cell.startswith("ICG") and pin == "GCLK" and group == "timing" and GATE_CONDITION.match(line):
                dropped += 1
                target.write("\n")
                continue
            target.write(line)
    if dropped == 0:
        raise Unchecked(f"{path} holds no clock gate arc with the condition to drop")
    return output


def corner_libraries(corner, folder):
    """The corner's cell and memory Liberty, with run-time copies of the sequential ones."""
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for path in kit_libraries(CORNER_LIBRARIES[corner]):
        if "_SEQ_" in os.path.basename(path):
            path = gate_copy(path, folder)
        libraries.append(path)
    return libraries + kit_libraries("MACRO_LIBS")


def run_tool(command, environment, log, timeout, prefix, report):
    """Runs a tool, shows its progress lines and keeps its whole output in the log."""
    report(" ".join(command))
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, cwd=REPOSITORY)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        tail = []
        for line in process.stdout:
            stream.write(line)
            tail = (tail + [line.rstrip()])[-8:]
            if line.startswith(prefix):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
    if expired:
        raise Unchecked(f"{os.path.basename(command[0])} ran past its time-out of {timeout} s; see {log}")
    if process.returncode != 0:
        raise Unchecked(f"{os.path.basename(command[0])} stopped with exit status {process.returncode}: "
                        + " | ".join(line for line in tail[-3:] if line)[-600:])


def write_netlist(database, work, threads, timeout, report):
    """Writes a database's netlist without its physical-only cells, as sign-off writes final.v."""
    if not os.path.isfile(os.path.join(REPOSITORY, database)):
        raise Unchecked(f"{database} does not exist")
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "top_netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"""read_db {os.path.join(REPOSITORY, database)}
set physical {{}}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {{ $inst getMaster }}]] {{
  set signals 0
  foreach pin [$master getMTerms] {{
    incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}]
  }}
  if {{!$signals}} {{
    lappend physical [$master getName]
  }}
}}
puts "write_netlist.tcl: leaving out $physical"
write_verilog -remove_cells $physical {netlist}
puts "write_netlist.tcl: wrote {netlist}"
""")
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script], dict(os.environ),
             os.path.join(work, "write_netlist.log"), timeout, "write_netlist.tcl:", report)
    return os.path.relpath(netlist, REPOSITORY)


def session(script, settings, folder, threads, timeout, report):
    """Runs one OpenSTA session of a script that sources scripts/flat_load.tcl, and returns its figures."""
    if shutil.which("sta") is None:
        raise Unchecked("the sta program is not on the PATH")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ)
    environment.update(settings)
    environment.update({"FLAT_OUTPUT": folder, "FLAT_ROOT": REPOSITORY, "FLAT_SCRIPT": script})
    run_tool(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script], environment,
             os.path.join(folder, "sta.log"), timeout, f"{os.path.basename(script)}:", report)
    return read_figures(os.path.join(folder, "figures.tsv"))


def read_figures(path):
    """Reads a session's figures as rows by key; a missing end line fails the session."""
    if not os.path.isfile(path):
        raise Unchecked(f"the session wrote no {path}")
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            figures.setdefault(fields[0], []).append(fields[1:])
    if "end" not in figures:
        raise Unchecked(f"{path} ends early, so the session stopped before its last report")
    return figures


def slack(text):
    """A figure in ps, or None where the session found no path."""
    return None if text == "none" else float(text)


class Lines:
    """The judged lines of a check, printed as they come and written to its summary."""

    def __init__(self):
        self.lines = []

    def add(self, status, title, text):
        self.lines.append((status, title, text))
        print(f"{status} {title}: {text}", flush=True)

    def counts(self):
        passed = sum(1 for status, _, _ in self.lines if status == PASS)
        return passed, len(self.lines) - passed

    def write(self, path, heading, notes):
        passed, failed = self.counts()
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as summary:
            summary.write(f"{heading}\n")
            for status, title, text in self.lines:
                summary.write(f"{status} {title}: {text}\n")
            for note in notes:
                summary.write(f"{note}\n")
            summary.write(f"{passed} passed, {failed} failed\n")
