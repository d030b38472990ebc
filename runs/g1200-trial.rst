Trial of the 1.2 GHz grade
==========================

Revision A's RTL synthesized at 0.833 ns and run through revision A's
flow with only the period and the constraints changed
(``constraints/func_1200.sdc``: ``clk`` 0.833 ns, ``axi_clk`` 1.666 ns,
``cost_*`` 542 ps, ``s_axi_*`` and ``irq`` 750 ps, ``agg_*`` and
``wload_*`` 334 ps, the reset bounds at one period of each clock). The
settings file of the grade, ``flow/grade_1200.tcl``, held no setting yet.
Command: ``make g1200-global-route g1200-picture``, then ``make
g1200-final`` on the same scripts, at 8 threads, with the scripts,
constraints and settings of this record's commit. Then ``make
g1200-path-classes`` read each stage by path class
(``scripts/path_classes.tcl``).

All times are ps. Setup is at SS (0.63 V, 100 C) and hold at FF, in mode
``func``, with 5% OCV, 30 ps setup and 8 ps hold uncertainty, and, from
the clock tree on, propagated clocks. SRAM timing rests on the macros'
typical views with 10% derate and is an estimate.

Stages
------

=============================== ======== ======== ========= =================================================
stage                           WNS      TNS      hold      note
=============================== ======== ======== ========= =================================================
synthesis (estimate)            -115.1   -66,984  n/a        45,616 cells, 12,106 registers; wires by fan-out
placement, after repair         +62.8    0        -4.7       ideal clocks; SLVT from repair's Vt swaps
clock tree, after repair        +6.3     0        +15.0      propagated clocks, placement wires
global route, before repair     +5.8     n/a      -22.0      hold: ``cost_first`` into the slab writer
global route, after repair      +4.3     0        +5.0       1,205 hold buffers added at this stage
detailed route, extracted       -1.7     -1.7     +7.7       one endpoint, ``cost_data[51]``
after the ECO stage             +0.3     0        +12.3      the trial's final database
=============================== ======== ======== ========= =================================================

Revision A at 0.909 ns read +43.6 after the clock tree, +28.3 on global
routes, +19.7 after the ECO stage and +12.8 at sign-off (release 1.1).
The trial's stages are the flow's own reports.

Path classes after the clock tree
---------------------------------

Each endpoint with setup slack under 150 ps is put in the first class
whose start and end match. *near* counts endpoints under 15 ps; depth
counts cells on the data path; cell and wire are the data path's delays
(the launching register's clock-to-output counts as a cell); launch and
capture are the clock's late and early arrival at the registers.

Clock tree stage (``4_cts.odb``, placement wires), setup at SS:

::

    class                          ends fail near  worst depth  cell  wire launch capture worst path
    west port registers              67    0   30   10.0    6  181.6   0.8   port  297.4  cost_data[24] -> u_writer.cost_data_q[24]
    east port outputs                67    0    0   75.3    6  353.5   9.8  347.7   port  u_out.agg_ready_q -> agg_valid
    weight port                       3    0    0  134.6    2  163.4  33.6   port  296.4  wload_data[25] -> u_wgt.port_data[25]
    band and final selects            3    0    0   70.4    7  575.0  56.8  357.6  292.7  u_act.pair_select[4].part[2].data[52] -> u_act.band_merge[2].north[52]
    activation banks                178    0    0   69.0   13  589.6  81.6  347.1  295.8  u_window.act_rd_macro[2] -> u_act.bank[2].addr[10]
    weight banks                     27    0    0  101.3    5  457.4  47.5  349.1  202.3  u_wgt.write_select[1] -> u_wgt.wgt_ram1 addr_in[6]
    multipliers                     295    0    0   29.9   14  703.7   1.1  347.6  293.7  u_mac.weight[227] -> u_mac.product[461]
    accumulator                      92    0    0   23.3   16  711.5   3.6  348.3  299.9  u_mac.product[424] -> u_mac.column_sum[70]
    requantization                  445    0    0   30.4   13  699.3   5.7  347.0  296.3  u_requant.r1_acc[58] -> u_requant.partial[245]
    sequencer                         8    0    0   36.6   14  707.7   2.1  347.0  298.9  u_seq.rows6[2] -> u_seq.ready[6]
    no endpoint under 150 ps: AXI and the register file, SRAM reads into pair registers,
    weight SRAM reads, weight bus into the array

Global route (``5_1_grt.odb``, routed again by the class script, so its
figures differ a little from the stage's own report):

::

    west port registers              67    0   59    4.6    6  179.2   0.9   port  305.3  cost_data[51] -> u_writer.cost_data_q[51]
    multipliers                     301    0    0   18.4   10  720.1   4.9  359.7  302.7  u_mac.weight[61] -> u_mac.product[126]
    accumulator                      93    1    8   -0.8   13  740.0   4.2  356.5  308.6  u_mac.product[201] -> u_mac.column_sum[37]
    requantization                  451    0    0   17.9   13  704.4   6.6  362.6  303.9  u_requant.r1_acc[58] -> u_requant.partial[245]

Detailed route, extracted wires (``5_route.odb``), before the ECO stage:

::

    west port registers              67    2   61   -1.7    6  178.9   0.7   port  264.8  cost_data[51] -> u_writer.cost_data_q[51]
    multipliers                     293    0    0   27.3   14  703.6   1.7  333.0  277.4  u_mac.weight[227] -> u_mac.product[461]
    accumulator                      86    0    0   22.4   13  718.4   3.9  325.7  281.7  u_mac.product[201] -> u_mac.column_sum[37]
    requantization                  445    0    0   17.6   13  720.5   7.4  330.7  271.9  u_requant.r1_acc[58] -> u_requant.partial[246]
    band and final selects            2    0    0  125.5    4  582.2  28.7  333.4  278.0
    east port outputs                67    0    0   91.6    6  350.8   7.0  317.3   port
    AXI, register file, SRAM reads, weight bus into the array: none under 150 ps

Hold at FF after the ECO stage: no class fails; the least is AXI at +12.3
(``s_axi_wstrb[0]`` into the register file), then the activation banks'
scan paths at +14.4. The west port registers' hold slack is +16.3 at the
least and 26 to 32 ps on the paths that bind setup.

Clock tree
----------

The SRAM branch needed no delay buffer; one buffer ahead of the register
tree set the SRAM lead to 46.4 to 67.9 ps (mean 56.4) at FF. axi_clk took
eight delay buffers to come within 9.1 ps of clk's mean arrival. After the
ECO stage, clk's flops arrive between 284.2 and 325.8 ps at SS (mean
303.2, skew 41.5), and the 277 port flops lie within 16.5 ps of the mean
(the rule is 30 ps).

The class that binds: west port registers
-----------------------------------------

The stream inputs land in flops with no logic ahead of them, yet each of
the 67 paths from ``cost_*`` carries six cells: the port buffer and five
BUFx2 hold buffers. At sign-off's corners a BUFx2 there costs 28.5 ps at
SS and 11.5 ps at FF. The hold buffers came from the clock tree stage
(2,005 hold buffers there), whose placement wires and estimated clock
arrivals made the port paths' hold look about 15 ps worse than extraction
does, and whose hold margin is 15 ps. After routing, extraction shows
the same paths with 26 to 32 ps of hold slack at FF and 0 to 10 ps of
setup slack at SS:

==================== ========= ========= =========
input                setup     hold      cells
==================== ========= ========= =========
``cost_data[24]``    +0.3      +30.8     6
``cost_data[51]``    +6.0      +30.8     6
``cost_data[19]``    +6.2      +27.6     6
``cost_data[0]``     +9.8      +26.0     6
``cost_data[63]``    +2.5      +32.1     6
==================== ========= ========= =========

One hold buffer fewer leaves hold above 14 ps and gives 28 ps of setup.
The setup repair of the ECO stage takes out no hold buffer (a trial with
a 20 ps setup target in a scratch run of the layout tool left all 3,213 in place), so
the cause calls for a step of its own on extracted wires.

The classes behind it are the multiply-accumulate array and the
requantizer (17.6 to 27.3 ps after routing), whose paths are 13 to 14
cells of logic with under 8 ps of wire; the SRAM read classes and the
weight bus have over 150 ps, and the port outputs and the band and final
selects over 90 ps.

Congestion and picture
----------------------

The first global route ended with 76 tracks over on 70 gcell edges, all
with free tracks, against revision A's 42 on 41 (``g1200-trial-congestion.png``:
orange boxes, one track over; none is over by more). They lie along the
north macro band's lower edge at the middle pair and in the channel west
of it. Detailed routing ended with no violations, and wires and cells
stand as in revision A (``g1200-trial-place.png``).

Cells after the ECO stage: 59,003 (RVT 50,982, LVT 5,590, SLVT 2,431,
4.1%), cell area 8,974.4 um2, against 57,119 placed cells in revision A.

The trial's final layout was not read by the sign-off command; its first
reading is of the run that follows the trial.
