set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count 8

# LIBRARIES
# Standard cells come first because the first library sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_flavors {RVT LVT}
if {[info exists ::env(SYNTH_VT)]} {
    set vt_flavors $::env(SYNTH_VT)
}
foreach vt $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# CELL CHOICE
# Every flop must have an SDFH twin for the scan swap after the floorplan,
# so DFFHQx4 and the falling-edge flops are barred. The fractional drives
# are barred as in the kit's own flow setup.
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL*}

# REGISTERS
# Constant and equal registers stay so that every register of the RTL has
# its own flop, which the equivalence and sign-off checks pair by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top pisanite_cva {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as propagated with no tree delay. Left ideal, every output
# would be charged the estimated depth of the tree.
set_propagated_clock [all_clocks]

# Synthesis aims 5% beyond the sign-off derate, to leave room for what
# placement and routing lose. This costs about 3% more cells.
set_layout_estimate -figures {derate 0.05}

# Clock gates are kept even where an enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

write_netlist $out_dir/pisanite_cva.v
