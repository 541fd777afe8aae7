# Flat timing check on a small two-level design

import os
import re
import shutil
import subprocess

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join("scripts", "flat_timing.py")
CASE_WRITER = os.path.join("tests", "cases", "flat_case.py")
WORK = os.path.join("build", "checks_flat", "test_flat_timing")
LINE = re.compile(r"^(PASS|FAIL) ([\w ]+): (.*)$")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def report(message):
    print(f"test_flat_timing: {message}", flush=True)


def case(name, damage):
    """Writes the small design with one damage as sign-off run folders."""
    folder = os.path.join(WORK, name)
    shutil.rmtree(os.path.join(REPOSITORY, folder), ignore_errors=True)
    result = subprocess.run(["python3", CASE_WRITER, folder, "--damage", damage], cwd=REPOSITORY, capture_output=True,
                            text=True, timeout=60)
    if result.returncode != 0:
        pytest.fail(f"the case writer could not write {folder}:\n{result.stdout}\n{result.stderr}")
    return folder


def check(folder, *options):
    """Runs the check on a case and returns its exit status and each line's status and text."""
    command = [SCRIPT, "--slice-run", f"{folder}/slice_run", "--top-run", f"{folder}/top_run",
               "--sdc", f"{folder}/case.sdc", "--slice-sdc", f"{folder}/case.sdc", "--paths", "3",
               "--work", f"{folder}/check", *options]
    report(" ".join(command))
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=600)
    statuses = {}
    for line in result.stdout.splitlines():
        match = LINE.match(line)
        if match:
            statuses[match.group(2)] = (match.group(1), match.group(3))
    closing = CLOSING.search(result.stdout)
    if not statuses or closing is None:
        pytest.fail(f"no result lines in the output of {folder}:\n{result.stdout}\n{result.stderr}")
    assert int(closing.group(2)) == sum(1 for status, _ in statuses.values() if status == "FAIL")
    return result.returncode, statuses


@pytest.fixture(scope="module", autouse=True)
def tools():
    # A missing timer must fail, never skip, because the check would then go unseen
    for program in ("sta", "openroad"):
        if shutil.which(program) is None:
            pytest.fail(f"{program} is not on the PATH, so the flat timing check cannot run")


def test_good_case_passes():
    folder = case("good", "none")
    status, statuses = check(folder, "--modes", "func", "--corners", "SS", "FF")
    for title, (result, text) in statuses.items():
        report(f"{result} {title}: {text}")
    assert all(result == "PASS" for result, _ in statuses.values())
    assert "crossing hold func FF" in statuses
    assert "slice hold func SS" in statuses
    assert status == 0


def test_delay_chain_fails_setup():
    # Sixty buffers between the top's send register and slice 3 take longer than the period at SS
    folder = case("delay_chain", "delay-chain")
    status, statuses = check(folder, "--modes", "func", "--corners", "SS")
    report(f"setup func SS: {statuses['setup func SS']}")
    report(f"crossing setup func SS: {statuses['crossing setup func SS']}")
    assert statuses["setup func SS"][0] == "FAIL"
    assert statuses["crossing setup func SS"][0] == "FAIL"
    assert "g_slice[3].u_slice/capture_reg/D" in statuses["crossing setup func SS"][1]
    assert statuses["hold func SS"][0] == "PASS"
    assert status != 0


def test_missing_top_spef_fails():
    folder = case("no_top_spef", "none")
    os.remove(os.path.join(REPOSITORY, folder, "top_run", "parasitics", "FF.spef"))
    status, statuses = check(folder, "--modes", "func", "--corners", "SS", "FF")
    report(f"inputs: {statuses['inputs']}")
    assert statuses["inputs"][0] == "FAIL"
    assert "top_run/parasitics/FF.spef" in statuses["inputs"][1]
    assert statuses["timing func SS"][0] == "FAIL"
    assert status != 0


def test_development_run_without_top_spef_fails():
    # Timing without the top's parasitics is reported, but never passes
    folder = case("development", "none")
    status, statuses = check(folder, "--modes", "func", "--corners", "SS", "--no-top-parasitics")
    report(f"parasitics func SS: {statuses['parasitics func SS']}")
    assert statuses["parasitics func SS"][0] == "FAIL"
    assert "development run" in statuses["parasitics func SS"][1]
    assert statuses["setup func SS"][0] == "PASS"
    assert status != 0


def test_parasitics_of_another_design_fail():
    # The top's SPEF read into each placement annotates none of the slice's own nets
    folder = case("wrong_spef", "none")
    status, statuses = check(folder, "--modes", "func", "--corners", "SS",
                             "--slice-spef", f"{folder}/top_run/parasitics/{{corner}}.spef")
    report(f"parasitics func SS: {statuses['parasitics func SS']}")
    assert statuses["parasitics func SS"][0] == "FAIL"
    assert status != 0
