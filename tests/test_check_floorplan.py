# Floorplan check on good and damaged databases

import os
import re
import shutil
import subprocess

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DAMAGE_WRITER = os.path.join("tests", "cases", "damage_floorplan.py")
SLICE_DATABASE = os.path.join("build", "slice", "5_1_global.odb")
WORK = os.path.join("build", "fpcheck", "test")
TOP_WORK = os.path.join(WORK, "top")
LINE = re.compile(r"^(PASS|FAIL|N/A)\s+(\w+) ([\w ]+): (.*)$")
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-exit"]

# Damaged slice copies: the damage, the check that must catch it and any setting changed for the run
SLICE_DAMAGES = [
    ("rotate-bank", "memory placement", {}),
    ("move-bank", "memory placement", {}),
    ("move-bank", "memory halos", {}),
    ("pin-to-bottom", "signal pins", {}),
    ("copy", "utilization setting", {"CORE_UTILIZATION": "0.60"}),
    ("copy", "utilization", {"CELL_GROWTH": "1.0"}),
    ("stitch-long", "scan chains", {}),
    ("stitch-mixed", "scan chains", {}),
    ("layers-m7", "routing layers", {}),
    ("wire-m7", "routing layers", {}),
]

# Repaired or stitched slice copies that the same checks must pass
SLICE_GOOD = [
    ("copy", "memory placement"),
    ("copy", "memory halos"),
    ("copy", "signal pins"),
    ("copy", "utilization setting"),
    ("copy", "utilization"),
    ("stitch", "scan chains"),
    ("layers-m6", "routing layers"),
    ("wire-m6", "routing layers"),
]

# Damaged copies of a stand-in top floorplan
TOP_DAMAGES = [
    ("move-slice", "channels"),
    ("flip-slice", "slice orientations"),
]


def report(message):
    print(f"test_check_floorplan: {message}", flush=True)


def run(command, environment=None):
    report(" ".join(command))
    return subprocess.run(command, cwd=REPOSITORY, env=environment, capture_output=True, text=True, timeout=900)


def check(arguments, settings=None):
    """Runs the make target on the given databases and returns its exit status and each check's status."""
    overrides = [f"{name}={value}" for name, value in (settings or {}).items()]
    result = run(["make", "--no-print-directory", "check-floorplan", f"FLOORPLAN_CHECK_ARGS={arguments}"] + overrides)
    statuses = {}
    for line in result.stdout.splitlines():
        match = LINE.match(line)
        if match:
            statuses[(match.group(2), match.group(3))] = (match.group(1), match.group(4))
    if not statuses:
        pytest.fail(f"no check line in the output of {arguments}:\n{result.stdout}\n{result.stderr}")
    return result.returncode, statuses


def damaged(source, damage, stage):
    """Writes a copy of source with one damage, under the stage name that the check reads."""
    output = os.path.join(WORK, damage, f"{stage}.odb")
    result = run(OPENROAD_PYTHON + [DAMAGE_WRITER, source, output, damage])
    if result.returncode != 0 or not os.path.isfile(os.path.join(REPOSITORY, output)):
        pytest.fail(f"the damage writer could not write {output}:\n{result.stdout}\n{result.stderr}")
    return output


@pytest.fixture(scope="module", autouse=True)
def openroad():
    # A missing OpenROAD must fail, never skip, because the check would then go unseen
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on the PATH, so the floorplan check cannot run")


@pytest.fixture(scope="module")
def slice_copies():
    # Build the slice through global placement when it is absent, as CI does
    if not os.path.isfile(os.path.join(REPOSITORY, SLICE_DATABASE)):
        result = run(["make", "--no-print-directory", "slice-place-global"])
        if result.returncode != 0:
            pytest.fail(f"make slice-place-global failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    damages = sorted({damage for damage, _, _ in SLICE_DAMAGES} | {damage for damage, _ in SLICE_GOOD} | {"fill"})
    return {damage: damaged(SLICE_DATABASE, damage, "5_1_global") for damage in damages}


@pytest.fixture(scope="module")
def top_copies():
    # Floorplan the top from its stand-in netlist and abstract, which takes seconds
    database = os.path.join(TOP_WORK, "1_floorplan.odb")
    result = run(["make", "--no-print-directory", f"TOP_BUILD={TOP_WORK}", f"TOP_SLICE_VIEWS={TOP_WORK}/no_views",
                  f"TOP_NETLIST={TOP_WORK}/stand_in/steppe_tfu.v", database])
    if result.returncode != 0:
        pytest.fail(f"the stand-in top floorplan failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    copies = {"copy": damaged(database, "copy", "1_floorplan")}
    for damage, _ in TOP_DAMAGES:
        copies[damage] = damaged(database, damage, "1_floorplan")
    return copies


@pytest.mark.parametrize("damage,title,settings", SLICE_DAMAGES)
def test_slice_damage_fails(slice_copies, damage, title, settings):
    status, statuses = check(f"--slice {slice_copies[damage]}", settings)
    report(f"{damage}: {title} {statuses[('tfu_slice', title)]}")
    assert statuses[("tfu_slice", title)][0] == "FAIL"
    assert status != 0


@pytest.mark.parametrize("damage,title", SLICE_GOOD)
def test_slice_good_passes(slice_copies, damage, title):
    status, statuses = check(f"--slice {slice_copies[damage]}")
    report(f"{damage}: {title} {statuses[('tfu_slice', title)]}")
    assert statuses[("tfu_slice", title)][0] == "PASS"


def test_unstitched_chains_before_and_after_stitching(slice_copies):
    # The same unstitched netlist is expected before stitching and a failure in a later stage
    status, statuses = check(f"--slice {slice_copies['copy']}")
    assert statuses[("tfu_slice", "scan chains")][0] == "N/A"
    later = os.path.join(WORK, "unstitched", "5_place.odb")
    os.makedirs(os.path.dirname(os.path.join(REPOSITORY, later)), exist_ok=True)
    shutil.copyfile(os.path.join(REPOSITORY, slice_copies["copy"]), os.path.join(REPOSITORY, later))
    status, statuses = check(f"--slice {later}")
    report(f"5_place: scan chains {statuses[('tfu_slice', 'scan chains')]}")
    assert statuses[("tfu_slice", "scan chains")][0] == "FAIL"
    assert "not stitched" in statuses[("tfu_slice", "scan chains")][1]
    assert status != 0


def test_fill_left_out_of_utilization(slice_copies):
    # Fillers fill a final database's rows and are no part of its utilization
    status, statuses = check(f"--slice {slice_copies['copy']}")
    before = statuses[("tfu_slice", "utilization")][1]
    status, statuses = check(f"--slice {slice_copies['fill']}")
    after = statuses[("tfu_slice", "utilization")][1]
    report(f"fill: utilization {after}")
    assert before.split(" of ")[0] == after.split(" of ")[0]
    assert "0 fillers left out" in before
    assert re.search(r"[1-9]\d* fillers left out", after)


def test_missing_database_fails():
    status, statuses = check(f"--slice {WORK}/absent/5_place.odb")
    assert statuses
    assert all(result[0] == "FAIL" for result in statuses.values())
    assert status != 0


def test_missing_setting_fails(slice_copies):
    status, statuses = check(f"--slice {slice_copies['copy']}", {"MACRO_HALO": ""})
    report(f"no MACRO_HALO: memory halos {statuses[('tfu_slice', 'memory halos')]}")
    assert statuses[("tfu_slice", "memory halos")][0] == "FAIL"
    assert status != 0


@pytest.mark.parametrize("damage,title", TOP_DAMAGES)
def test_top_damage_fails(top_copies, damage, title):
    status, statuses = check(f"--top {top_copies['copy']}")
    assert statuses[("steppe_tfu", title)][0] == "PASS"
    status, statuses = check(f"--top {top_copies[damage]}")
    report(f"{damage}: {title} {statuses[('steppe_tfu', title)]}")
    assert statuses[("steppe_tfu", title)][0] == "FAIL"
    assert status != 0
