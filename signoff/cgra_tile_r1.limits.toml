# Vologda-CGRA tile, one-row derivative: the specification's limits
kind = "block"
kit = "asap7"
# setup at SS (0.63 V, 100 C), hold also at FF: the kit's own corners

# planned 40,000 instances (50,000 less 10,000 for the second array row); the setting is twice that
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# divided AXI4-Lite clock, 450 MHz
[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# core clock, 900 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# block-transfer port, 52% of the core period (the second revision's pins and budget)
[[timing.port]]
name = ["bt_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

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
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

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

# IR drop at the slow corner, with the stated macro power
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x32 = 2.5
fakeram_256x128 = 5.0
fakeram_256x64 = 5.0

# throughput floor of the loop set, 3.2 x (ARRAY_ROWS + 1)
[[goal]]
figure = "bench_ops_per_cycle"
min = 6.4

# outline set at the level's RTL freeze from a starting utilization of 46%;
# a ceiling 3% over the estimate of about 25,700 um2
[[goal]]
figure = "die_area_um2"
max = 26500.0
