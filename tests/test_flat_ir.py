# Flat IR check on a small two-level design, good and damaged

import os
import re
import shutil
import subprocess

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join("scripts", "flat_ir", "flat_ir.py")
CASE_WRITER = os.path.join("tests", "cases", "flat_ir_case.py")
WORK = os.path.join("build", "power_flat", "test")
LINE = re.compile(r"^(PASS|FAIL) flat ir ?(\w*): (.*)$")


def report(message):
    print(f"test_flat_ir: {message}", flush=True)


def run(command):
    report(" ".join(command))
    return subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=600)


def case(damage):
    """Writes the small design with one damage and returns its folder."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on the PATH, so the case cannot be written")
    folder = os.path.join(WORK, damage)
    shutil.rmtree(os.path.join(REPOSITORY, folder), ignore_errors=True)
    result = run(["openroad", "-python", "-no_splash", "-exit", CASE_WRITER, folder, damage])
    if result.returncode != 0:
        pytest.fail(f"the case writer could not write the case {damage}:\n{result.stdout}\n{result.stderr}")
    return folder


def check(folder):
    """Runs the check on a case and returns its exit status, its result lines and its output."""
    result = run([SCRIPT, "--top-run", os.path.join(folder, "top"), "--slice-run", os.path.join(folder, "slice"),
                  "--sources", os.path.join(folder, "sources.toml"), "--work", os.path.join(folder, "work")])
    lines = {}
    for line in result.stdout.splitlines():
        match = LINE.match(line)
        if match:
            lines[match.group(2) or "run"] = (match.group(1), match.group(3))
            report(f"seen: {line}")
    if not lines:
        pytest.fail(f"no result line in the output:\n{result.stdout}\n{result.stderr}")
    return result.returncode, lines, result.stdout


def test_good_case_passes():
    status, lines, output = check(case("none"))
    assert status == 0, output
    assert lines == {"VDD": lines["VDD"], "VSS": lines["VSS"]} and all(word == "PASS" for word, _ in lines.values())
    assert "split: top grid" in output


def test_far_load_fails():
    status, lines, output = check(case("far-load"))
    assert status != 0, output
    assert lines["VDD"][0] == "FAIL", output


def test_cell_without_power_fails():
    status, lines, output = check(case("unpowered-cell"))
    assert status != 0, output
    assert lines["run"][0] == "FAIL" and "have no power" in output, output


def test_unfed_rail_fails():
    status, lines, output = check(case("one-rail-unfed"))
    assert status != 0, output
    assert lines["run"][0] == "FAIL" and "no source feeds VSS" in output, output


def test_missing_power_table_fails():
    folder = case("none")
    os.remove(os.path.join(REPOSITORY, folder, "top", "power", "instances.tsv"))
    status, lines, output = check(folder)
    assert status != 0, output
    assert lines["run"][0] == "FAIL" and "missing top power" in output, output
