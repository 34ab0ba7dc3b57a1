# =============================================================================
# test_check_sram_drc.py : SRAM deck check on small layouts
# =============================================================================
import os
import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "top" / "check_sram_drc.py"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
DECK = PLATFORM / "drc" / "asap7.lydrc"

M4, PIN = 40, 251


# A macro whose abstract has the fault of the kit's SRAM: a signal pin's tip
# 24 nm from a supply stripe on the same track. A top wire reaches a second
# pin from the left, and a stray one may stop 20 nm short of a third.
def write_layout(path, stray_wire):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    macro = layout.create_cell("ram")
    pins = macro.shapes(layout.layer(M4, PIN))
    pins.insert(db.DBox(0.000, 0.048, 0.024, 0.072))
    pins.insert(db.DBox(0.048, 0.000, 3.000, 0.096))
    pins.insert(db.DBox(0.000, 0.336, 0.024, 0.360))
    pins.insert(db.DBox(0.000, 0.624, 0.024, 0.648))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(10.0, 10.0))))

    metal = top.shapes(layout.layer(M4, 0))
    metal.insert(db.DBox(8.000, 10.336, 10.024, 10.360))
    if stray_wire:
        metal.insert(db.DBox(9.400, 10.624, 9.980, 10.648))
    layout.write(str(path))


def run(tmp_path, stray_wire):
    gds = tmp_path / "top.gds"
    write_layout(gds, stray_wire)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--gds", str(gds), "--top", "top", "--macro", "ram",
         "--deck", str(DECK), "--work", str(tmp_path / "work")],
        capture_output=True, text=True)


def test_abstract_markers_alone_pass(tmp_path):
    result = run(tmp_path, stray_wire=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SRAM DRC PASS" in result.stdout


def test_wire_against_a_pin_fails(tmp_path):
    result = run(tmp_path, stray_wire=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "M4.S.2" in result.stdout
    assert "SRAM DRC FAIL" in result.stdout


def test_missing_macro_fails(tmp_path):
    gds = tmp_path / "top.gds"
    write_layout(gds, stray_wire=False)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--gds", str(gds), "--top", "top", "--macro", "fakeram_256x64",
         "--deck", str(DECK), "--work", str(tmp_path / "work")],
        capture_output=True, text=True)
    assert result.returncode != 0
    assert "SRAM DRC FAIL" in result.stderr
