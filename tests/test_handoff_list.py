# Hand-off list on a complete folder and on folders that lack a view

import os
import subprocess
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "handoff_list.py")
VIEWS = [".lef", ".gds", ".v", ".spef", "_slow.lib", "_typical.lib", "_fast.lib", "_func.sdc", "_shift.sdc"]
LEVELS = ["tfu_slice", "steppe_tfu"]


def make_folder(root, leave_out=None):
    """Writes a stand-in hand-off folder, each view a line of text, leaving one file out if asked."""
    for level in LEVELS:
        os.makedirs(root / level, exist_ok=True)
        for view in VIEWS:
            name = f"{level}{view}"
            if f"{level}/{name}" != leave_out:
                (root / level / name).write_text(f"{name}\n")


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, str(folder), "abc1234"], capture_output=True, text=True)


def test_complete_folder_is_listed(tmp_path):
    make_folder(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].endswith("at commit abc1234")
    assert len(lines) == 2 + len(LEVELS) * len(VIEWS)
    assert "steppe_tfu/steppe_tfu_shift.sdc 21 " in result.stdout


@pytest.mark.parametrize("missing", ["tfu_slice/tfu_slice.spef", "steppe_tfu/steppe_tfu_fast.lib",
                                     "steppe_tfu/steppe_tfu_shift.sdc"])
def test_missing_view_fails(tmp_path, missing):
    make_folder(tmp_path, leave_out=missing)
    result = run(tmp_path)
    assert result.returncode != 0
    assert missing in result.stderr
