# =============================================================================
# qrd_tile.toml : sign-off configuration of the hardened tile
# =============================================================================

include = "signoff/qrd_tile.limits.toml"
design  = "designs/qrd_tile.json"

# The timing audit of the 100,000-cell tile ran past its default time-out
# in sign-off run S1 and had not ended after 1 hour 46 minutes in S3, so
# every tool gets four times its time.
patience = 4

[files]
synth = "build/qrd_tile/synth.v"
def   = "build/qrd_tile/final.def"
gds   = "build/qrd_tile/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/qrd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qrd_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The tile is tested where it stands, so its bench holds the top's SRAMs
[[macro]]
name = "fakeram_256x64"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# -----------------------------------------------------------------------------
# Port budgets of the hops
# -----------------------------------------------------------------------------
# Hop inputs arrive 365 ps after the launching tile's clock and outputs must
# leave 365 ps to the neighbour; hold is repaired inside the capturing tile,
# so inputs carry -40 ps at least.
[[timing.port]]
name     = ["load_*", "refl_*", "unload_*", "ret_*", "rst_n", "scan_in*", "scan_out*"]
modes    = ["func"]
input_ns = [-0.04, 0.365]
output_ns = [0.0, 0.365]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name     = ["load_*", "refl_*", "unload_*", "ret_*", "rst_n", "scan_in*", "scan_out*"]
modes    = ["shift"]
input_ns = [-0.04, 3.0]
output_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

# The position strap is tied in the top and changes only with the netlist
[[timing.port]]
name     = ["tile_id*"]
input_ns = [0.0, 0.001]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "qrd_tile_generator"
text   = ["if (norm_exponent > 5'd15) begin"]
reason = "the headroom keeps every column energy at or below 2^30, so the norm exponent never exceeds 15"

[[coverage.exclude]]
module = "qrd_tile_generator"
text   = ["assign tau = (tau_wide > 19'h3ffff)"]
reason = "the reciprocal square root is at most 2^16 - 1, so tau_wide stays below 2^18 - 1 and the clamp never acts"

[[coverage.exclude]]
module = "qrd_tile_scheduler"
text   = ["default: begin"]
reason = "the column state holds only its named codes from reset on, so no input reaches the default arm"

# -----------------------------------------------------------------------------
# Unread ports
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's clock gates are opened by scan_en and its reset is synchronous, so no tile logic needs the test mode; the port keeps the tile's pin list equal to the top's test interface"
