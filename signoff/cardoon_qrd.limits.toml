# cardoon_qrd: specification limits for the merge node

kind = "block"
kit  = "asap7"

# Planned size of the top level alone, twice the estimate of 20,000 instances
cells = 40000

# Clock-domain crossings and the asynchronous compute reset
[timing]
max_delay_ns = 0.709

# Clocks in functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.857
uncertainty_ns = [0.008, 0.025]

# Clocks in scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Child streams
[[timing.port]]
name      = ["child*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Parent stream
[[timing.port]]
name      = ["parent*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AHB-Lite control, its synchronous reset and the interrupt
[[timing.port]]
name      = ["ahb_*", "hresetn", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.14]
output_ns = [0.0, 1.14]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Clocks, compute reset and test ports in functional mode
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Static IR drop, the top level's share of the 3% budget
[limits]
ir_drop_pct = 2.0

# Signal routing on M1 to M7, power alone on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power assumed for each SRAM
[power]
macro_mw.fakeram_256x64 = 3.0

# Sustained merge rate at LANES = 2
[[goal]]
figure = "bench_merge_cycles"
max    = 448

# Outline at RTL freeze: the routed tile's cells (run R36, 16,891 um2) at
# 68% make a tile of about 92.1 x 274.3 um; eight in one row with 5.1 um
# channels and 17.3 um ends, over a 48 um strip holding the upright SRAMs,
# give about 806.9 x 323.4 um (261,000 um2). The bound leaves about 6 um
# of strip for the routing at tile 0's lower-left corner.
[[goal]]
figure = "die_area_um2"
max    = 266000

# A rectangle about two and a half times as wide as it is tall
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 2.35
max    = 2.65
