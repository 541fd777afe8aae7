# Scan shift check on a damaged copy of the slice's stitched netlist

import glob
import os
import re
import shutil
import subprocess

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join("scripts", "scan_shift.py")
DAMAGE_WRITER = os.path.join("tests", "cases", "damage_scan_netlist.py")
LISTING = os.path.join("build", "slice", "reports", "scan_chains.csv")
WORK = os.path.join("build", "own_checks", "test_scan_shift")
LINE = re.compile(r"^(PASS|FAIL) ([\w ]+): (.*)$")

# The slice's stages from chain stitching on, as the make target takes them
STITCHED = ["5_2_scan", "5_place", "6_*", "7_*", "final"]


def report(message):
    print(f"test_scan_shift: {message}", flush=True)


def run(command):
    report(" ".join(command))
    return subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=1800)


def check(arguments):
    """Runs the check and returns its exit status and each line's status."""
    result = run([SCRIPT] + arguments)
    statuses = {}
    for line in result.stdout.splitlines():
        match = LINE.match(line)
        if match:
            statuses[match.group(2)] = (match.group(1), match.group(3))
    if not statuses or not re.search(r"^\d+ passed, \d+ failed$", result.stdout, re.MULTILINE):
        pytest.fail(f"no result lines in the output of {arguments}:\n{result.stdout}\n{result.stderr}")
    return result.returncode, statuses


@pytest.fixture(scope="module")
def damaged():
    # A missing database or tool must fail, never skip, because the check would then go unseen
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on the PATH, so no netlist can be written")
    databases = sorted(path for stage in STITCHED
                       for path in glob.glob(os.path.join(REPOSITORY, "build", "slice", f"{stage}.odb")))
    if not databases or not os.path.isfile(os.path.join(REPOSITORY, LISTING)):
        pytest.fail("the slice has no stitched database and chain listing: run make slice-scan-stitch")
    database = os.path.relpath(databases[-1], REPOSITORY)
    os.makedirs(os.path.join(REPOSITORY, WORK), exist_ok=True)

    # Write the stitched netlist, then the copy with one damage in each of chains 1, 3 and 5
    netlist = os.path.join(WORK, "stitched.v")
    script = os.path.join(WORK, "write_netlist.tcl")
    with open(os.path.join(REPOSITORY, script), "w") as file:
        file.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script])
    if result.returncode != 0:
        pytest.fail(f"OpenROAD could not write {netlist}:\n{result.stdout}\n{result.stderr}")
    output = os.path.join(WORK, "damaged.v")
    result = run(["python3", DAMAGE_WRITER, netlist, output, LISTING])
    if result.returncode != 0:
        pytest.fail(f"the damage writer could not write {output}:\n{result.stdout}\n{result.stderr}")
    report(result.stdout.strip())
    return check(["--netlist", output, "--listing", LISTING, "--work", os.path.join(WORK, "damaged")])


def test_untouched_chains_pass(damaged):
    _, statuses = damaged
    for chain in (0, 2, 4):
        report(f"chain {chain}: {statuses[f'chain {chain}']}")
        assert statuses[f"chain {chain}"][0] == "PASS"


def test_scan_enable_tied_low_fails_in_simulation(damaged):
    # The trace is whole, so only the shifted bits can show the damage
    status, statuses = damaged
    result, detail = statuses["chain 1"]
    report(f"chain 1: {result} {detail}")
    assert result == "FAIL"
    assert "pattern never emerged" in detail
    assert not detail.startswith("chain ")
    assert status != 0


def test_exchanged_flops_fail_on_order(damaged):
    _, statuses = damaged
    result, detail = statuses["chain 3"]
    report(f"chain 3: {result} {detail}")
    assert result == "FAIL"
    assert "order differs from the flow's listing at position 100" in detail


def test_tied_scan_input_fails(damaged):
    _, statuses = damaged
    result, detail = statuses["chain 5"]
    report(f"chain 5: {result} {detail}")
    assert result == "FAIL"
    assert detail.startswith("chain reaches nothing after 200 stages")
    assert statuses["chained flops"][0] == "FAIL"


def test_missing_netlist_fails():
    status, statuses = check(["--netlist", os.path.join(WORK, "absent.v"), "--work", os.path.join(WORK, "absent")])
    assert all(result[0] == "FAIL" for result in statuses.values())
    assert status != 0
