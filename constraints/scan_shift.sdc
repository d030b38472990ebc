# CLOCKS
# The tester shifts every chain at 100 MHz, with both clocks rising together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# The tester holds test_mode at 1 for the whole test, so the reset pins act
# directly on the logic and are timed here as ordinary inputs.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival axi_clk]

# Every port has half of the shift period outside the tile.
set shift_budget 5000

# chains 0 to 6, scan enable and the core ports on clk
set core_inputs [concat \
    [get_ports {scan_en rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports -filter "direction == input" cost_*] \
    [get_ports -filter "direction == input" agg_*] \
    [get_ports -filter "direction == input" wload_*]]
set core_outputs [concat \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}] \
    [get_ports -filter "direction == output" cost_*] \
    [get_ports -filter "direction == output" agg_*] \
    [get_ports -filter "direction == output" wload_*]]
set_input_delay {*}$core_edge -max $shift_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# chain 7 and the register file ports on axi_clk
set register_inputs [concat \
    [get_ports {axi_rst_n scan_in[7]}] \
    [get_ports -filter "direction == input" s_axi_*]]
set register_outputs [concat \
    [get_ports {irq scan_out[7]}] \
    [get_ports -filter "direction == output" s_axi_*]]
set_input_delay {*}$register_edge -max $shift_budget $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max $shift_budget $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs
