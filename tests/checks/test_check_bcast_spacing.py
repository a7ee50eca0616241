import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_bcast_spacing.py"
FAULTS = ROOT / "tests" / "faults"
SCRATCH = ROOT / "build" / "spacing" / "faults"


# LOGS
def pair(gap, spacing=None, late=None):
    spacing = 13 + max(0, 6 - gap) if spacing is None else spacing
    late = 6 - gap if late is None else late
    return f"PAIR cycle 100 gap {gap} spacing {spacing} late {late}"


def log_text(pairs, header=True, bench_pass=True):
    lines = ["PROBE spacing 13"] if header else []
    lines += ["table: 128 chips in 8 groups"]
    lines += pairs
    lines += ["run 0: bursts 10%, 4096 samples processed, queue peak 19, RESULT 0x0003cebd"]
    lines += ["BENCH PASS"] if bench_pass else []
    lines += [f"PROBE end: 5000 cycles, 900 issues, {len(pairs)} pairs"]
    return "\n".join(lines) + "\n"


GOOD = [pair(13)] * 60 + [pair(6)] * 5 + [pair(4)] * 5


def check(tmp_path, text, status=0):
    log = tmp_path / "sim.log"
    log.write_text(text)
    return subprocess.run([sys.executable, SCRIPT, log, "--sim-status", str(status)],
                          capture_output=True, text=True)


def test_good_log(tmp_path):
    result = check(tmp_path, log_text(GOOD))
    assert result.returncode == 0, result.stdout


def test_simulator_failed(tmp_path):
    result = check(tmp_path, log_text(GOOD), status=1)
    assert result.returncode == 1


def test_unparsed_line(tmp_path):
    text = log_text(GOOD).replace("BENCH PASS\n", "rtl/bcast.v:306: assertion failed\nBENCH PASS\n")
    result = check(tmp_path, text)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_header_missing(tmp_path):
    result = check(tmp_path, log_text(GOOD, header=False))
    assert result.returncode == 1


def test_bench_pass_missing(tmp_path):
    result = check(tmp_path, log_text(GOOD, bench_pass=False))
    assert result.returncode == 1


def test_pair_lost(tmp_path):
    result = check(tmp_path, log_text(GOOD).replace(pair(13) + "\n", "", 1))
    assert result.returncode == 1


def test_too_few_stretched(tmp_path):
    result = check(tmp_path, log_text(GOOD[:-1]))
    assert result.returncode == 1
    assert "stretched" in result.stdout


def test_spacing_wrong(tmp_path):
    result = check(tmp_path, log_text(GOOD + [pair(6, spacing=14)]))
    assert result.returncode == 1
    assert "break spacing" in result.stdout


def test_round_trip_wrong(tmp_path):
    result = check(tmp_path, log_text(GOOD + [pair(8, late=-1)]))
    assert result.returncode == 1


# SIMULATIONS
# Each case runs the make target on a copy of the RTL, patched with a deliberate fault.
def run_on_copy(name):
    copy = SCRATCH / name
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    if name != "unchanged":
        with open(FAULTS / f"{name}.patch") as patch:
            subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=patch, check=True)
    result = subprocess.run(["make", "-s", "check-bcast-spacing", f"SPACING_RTL={copy / 'rtl'}",
                             f"SPACING_OUT={copy}"], cwd=ROOT, capture_output=True, text=True)
    return copy, result


def test_unchanged_copy_passes():
    _, result = run_on_copy("unchanged")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass: every pair" in result.stdout


def test_old_assertion_fires():
    copy, result = run_on_copy("spacing_old_assertion")
    assert result.returncode != 0
    source = (copy / "rtl" / "bcast.v").read_text().splitlines()
    line = next(number for number, text in enumerate(source, 1) if "assert (gap == SPACING" in text)
    assert re.search(rf"unparsed line \d+: .*bcast\.v:{line}\b", result.stdout), result.stdout
    assert "break spacing" not in result.stdout


@pytest.mark.parametrize("name", ["spacing_late_credit", "spacing_slow_tile"])
def test_timing_fault_breaks_spacing(name):
    _, result = run_on_copy(name)
    assert result.returncode != 0
    assert re.search(r"FAIL \d+ of \d+ pairs break spacing", result.stdout), result.stdout
