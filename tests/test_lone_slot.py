# Tests of the lone-slot check's log judgement

import importlib.util
import os

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts", "lone_slot.py")
spec = importlib.util.spec_from_file_location("lone_slot", SCRIPT)
lone_slot = importlib.util.module_from_spec(spec)
spec.loader.exec_module(lone_slot)


def bench_log(cycles=None, drop=None, verdict="BENCH PASS"):
    """A bench log with one rate line for each slot and k, at the schedule unless cycles overrides it."""
    lines = []
    for k in lone_slot.KERNEL_SIZES:
        for slot in lone_slot.SLOTS:
            if (slot, k) == drop:
                continue
            expected = lone_slot.schedule(k)
            measured = (cycles or {}).get((slot, k), expected)
            over = ", over" if measured > expected else ""
            lines.append(f"[ 100.0 ns] lone_slot: slot {slot} alone, k = {k:2d}: {measured:7.2f} cycles a quad, "
                         f"schedule {expected:4d}{over}\n")
    if verdict:
        lines.append(verdict + "\n")
    return lines


def test_passes_at_the_schedule():
    assert lone_slot.judge(*lone_slot.parse(bench_log())) == 0


def test_fails_over_the_schedule():
    assert lone_slot.judge(*lone_slot.parse(bench_log(cycles={(4, 4): 18.0}, verdict="BENCH FAIL: 1 errors"))) == 1


def test_fails_on_a_missing_measurement():
    assert lone_slot.judge(*lone_slot.parse(bench_log(drop=(1, 31)))) == 1


def test_fails_without_a_verdict():
    assert lone_slot.judge(*lone_slot.parse(bench_log(verdict=None))) == 1


def test_fails_on_a_wrong_schedule():
    lines = [line.replace("schedule  992", "schedule  961") for line in bench_log()]
    assert lone_slot.judge(*lone_slot.parse(lines)) == 1
