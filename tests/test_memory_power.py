# Tests of the memories' power Liberty on the kit's views and on a damaged copy

import os
import subprocess

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "flow", "scripts", "memory_power.py")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM",
                   "fakeram7_128x64.lib")
WORK = os.path.join(REPOSITORY, "build", "own_checks", "test_memory_power")


def write(kit, out):
    return subprocess.run([SCRIPT, kit, out], capture_output=True, text=True, timeout=60)


def test_copy_of_the_kit_view():
    out = os.path.join(WORK, "fakeram7_128x64.lib")
    result = write(KIT, out)
    assert result.returncode == 0, result.stdout
    with open(out) as stream:
        text = stream.read()
    assert 'when : "ce_in";' in text and 'when : "!ce_in";' in text
    assert 'values ("1.74455, 1.74455")' in text
    assert "cell_leakage_power : 0;" in text


def test_fails_without_the_clock_power():
    os.makedirs(WORK, exist_ok=True)
    with open(KIT) as stream:
        text = stream.read()
    start = text.index("pin(clk)")
    cut = text.index("internal_power", start)
    damaged = os.path.join(WORK, "damaged.lib")
    with open(damaged, "w") as stream:
        stream.write(text[:cut] + "internal_pwr" + text[cut + len("internal_power"):])
    result = write(damaged, os.path.join(WORK, "damaged_copy.lib"))
    assert result.returncode == 1
    assert "internal_power groups, not one" in result.stdout
    assert not os.path.exists(os.path.join(WORK, "damaged_copy.lib"))
