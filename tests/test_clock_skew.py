# Clock skew check on a small two-level design

import os
import re
import shutil
import subprocess

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join("scripts", "clock_skew.py")
CASE_WRITER = os.path.join("tests", "cases", "flat_case.py")
WORK = os.path.join("build", "checks_flat", "test_clock_skew")
LINE = re.compile(r"^(PASS|FAIL) ([\w ]+): (.*)$")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def report(message):
    print(f"test_clock_skew: {message}", flush=True)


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
    """Runs the check on a case at the typical corner and returns its exit status and each line."""
    command = [SCRIPT, "--slice-run", f"{folder}/slice_run", "--top-run", f"{folder}/top_run",
               "--slice-views", f"{folder}/views", "--sdc", f"{folder}/case.sdc", "--slice-sdc", f"{folder}/case.sdc",
               "--corners", "TT", "--work", f"{folder}/check", *options]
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
    if shutil.which("sta") is None:
        pytest.fail("sta is not on the PATH, so the clock skew check cannot run")


def test_good_case_passes():
    folder = case("good", "none")
    status, statuses = check(folder)
    for title, (result, text) in statuses.items():
        report(f"{result} {title}: {text}")
    assert all(result == "PASS" for result, _ in statuses.values())
    assert "crossing skew TT" in statuses
    assert "level difference TT" in statuses
    assert "slew flat TT" in statuses
    assert "slew slice clock pins TT" in statuses
    assert status == 0


def test_added_clock_buffers_fail_crossing_skew():
    # Twelve buffers on slice 5's clock at the top delay its registers against the top's
    folder = case("clock_buffer", "clock-buffer")
    status, statuses = check(folder)
    report(f"level difference TT: {statuses['level difference TT']}")
    report(f"crossing skew TT: {statuses['crossing skew TT']}")
    assert statuses["level difference TT"][0] == "FAIL"
    assert "g_slice[5].u_slice" in statuses["level difference TT"][1]
    assert statuses["crossing skew TT"][0] == "FAIL"
    assert "g_slice[5].u_slice" in statuses["crossing skew TT"][1]
    assert statuses["slew flat TT"][0] == "PASS"
    assert status != 0


def test_missing_slice_view_fails():
    folder = case("no_view", "none")
    os.remove(os.path.join(REPOSITORY, folder, "views", "tfu_slice_typical.lib"))
    status, statuses = check(folder)
    report(f"inputs: {statuses['inputs']}")
    assert statuses["inputs"][0] == "FAIL"
    assert "tfu_slice_typical.lib" in statuses["inputs"][1]
    assert status != 0


def test_weak_clock_buffer_fails_slew():
    # A hold buffer in place of the top's leaf clock buffer drives sixteen registers too slowly
    folder = case("weak_clock", "weak-clock")
    status, statuses = check(folder)
    report(f"slew flat TT: {statuses['slew flat TT']}")
    assert statuses["slew flat TT"][0] == "FAIL"
    assert "send_reg" in statuses["slew flat TT"][1]
    assert status != 0
