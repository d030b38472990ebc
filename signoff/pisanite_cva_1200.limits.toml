# Limits of the pisanite-cva aggregation tile's 1.2 GHz grade: revision A's
# design, pins and outline with a 1.2 GHz core clock. The budgets are the
# same fractions of the shorter periods.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[power]
macro_mw = { fakeram7_256x256 = 6.6, fakeram_256x128 = 4.4 }   # the 1.1 GHz figures scaled by 1200/1100

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# CLOCKS
[[timing.clock]]
name = "clk"                   # core clock, 1.2 GHz
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"               # AXI4-Lite clock, 600 MHz, divided by two from the core clock's source
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                     # scan shift, 100 MHz on every clock
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["cost_*"]              # west edge, cost volume from the builder: 65% of the core period
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["s_axi_*"]             # north edge, AXI4-Lite: 45% of the AXI period
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["agg_*", "wload_*"]    # aggregated volume and weight load: 40% of the core period
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]

[[timing.port]]
name = "*"                     # drive and load at every port, in every mode
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_row_cycles"    # steady-state cycles per 512-voxel full-scale slab row, from the workload's FIGURE row_cycles line
max = 92000

# OUTLINE
[[goal]]
figure = "die_area_um2"        # revision A's outline
max = 110300
