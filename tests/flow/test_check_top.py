# =============================================================================
# test_check_top.py : SRAM rules of the top floorplan check
# =============================================================================
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "top" / "check_top.py"

TECH = "".join(f"LAYER M{n}\n  TYPE ROUTING ;\nEND M{n}\n" for n in range(1, 10))

TILE = """MACRO qrd_tile
  CLASS BLOCK ;
  SIZE 100 BY 300 ;
  PIN load_in_valid
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 10 0.084 10.024 ;
    END
  END load_in_valid
  PIN load_out_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 99.916 10 100 10.024 ;
    END
  END load_out_valid
END qrd_tile
"""

# Pins on the left edge, as in the kit's SRAM
SRAM = """MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
  PIN wd_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.024 1.024 ;
    END
  END wd_in[0]
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 41.0 0.024 41.024 ;
    END
  END clk
END fakeram_256x64
"""

CELL = """MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_L
"""

# Eight tiles of 100 um with 5 um channels over a 50 um strip. Child pairs
# face pockets under tiles 0 and 1, result SRAMs face left under tile 7.
GOOD = {
    "u_c0_ram0.u_ram": (40.0, "FN"),
    "u_c0_ram1.u_ram": (100.0, "N"),
    "u_c1_ram0.u_ram": (122.0, "FN"),
    "u_c1_ram1.u_ram": (180.0, "N"),
    "u_res_ram0.u_ram": (790.0, "N"),
    "u_res_ram1.u_ram": (830.0, "N"),
}


def write_def(path, rams, logic_shift=None):
    logic_shift = logic_shift or {}
    components, nets = [], []
    for tile in range(8):
        components.append(f"- u_tile{tile} qrd_tile + FIXED ( {(20 + 105 * tile) * 1000} 50000 ) N ;")
    for number, (name, (x, orient)) in enumerate(rams.items()):
        y = 2.0
        if isinstance(orient, tuple):
            orient, y = orient
        components.append(f"- {name} fakeram_256x64 + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
        pins_left = orient in ("N", "FS")
        cell_x = x - 4.0 if pins_left else x + 16.72 + 4.0
        cell_x += logic_shift.get(name, 0.0)
        components.append(f"- cell{number} BUFx2_ASAP7_75t_L + PLACED ( {round(cell_x * 1000)} 10000 ) N ;")
        nets.append(f"- net{number} ( {name} wd_in[0] ) ( cell{number} A ) + USE SIGNAL ;")
    path.write_text(
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN cardoon_qrd ;\n"
        "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 900000 400000 ) ;\n"
        f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
        f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def run(tmp_path, rams, logic_shift=None):
    lefs = []
    for name, text in (("tech", TECH), ("tile", TILE), ("sram", SRAM), ("cells", CELL)):
        lef = tmp_path / f"{name}.lef"
        lef.write_text(text)
        lefs.append(str(lef))
    def_file = tmp_path / "place.def"
    write_def(def_file, rams, logic_shift)
    return subprocess.run([sys.executable, str(SCRIPT), str(def_file)] + lefs,
                          capture_output=True, text=True)


def test_srams_in_the_strip_pass(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "check_top: PASS" in result.stdout


def test_turned_sram_fails(tmp_path):
    result = run(tmp_path, dict(GOOD, **{"u_c1_ram1.u_ram": (180.0, "E")}))
    assert result.returncode == 1
    assert "u_c1_ram1.u_ram is turned" in result.stdout


def test_sram_facing_away_from_its_logic_fails(tmp_path):
    result = run(tmp_path, GOOD, logic_shift={"u_res_ram0.u_ram": 30.0})
    assert result.returncode == 1
    assert "u_res_ram0.u_ram faces left, away from its logic" in result.stdout


def test_sram_pins_against_another_sram_fail(tmp_path):
    result = run(tmp_path, dict(GOOD, **{"u_res_ram0.u_ram": (805.0, "N")}))
    assert result.returncode == 1
    assert "u_res_ram1.u_ram has a macro within" in result.stdout


def test_sram_above_the_strip_fails(tmp_path):
    result = run(tmp_path, dict(GOOD, **{"u_c0_ram0.u_ram": (40.0, ("FN", 30.0))}))
    assert result.returncode == 1
    assert "u_c0_ram0.u_ram not in the strip" in result.stdout


def test_child_sram_beyond_tile_1_fails(tmp_path):
    result = run(tmp_path, dict(GOOD, **{"u_c1_ram1.u_ram": (300.0, "N")}))
    assert result.returncode == 1
    assert "u_c1_ram1.u_ram not under tiles 0 and 1" in result.stdout
