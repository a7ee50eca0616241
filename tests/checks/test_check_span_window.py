import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_span_window.py"


def run(tmp_path, log_text, window):
    log = tmp_path / "sim.log"
    log.write_text(log_text)
    config = tmp_path / "level.toml"
    config.write_text(window)
    return subprocess.run([sys.executable, SCRIPT, log, config], capture_output=True, text=True)


LOG = "SPAN first_sample_ns 834507\nspan of 2000 samples\nSPAN last_sample_ns 1159051\nBENCH PASS\n"


def test_window_covers_span(tmp_path):
    result = run(tmp_path, LOG, "[power]\nfrom_ns = 834000\nto_ns = 1160000\n")
    assert result.returncode == 0, result.stdout


def test_window_ends_early(tmp_path):
    result = run(tmp_path, LOG, "[power]\nfrom_ns = 834000\nto_ns = 1150000\n")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_no_window(tmp_path):
    result = run(tmp_path, LOG, "[decks]\ndensity = true\n")
    assert result.returncode == 1


def test_probe_lines_missing(tmp_path):
    result = run(tmp_path, "BENCH PASS\n", "[power]\nfrom_ns = 834000\nto_ns = 1160000\n")
    assert result.returncode != 0
