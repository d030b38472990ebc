# 1.2 GHz GRADE OF REVISION A
# Revision A's design, pins and outline with a core clock source of 1.2 GHz.
# Every neighbour of the tile runs from the same source, so each port budget
# is the same fraction of the shorter period as in revision A, rounded up:
# 65% of the core period at the cost volume port, 40% at the aggregated
# volume and weight load ports, 45% of the AXI period at the register file.

# CLOCKS
# Both periods are rounded down from 1/1.2 GHz and 1/600 MHz.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name axi_clk -period 1666 [get_ports axi_clk]

# axi_clk is divided from the source of clk outside the tile and rises with
# every second clk edge, so paths between the two clocks are timed as
# synchronous and no clock group or false path stands between them.

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clocks stay ideal until the tree is built. The flow sets ::clock_tree_built
# and reads this file again after clock tree synthesis, so that the port
# budgets below count from the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their cell delays carry
# twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# TEST PINS
# Functional use holds scan_en, test_mode and scan_in at 0. Scan shift and
# the reset bypass of test_mode are timed in the scan_shift mode instead.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival axi_clk]

# cost volume, west edge
set cost_inputs [get_ports -filter "direction == input" cost_*]
set cost_outputs [get_ports -filter "direction == output" cost_*]
set_input_delay {*}$core_edge -max 542 $cost_inputs
set_input_delay {*}$core_edge -min 0 $cost_inputs
set_output_delay {*}$core_edge -max 542 $cost_outputs
set_output_delay {*}$core_edge -min 0 $cost_outputs

# aggregated volume, east edge
# The grade has no revision with a moved port, so both stream ports are
# built against their own 40% of the period.
set stream_budget 334
set agg_inputs [get_ports -filter "direction == input" agg_*]
set agg_outputs [get_ports -filter "direction == output" agg_*]
set_input_delay {*}$core_edge -max $stream_budget $agg_inputs
set_input_delay {*}$core_edge -min 0 $agg_inputs
set_output_delay {*}$core_edge -max $stream_budget $agg_outputs
set_output_delay {*}$core_edge -min 0 $agg_outputs

# weight load, north edge
set wload_inputs [get_ports -filter "direction == input" wload_*]
set wload_outputs [get_ports -filter "direction == output" wload_*]
set_input_delay {*}$core_edge -max $stream_budget $wload_inputs
set_input_delay {*}$core_edge -min 0 $wload_inputs
set_output_delay {*}$core_edge -max $stream_budget $wload_outputs
set_output_delay {*}$core_edge -min 0 $wload_outputs

# AXI4-Lite slave and interrupt, north edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$register_edge -max 750 $axi_inputs
set_input_delay {*}$register_edge -min 0 $axi_inputs
set_output_delay {*}$register_edge -max 750 $axi_outputs
set_output_delay {*}$register_edge -min 0 $axi_outputs

# scan outputs
# scan_out follows the last flop of each chain and nothing samples it in
# functional use. It gets half the period of its chain's clock, so that it
# stays constrained without a path exception.
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 417 $core_chain_outputs
set_output_delay {*}$core_edge -min 0 $core_chain_outputs
set_output_delay {*}$register_edge -max 833 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# rst_n and axi_rst_n only clear their own two-flop synchronizers. Each is
# bounded to one period of its domain, which keeps the pin close to its
# synchronizer, and has no hold check because it is asynchronous.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
