# =============================================================================
# cardoon_qrd.toml : sign-off configuration of the merge node
# =============================================================================

include = "signoff/cardoon_qrd.limits.toml"
design  = "design.json"

[files]
synth = "build/cardoon_qrd/synth.v"
def   = "build/cardoon_qrd/final.def"
gds   = "build/cardoon_qrd/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cardoon_qrd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cardoon_qrd_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan ports in functional mode
# -----------------------------------------------------------------------------
# Held at the child ports' budget, so that every scan path keeps a bound
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "qrd_tile"
lef  = "build/qrd_tile/qrd_tile.lef"
gds  = "build/qrd_tile/final.gds"
lib  = { slow = "build/qrd_tile/qrd_tile_slow.lib", fast = "build/qrd_tile/qrd_tile_fast.lib", typical = "build/qrd_tile/qrd_tile_typical.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
