# Honeyberry-KNN scorer, compact derivative at the fast grade: the fast grade's limits at 1.2 GHz on the
# compact outline. The same function, pins and cycle behaviour; every port budget keeps its share of the period.

kind = "block"
kit = "asap7"
cells = 36000                  # twice the 18,000 of the eight-lane synthesis, since settings move the count by half
related_clocks = [["clk", "aclk"]]   # aclk is clk divided by two, edge-aligned at the pins

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw = { fakeram_256x64 = 3.4 }   # each SRAM at full read rate: 3 mW at 1.0625 GHz, scaled to 1.2 GHz

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.666              # clk divided by two
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = ["pix_*"]               # west edge, 65% of the core period outside (541 ps)
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["score_*"]             # east edge, 45% of the core period outside (375 ps)
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*"]             # north edge, against aclk: 750 of 1,882 ps in the standard grade (665 ps)
modes = ["func"]
input_pct = [0.0, 39.9]
output_pct = [0.0, 39.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]                   # clocks, core reset and scan pins
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS

[[goal]]
figure = "bench_lanes"         # the standard grade's eight lanes
min = 8
max = 8

[[goal]]
figure = "pixel_period_excess_cycles"   # one pixel per 64/lanes cycles, as in the standard grade
value = "bench_cycles_per_pixel - 64 / bench_lanes"
max = 0.0

[[goal]]
figure = "latency_excess_cycles"        # at most 14 + 64/lanes cycles
value = "bench_max_latency_cycles - 14 - 64 / bench_lanes"
max = 0.0

[[goal]]
figure = "latency_spread_cycles"        # the same latency in every run
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0.0

[[goal]]
figure = "pixel_rate_mpixel_s"          # 150 Mpixel/s a scorer, 2.4 Gpixel/s for sixteen
value = "1000.0 / (bench_cycles_per_pixel * period_ns)"
min = 150.0

[[goal]]
figure = "die_area_um2"        # the compact outline: 20% below the standard grade's 16,867 um2 (181.6 x 92.9 um)
max = 13490.0
