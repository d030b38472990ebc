# IRQ_PENDING IN GATES, RELEASE 1.2
# The patch in gates of release 1.2, on the release 1.1 databases of A and B. It names nets of that
# netlist only, so it is outside the build: at commit 6c45f56 it is eco/irq_pending/gates.tcl, and
# eco/irq_pending/eco.tcl of that commit reads it. A net is named by a pin that is on it in the
# release 1.1 database (INSTANCE/PIN, looked up before any edit), by a new net of the patch
# (irq_pending_*), or by "tie" for a spare input that stays on its own cluster's tie net.
#
# The read index decodes come from the existing SLVERR logic of the read channel: _052642_ is
# index bits 3, 8 or 9 set, _052650_ is bits 4 to 7 set, _052651_ is index 7 or above, and
# rebuffer2837 carries read_go. The flops have QN only, so sticky and enable bits are taken
# inverted. At the edge where the new term is 1 (read_go with index 7), the old data input is 0,
# so an XOR with the term is the OR that the RTL asks for.

# NEW NETS
set patch_new_nets {
    irq_pending_read_below8
    irq_pending_read_above7
    irq_pending_read_high_n
    irq_pending_read7
    irq_pending_event1
    irq_pending_event2
    irq_pending_event3
    irq_pending_event4
    irq_pending_set1_n
    irq_pending_set2_n
    irq_pending_set3_n
    irq_pending_set4_n
    irq_pending_set2
    irq_pending_set4
    irq_pending_data1
    irq_pending_data2
    irq_pending_data3
    irq_pending_data4
}

# USED SPARES
# Spare, function, and its pins' nets, output last.
set patch_gates {
    spare_c027_nor2  "index below 8"              {A _052642_/Y B _052650_/Y Y irq_pending_read_below8}
    spare_c027_inv1  "index 8 or above"           {A irq_pending_read_below8 Y irq_pending_read_above7}
    spare_c027_nand2 "not (read_go, index >= 7)"  {A rebuffer2837/Y B _052651_/Y Y irq_pending_read_high_n}
    spare_c027_aoi22 "read_go with index 7"       {A1 irq_pending_read_high_n A2 tie B1 irq_pending_read_above7 B2 tie Y irq_pending_read7}

    spare_c045_nor2  "STATUS 1 and IRQ_ENABLE 1"  {A {u_regs.sticky[0]$_DFF_P_/QN} B {u_regs.irq_enable[0]$_DFF_P_/QN} Y irq_pending_event1}
    spare_c045_nand2 "not bit 1 read"             {A irq_pending_read7 B irq_pending_event1 Y irq_pending_set1_n}
    spare_c045_xnor2 "s_axi_rdata[1] next"        {A {u_regs.s_axi_rdata[1]$_DFFE_PP_/D} B irq_pending_set1_n Y irq_pending_data1}
    spare_c045_aoi22 "STATUS 2 and IRQ_ENABLE 2"  {A1 {u_regs.sticky[1]$_DFF_P_/QN} A2 tie B1 {u_regs.irq_enable[1]$_DFF_P_/QN} B2 tie Y irq_pending_event2}
    spare_c045_oai22 "not bit 2 read"             {A1 irq_pending_read7 A2 tie B1 irq_pending_event2 B2 tie Y irq_pending_set2_n}
    spare_c045_inv1  "bit 2 read"                 {A irq_pending_set2_n Y irq_pending_set2}
    spare_c045_xor2  "s_axi_rdata[2] next"        {A {u_regs.s_axi_rdata[2]$_DFFE_PP_/D} B irq_pending_set2 Y irq_pending_data2}

    spare_c019_nor2  "STATUS 3 and IRQ_ENABLE 3"  {A {u_regs.sticky[2]$_DFF_P_/QN} B {u_regs.irq_enable[2]$_DFF_P_/QN} Y irq_pending_event3}
    spare_c019_nand2 "not bit 3 read"             {A irq_pending_read7 B irq_pending_event3 Y irq_pending_set3_n}
    spare_c019_xnor2 "s_axi_rdata[3] next"        {A {u_regs.s_axi_rdata[3]$_DFFE_PP_/D} B irq_pending_set3_n Y irq_pending_data3}
    spare_c019_aoi22 "STATUS 4 and IRQ_ENABLE 4"  {A1 {u_regs.sticky[3]$_DFF_P_/QN} A2 tie B1 {u_regs.irq_enable[3]$_DFF_P_/QN} B2 tie Y irq_pending_event4}
    spare_c019_oai22 "not bit 4 read"             {A1 irq_pending_read7 A2 tie B1 irq_pending_event4 B2 tie Y irq_pending_set4_n}
    spare_c019_inv1  "bit 4 read"                 {A irq_pending_set4_n Y irq_pending_set4}
    spare_c019_xor2  "s_axi_rdata[4] next"        {A {u_regs.s_axi_rdata[4]$_DFFE_PP_/D} B irq_pending_set4 Y irq_pending_data4}
}

# MOVED INPUTS
# Existing inputs that move to another net. The response decodes drop index 7 from SLVERR: the
# read side takes index 8 or above in place of index 7 or above, and the write side's AND5 takes
# index bit 9 twice in place of "not all of bits 2 to 0", which leaves its OR3 without a load.
set patch_moves {
    _052653_/A2                          irq_pending_read_above7
    _052662_/B                           {u_regs.write_index[9]$_DFFE_PP_/QN}
    {u_regs.s_axi_rdata[1]$_DFFE_PP_/D}  irq_pending_data1
    {u_regs.s_axi_rdata[2]$_DFFE_PP_/D}  irq_pending_data2
    {u_regs.s_axi_rdata[3]$_DFFE_PP_/D}  irq_pending_data3
    {u_regs.s_axi_rdata[4]$_DFFE_PP_/D}  irq_pending_data4
}
