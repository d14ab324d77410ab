# ----------------------------------------------------------------------
# blackcap_re.limits.toml   Blackcap-RE sign-off targets
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Cells for the size check, which allows 1.5 times this number of
# synthesised cells (168,000), twice the first estimate of about 84,000
# placed cells. The specification keeps the planned count.
cells = 112000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM counts 1.5 mW in the static drop analysis.
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_64x256 = 1.5 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.075]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Drive and load at every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Level and descriptor streams, both directions of the handshake
[[timing.port]]
name      = ["lvl_*", "desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Snapshot port
[[timing.port]]
name      = ["snap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Result stream
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

# AHB-Lite on the fabric clock
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Tester budget for every timed port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained workload of dense 16x16 candidates that start from the
# committed set, printed by the testbench as 'FIGURE cycles_per_16x16 N'
[[goal]]
figure = "bench_cycles_per_16x16"
max    = 72

# Outline fixed at RTL freeze: a die of 308.34 um by 154.17 um
# (47,536.8 um2), a 2:1 rectangle at 63% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 47536
max    = 47538
