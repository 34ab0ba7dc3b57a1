# =============================================================================
# cardoon_qrd.toml : sign-off configuration of the merge node
# =============================================================================

include = "signoff/cardoon_qrd.limits.toml"
design  = "design.json"

# The block's gate-level runs, DRC and LVS read eight tile layouts and
# netlists, so every tool gets twice its default time.
patience = 2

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
# Scan ports are driven and sampled only in shift, so in func the clk chains
# get a token 1 ps and chain 35 on hclk the AHB share.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.001]
output_ns = [0.0, 0.001]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["scan_in[35]", "scan_out[35]"]
modes     = ["func"]
input_ns  = [0.0, 1.14]
output_ns = [0.0, 1.14]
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
# Crossings between clk and hclk
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.acknowledge", "u_crossing.g_event[*].u_event.history", "u_crossing.g_event[*].u_event.toggle",
          "u_crossing.request", "u_crossing.u_clear.history", "u_crossing.u_clear.toggle", "u_regs.ctrl_enable"]
reason = "single register bits that change once per handshake, toggle, toggle acknowledge or enable, each into a two-stage qrd_sync of the other clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_compute_sync.stage1", "u_reset.u_compute_to_hclk.stage1"]
modes  = ["func"]
reason = "the asynchronous compute reset, taken by its synchronizers in clk and in hclk"

[[crossing]]
scheme = "reset"
from   = ["u_reset.ahb_reset_q"]
modes  = ["func"]
reason = "hresetn registered on hclk, then synchronized into clk; the CLEAR toggle that hresetn clears on the same edge passes two more clk registers behind its synchronizer, so its receiver sees the reset no later than the change"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.status_held"]
to     = ["u_crossing.status_copy"]
reason = "status held stable on clk from the request until the acknowledge; the hclk copy is enabled by the synchronized request"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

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
module = "qrd_crossing"
text   = ["end else if (copy_enable) begin"]
reason = "the copy clock runs only with copy_enable or in hresetn outside test mode, so the register never ticks without either"

[[coverage.exclude]]
module = "qrd_tile_scheduler"
text   = ["default: begin"]
reason = "the column state holds only its named codes from reset on, so no input reaches the default arm"

[[coverage.exclude]]
module = "qrd_sequencer"
text   = ["default: begin"]
reason = "the state holds only its five named codes from reset on, so no input reaches the default arm"

# -----------------------------------------------------------------------------
# Inputs that no logic needs
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
          "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
          "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
          "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and every writable field of the register map lies in bits 3 to 0, so the upper write data is read as zero"
