# Giau-PACD two-survivor derivative (SURV = 2, 32 paths) sign-off limits, from the statement of work

kind = "block"
kit = "asap7"

# Ceiling at twice the corrected estimate of 140,000 placed cells at two survivors per state
cells = 280000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop at the slow corner, with the statement's macro powers
[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 0.8, fakeram7_64x28 = 0.3 }

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks, scan shift mode
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Ingress stream, demapper adjacent
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Egress stream, MAC buffer adjacent
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite, bridge across the die
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift mode, tester budget of a quarter period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and any other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate, from the workload run's FIGURE cycles_per_codeword
[[goal]]
figure = "bench_cycles_per_codeword"
max = 1200

# Outline fixed at the derivative's RTL freeze: die 287.280 x 179.550 um, 1.6:1, long side horizontal
[[goal]]
figure = "die_area_um2"
min = 51575
max = 51590

[[goal]]
figure = "die_width_um"
min = 287.27
max = 287.29

[[goal]]
figure = "die_height_um"
min = 179.54
max = 179.56

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
