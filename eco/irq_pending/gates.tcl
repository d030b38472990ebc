# IRQ_PENDING IN GATES
# Read by eco/irq_pending/eco.tcl. A net is named by a pin that is on it in the start database
# (INSTANCE/PIN, looked up before any edit), by a new net of the patch (irq_pending_*), or by "tie"
# for a spare input that stays on its own cluster's tie net.
#
# The read index decodes come from the existing SLVERR logic of the read channel. The AND5
# _054045_ is "index 6 or below": bits 3 to 9 clear (its inputs A, C, D, E) and not all of bits 2 to 0
# set (its input B, from the OR3 _054044_); its inverse _054046_ is the SLVERR term of s_axi_rresp[1].
# rebuffer2691 carries read_go. The flops have QN only, so sticky and enable bits are taken
# inverted. At the edge where the new term is 1 (read_go with index 7), the old data input is 0,
# so an XOR with the term is the OR that the RTL asks for.

# NEW NETS
set patch_new_nets {
    irq_pending_index7
    irq_pending_read7_n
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
# Spare, function, and its pins' nets, output last. Index 7 is taken after the moves below, when
# _054046_ is index 8 or above.
set patch_gates {
    spare_c025_nor2  "index 7"                    {A _054044_/Y B _054046_/Y Y irq_pending_index7}
    spare_c025_nand2 "not (read_go, index 7)"     {A rebuffer2691/Y B irq_pending_index7 Y irq_pending_read7_n}
    spare_c025_inv1  "read_go with index 7"       {A irq_pending_read7_n Y irq_pending_read7}

    spare_c049_nor2  "STATUS 1 and IRQ_ENABLE 1"  {A {u_regs.sticky[0]$_DFF_P_/QN} B {u_regs.irq_enable[0]$_DFF_P_/QN} Y irq_pending_event1}
    spare_c049_nand2 "not bit 1 read"             {A irq_pending_read7 B irq_pending_event1 Y irq_pending_set1_n}
    spare_c049_xnor2 "s_axi_rdata[1] next"        {A {u_regs.s_axi_rdata[1]$_DFFE_PP_/D} B irq_pending_set1_n Y irq_pending_data1}
    spare_c049_aoi22 "STATUS 2 and IRQ_ENABLE 2"  {A1 {u_regs.sticky[1]$_DFF_P_/QN} A2 tie B1 {u_regs.irq_enable[1]$_DFF_P_/QN} B2 tie Y irq_pending_event2}
    spare_c049_oai22 "not bit 2 read"             {A1 irq_pending_read7 A2 tie B1 irq_pending_event2 B2 tie Y irq_pending_set2_n}
    spare_c049_inv1  "bit 2 read"                 {A irq_pending_set2_n Y irq_pending_set2}
    spare_c049_xor2  "s_axi_rdata[2] next"        {A {u_regs.s_axi_rdata[2]$_DFFE_PP_/D} B irq_pending_set2 Y irq_pending_data2}

    spare_c044_nor2  "STATUS 3 and IRQ_ENABLE 3"  {A {u_regs.sticky[2]$_DFF_P_/QN} B {u_regs.irq_enable[2]$_DFF_P_/QN} Y irq_pending_event3}
    spare_c044_nand2 "not bit 3 read"             {A irq_pending_read7 B irq_pending_event3 Y irq_pending_set3_n}
    spare_c044_xnor2 "s_axi_rdata[3] next"        {A {u_regs.s_axi_rdata[3]$_DFFE_PP_/D} B irq_pending_set3_n Y irq_pending_data3}
    spare_c044_aoi22 "STATUS 4 and IRQ_ENABLE 4"  {A1 {u_regs.sticky[3]$_DFF_P_/QN} A2 tie B1 {u_regs.irq_enable[3]$_DFF_P_/QN} B2 tie Y irq_pending_event4}
    spare_c044_oai22 "not bit 4 read"             {A1 irq_pending_read7 A2 tie B1 irq_pending_event4 B2 tie Y irq_pending_set4_n}
    spare_c044_inv1  "bit 4 read"                 {A irq_pending_set4_n Y irq_pending_set4}
    spare_c044_xor2  "s_axi_rdata[4] next"        {A {u_regs.s_axi_rdata[4]$_DFFE_PP_/D} B irq_pending_set4 Y irq_pending_data4}
}

# MOVED INPUTS
# Existing inputs that move to another net. The response decodes drop index 7 from SLVERR: each
# AND5 takes the QN of index bit 9, which its input C already takes, in place of "not all of bits
# 2 to 0 set", so it becomes index 7 or below. The write side's OR3 is left without a load.
set patch_moves {
    _054045_/B                           {u_regs.read_index[9]$_DFFE_PP_/QN}
    _054054_/B                           {u_regs.write_index[9]$_DFFE_PP_/QN}
    {u_regs.s_axi_rdata[1]$_DFFE_PP_/D}  irq_pending_data1
    {u_regs.s_axi_rdata[2]$_DFFE_PP_/D}  irq_pending_data2
    {u_regs.s_axi_rdata[3]$_DFFE_PP_/D}  irq_pending_data3
    {u_regs.s_axi_rdata[4]$_DFFE_PP_/D}  irq_pending_data4
}
