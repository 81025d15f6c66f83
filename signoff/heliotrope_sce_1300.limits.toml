kind = "block"
kit = "asap7"

# the 1.3 GHz speed grade of heliotrope_sce: the same block, outline and pins, with clk_a at 1.3 GHz
# (16 channels x 2600 MT/s over 32 bytes) in every mode, setup uncertainty 3% rounded up as for clk_b;
# clk_b, pclk, scan_clk and every other bar as for 1.2 GHz

# twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at 1.3 GHz, an estimate: the specification's 1.2 GHz figures scaled by the clock rate
[power]
macro_mw.fakeram_256x128 = 4.333
macro_mw.fakeram7_64x256 = 3.25
macro_mw.fakeram7_128x64 = 1.625

# clocks
[[timing.clock]]
name = "clk_a"
modes = ["FULL", "LOW", "SHIFT"]
period_ns = 0.769231
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_b"
modes = ["FULL", "LOW", "SHIFT"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["FULL", "LOW", "SHIFT"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rret_*"
modes = ["FULL", "LOW"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "prog_*"
modes = ["FULL", "LOW"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cmd_*"
modes = ["FULL", "LOW"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rreq_*"
modes = ["FULL", "LOW"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "mupd_*"
modes = ["FULL", "LOW"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "apb_*"
modes = ["FULL", "LOW"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["SHIFT"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput of the sustained workload, in beats per 1000 cycles
[[goal]]
figure = "bench_beats_per_kcycle"
min = 990

# outline at 53% starting utilization, 4:1, fixed at RTL freeze (501.390 x 125.280 um)
[[goal]]
figure = "die_area_um2"
max = 62815
