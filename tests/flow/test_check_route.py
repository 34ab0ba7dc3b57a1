# =============================================================================
# test_check_route.py : route check against good and bad summaries
# =============================================================================
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "common" / "check_route.py"

CLEAN = {
    "drc_violations": 0,
    "unrouted_nets": 0,
    "setup_wns_ps_slow": 3.5,
    "setup_wns_ps_fast": 40.0,
    "hold_wns_ps_slow": 12.0,
    "hold_wns_ps_fast": 1.0,
}


def run(tmp_path, figures, pending_lines=()):
    summary = tmp_path / "route_summary.txt"
    summary.write_text("".join(f"{name} {value}\n" for name, value in figures.items()))
    pending = tmp_path / "pending"
    pending.write_text("".join(line + "\n" for line in pending_lines))
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(summary), "--level", "tile", "--pending", str(pending)],
        capture_output=True, text=True)


def test_clean_route_passes(tmp_path):
    assert run(tmp_path, CLEAN).returncode == 0


def test_unlisted_violation_fails(tmp_path):
    result = run(tmp_path, dict(CLEAN, drc_violations=12))
    assert result.returncode == 1
    assert "FAIL    drc_violations" in result.stdout


def test_listed_violation_passes(tmp_path):
    result = run(tmp_path, dict(CLEAN, drc_violations=12), ["tile_route_drc   12 violations, listed"])
    assert result.returncode == 0
    assert "listed  drc_violations" in result.stdout


def test_unlisted_hold_miss_fails(tmp_path):
    assert run(tmp_path, dict(CLEAN, hold_wns_ps_fast=-2.0)).returncode == 1


def test_unrouted_net_fails(tmp_path):
    assert run(tmp_path, dict(CLEAN, unrouted_nets=1)).returncode == 1


def test_missing_figure_fails(tmp_path):
    figures = dict(CLEAN)
    del figures["setup_wns_ps_slow"]
    assert run(tmp_path, figures).returncode != 0


def test_unreadable_line_fails(tmp_path):
    summary = tmp_path / "route_summary.txt"
    summary.write_text("drc_violations\n")
    pending = tmp_path / "pending"
    pending.write_text("")
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(summary), "--level", "tile", "--pending", str(pending)],
        capture_output=True, text=True)
    assert result.returncode != 0


def test_later_summary_replaces_figure(tmp_path):
    corner = tmp_path / "corner_fast.txt"
    corner.write_text("hold_wns_ps_fast -3.0\n")
    pending = tmp_path / "pending"
    pending.write_text("")
    summary = tmp_path / "route_summary.txt"
    summary.write_text("".join(f"{name} {value}\n" for name, value in CLEAN.items()))
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(summary), str(corner), "--level", "tile", "--pending", str(pending)],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL    hold_wns_ps_fast     -3" in result.stdout
