# DESIGN AND INPUTS
set design_name pisanite_cva
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/pisanite_cva.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set result_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
file mkdir $result_dir

# Placement and repair give different results at different thread counts, so the count is fixed.
set thread_count 8

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef $platform_dir/lef/fakeram_256x128.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeram_256x128.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set rc_file $platform_dir/setRC.tcl

proc read_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# FLOORPLAN
# The outline is frozen at the RTL freeze (52% starting utilization, about 3:2).
set core_width 400.950                  ;# 7425 sites
set core_height 267.840                 ;# 992 rows, in steps of 8 rows
set core_margin 2.16                    ;# 8 rows and 45 M4 tracks
set core_utilization 0.52               ;# held by the floorplan check
set row_height 0.27
set site_width 0.054
set site_name asap7sc7p5t
set macro_height 84.0
set macro_channel 15.0                  ;# between the pin edges of a pair
set macro_gap 0.072                     ;# between neighbouring pairs, the wide-metal spacing of M1 to M4
set macro_halo 1.0                      ;# rows kept this far from a macro
set north_pairs {
    {half_ram0 half_ram1}
    {wgt_ram0 wgt_ram1}
    {wgt_ram2 wgt_ram3}
    {wgt_ram4 qtr_ram}
    {half_ram2 half_ram3}
}
set south_pairs {
    {in_ram0 in_ram1}
    {enc_ram0 enc_ram1}
    {enc_ram2 enc_ram3}
    {enc_ram4 enc_ram5}
}
set macro_pattern {^u_(act|wgt)[./]([a-z]+_ram[0-9]*)[./]u_macro$}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 2
set west_middle_pins {cost_*}
set west_lower_pins {scan_en test_mode scan_in* scan_out*}
set east_middle_pins {agg_*}
# Channel 0 lies inside the westmost north pair.
set north_channel_pins {
    1 {wload_*}
    2 {clk axi_clk rst_n axi_rst_n}
    3 {s_axi_* irq}
}
set reserved_span_x 330.0               ;# south edge east of this stays free of macros
set reserved_span_min 60.0

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 5.4}                 ;# width and pitch, over logic and macros
set strap_m6 {0.288 10.8}
set strap_m7 {0.288 10.8}
set strap_m8 {1.6 10.8}                 ;# feeds the M7 straps every 10.8 um
set strap_m9 {1.6 10.8}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# The macro grid's halo stays under the row halo, or the rails beside a band meet no strap.
set macro_grid_halo 0.2

# PLACEMENT
set place_density 0.70
set place_setup_margin 20          ;# ps
set scan_chains_core 7
set scan_enable_fanout 64               ;# widest net of the scan_en tree
# The reset synchronizers and the spare cells stay plain flops, outside the chains.
set scan_excluded {^(u_(core|axi)_reset[./]|spare_)}
set scan_swap_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# SPARE CELLS
# Clusters of unused cells for later fixes in metal and vias alone, inserted after global placement
# and held by placement status from then on. Each cluster holds one cell of each spare type and its
# own tie cells, in one row. Clusters follow the logic: one for each grid tile that holds logic,
# at the centre of that logic, then more until every logic cell lies within the reach of a cluster.
# The units that late fixes touch most, the register file, the sequencer, the requantizer, the
# output stage and the reset synchronizers, get a shorter reach and so a denser grid.
set spare_prefix spare_                 ;# also in the scan exclusion pattern above
set spare_cells {
    inv1   INVx1_ASAP7_75t_R
    inv2   INVx2_ASAP7_75t_R
    buf2   BUFx2_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    oai22  OAI22x1_ASAP7_75t_R
    xor2   XOR2x1_ASAP7_75t_R
    xnor2  XNOR2x1_ASAP7_75t_R
    dff    DFFHQNx1_ASAP7_75t_R
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_high_inputs {nand2 aoi22 xnor2}  ;# tied high; every other input is tied low
set spare_flop_clock clk
set spare_reach 40.0                    ;# um, from any logic cell to the nearest cluster
set spare_dense_reach 20.0              ;# um, from any cell of the units below
set spare_dense_units {^u_(regs|seq|requant|out|core_reset|axi_reset)[./]}
set spare_placement_allowance 4.0       ;# um of the reach kept for legalization and later repair
set spare_grid_pitch 45.0               ;# um, about the reach times the square root of 2, less the allowance
set spare_tile_min_cells 20             ;# logic cells that make a tile carry a cluster
set spare_macro_clearance 3.0           ;# um from any macro: its halo and its pin access
set spare_edge_clearance 8.0            ;# um from the core edge, where the port pins and buffers sit
set spare_search_rows 40                ;# rows above and below a target searched for a free span
set spare_sample_pitch 5.0              ;# um between the points along the rows that stand for later cells

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# CLOCK TREE
# Both corners are loaded from here on: setup is judged at SS and hold at SS and FF.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

proc read_corner_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# From the clock tree on, both modes are timed. The shift paths from the test pins get hold repair only
# in scan_shift, because func holds those pins by case analysis.
set scan_sdc_file [expr {[info exists ::env(SCAN_SDC)] ? $::env(SCAN_SDC) : "constraints/scan_shift.sdc"}]

proc read_timing_modes {} {
    read_sdc -mode func $::sdc_file
    read_sdc -mode scan_shift $::scan_sdc_file
    if {"scan_slow" ni [lmap scene [get_scenes] {get_name $scene}]} {
        define_scene scan_slow -mode scan_shift -liberty $::slow_libs
        define_scene scan_fast -mode scan_shift -liberty $::fast_libs
        set_mode func
    }
}

set port_buffer_cell BUFx2_ASAP7_75t_R

# An input whose buffers all stand farther than this from its pin gets one beside the pin as well
# (flow/cts.tcl, PORT BUFFERS). A long wire on the pin before its first buffer makes the hand-off
# model's setup at that pin optimistic by more than the views check's 2 ps at 40 ps of input transition.
set port_buffer_reach 10.0              ;# um, Manhattan, from the pin's centre to a buffer's origin

set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_ndr_levels full               ;# every tree net above the leaves
set sram_clock_lead 50.0                ;# ps ahead of the launching flops, at FF
set sram_lead_tolerance 20.0            ;# ps, for any one macro
set sram_delay_buffer BUFx2_ASAP7_75t_L
set axi_delay_buffer BUFx4_ASAP7_75t_L
set cts_setup_margin 10                 ;# ps
set cts_hold_margin 15                  ;# ps, for the gap between estimated and extracted wires

# GLOBAL ROUTING
# Share of each layer kept from the global router. M6 and M7 have wide tracks that carry the buses
# over the macros, and the detailed router finds room there that the stock 0.25 would hold back.
set route_layer_adjustment {M2-M5 0.25 M6-M7 0.15}
set route_setup_margin 5                ;# ps
set route_hold_margin 10                ;# ps

# DETAILED ROUTING
set route_iterations 64

# ECO ON THE ROUTED DESIGN
set eco_setup_margin 0                  ;# ps, on extracted wires
set eco_hold_margin 5                   ;# ps, on extracted wires

# FINISH
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}    ;# every Vt, to match the implant of the neighbours

# SPEED GRADES
# A speed grade of revision A runs these scripts with a settings file of its own, read last, which
# states every setting that differs from revision A's (FLOW_GRADE=1200 reads flow/grade_1200.tcl).
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] grade_$::env(FLOW_GRADE).tcl]
}
