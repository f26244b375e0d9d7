# Vologda-CGRA tile, 1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
# setup at SS (0.63 V, 100 C), hold also at FF: the kit's own corners

# planned 50,000 instances; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# divided AXI4-Lite clock, 500 MHz
[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.033]

# core clock, 1 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# block-transfer port, 52% of the core period (the second revision's budget)
[[timing.port]]
name = ["bt_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# AXI4-Lite, on clk_axi
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# status outputs
[[timing.port]]
name = ["done", "irq"]
modes = ["func"]
output_ns = [0.0, 0.39]

# reset, AXI4-Lite phase and scan pins in functional mode, 40% of the core period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load at the tile boundary
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# IR drop at the slow corner; the stated macro power (2.5 and 5 mW at 900 MHz) scaled to 1 GHz
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x32 = 2.78
fakeram_256x128 = 5.56
fakeram_256x64 = 5.56

# throughput floor of the loop set, 3.2 x (ARRAY_ROWS + 1)
[[goal]]
figure = "bench_ops_per_cycle"
min = 9.6

# the tile's slot in the SoC: the released outline, 161 x 191 um
[[goal]]
figure = "die_area_um2"
max = 30751.0
