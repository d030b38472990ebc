1.2 GHz grade, run 1: hold buffers on the west port paths
=========================================================

Cause (``runs/g1200-trial.rst``): after routing, the west port registers
were the one class near failing. Each of the 67 paths from ``cost_*``
carried five BUFx2 hold buffers from the clock tree stage, which cost
about 143 ps at SS and leave 26 to 32 ps of hold slack at FF on extracted
wires, while setup stood at 0 to 10 ps.

Fix (commit ``ecbc8ec``): the ECO stage, on extracted wires and before
its own repair, takes a hold buffer out of each path whose setup slack is
under 30 ps where the worst hold path through that buffer keeps at least
10 ps at FF without the buffer's own delay (``flow/hold_trim.tcl``; the
settings ``eco_trim_setup_target``, ``eco_trim_hold_floor`` and
``eco_trim_rounds`` stand only in ``flow/grade_1200.tcl``, so revision A
runs as before). A second buffer ahead of the same hold endpoint waits for
the next round's timing. The joined nets lose their wires and are routed
again with the ECO stage's own changes.

Run: ``make g1200-final g1200-path-classes`` at 8 threads. Floorplan to
detailed route came out the same as the trial's (the ECO stage read
-1.7 ps setup and +7.7 ps hold before its repair, as in the trial). The
trim's first round found 86 paths under 30 ps and took out 66 hold
buffers, one on each of 66 west port paths; the second round found none
that would keep 10 ps of hold. The ECO stage then changed 167 cells and
routed 393 nets again, with no violation left. Revision A, B, A1 and B1,
rebuilt with the changed ECO script, kept their released digests
(``make check-base``).

============================= ================= =================
figure (flow, extracted)      trial             run 1
============================= ================= =================
setup WNS at SS               +0.3 ps           +17.6 ps
worst class                   west port +0.3    requantization +17.6
west port registers, worst    +0.3 ps           +18.9 ps
west port registers, <15 ps   63 of 67          0 of 67
hold at FF                    +12.3 ps          +12.3 ps
west port hold, least         +16.3 ps          +14.4 ps
cells                         59,003            58,926
SLVT share                    4.1%              4.1%
============================= ================= =================

After the ECO stage the classes read, setup at SS (the flow's own
extraction, ``build/g1200/classes/final.txt``):

::

    class                          ends fail near  worst depth  cell  wire launch capture
    west port registers              67    0    0   18.9    5  161.0   0.7   port  265.6
    requantization                  445    0    0   17.6   13  720.5   7.4  330.7  271.9
    accumulator                      86    0    0   22.4   13  718.5   3.9  325.7  281.7
    multipliers                     293    0    0   27.4   14  703.6   1.7  333.0  277.4
    sequencer                        15    0    0   33.3   14  713.0   3.2  319.9  275.5
    window former                    35    0    0   65.6   13  701.1   1.9  320.5  273.1
    east port outputs                67    0    0   91.6    6  350.8   7.0  317.3   port
    AXI, register file, SRAM reads, weight bus into the array: none under 150 ps

Sign-off's reading
------------------

``signoff run signoff/pisanite_cva_1200.toml --only parasitics,slack,clocks
-j 8`` at commit ``ecbc8ec`` extracted the final layout and timed mode
``func`` at SS and FF and ``scan_shift`` at SS and FF before it was
stopped (its TT timing and the checks' verdicts were not reached):

============================ ============ ===================================================
report                       worst slack  path
============================ ============ ===================================================
func, SS, setup (clk)        +15.6 ps     ``cost_data[15]`` -> ``u_writer.cost_data_q[15]``
func, FF, hold               +13.8 ps     ``s_axi_awaddr[9]`` -> ``u_regs.write_index[7]``
func, SS, hold               +38.8 ps     the same
scan_shift, SS and FF        +4.5 ns      setup; hold +77.9 ps
============================ ============ ===================================================

The next endpoints at SS are west port registers (``cost_data[47]``
+16.8 ps, ``cost_data[14]`` +16.9 ps). Revision A read +12.8 ps at
sign-off on ``cost_data[19]``. The same database on the sign-off
extraction's SPEF, read by ``scripts/path_classes.tcl``, gave +18.9 ps
for the west port registers, then requantization +26.7, multipliers
+33.0 and the accumulator +33.2; the class script takes the budget's
reference pin from the SDC as the flow does, and reads 3 ps more than
sign-off on the port paths.

The clock tree is the trial's: ``clk`` skew 41.5 ps at SS, the port flops
within 16.5 ps of the mean (rule 30 ps).

The grade's own checks on this database (``make own-checks-g1200``):
floorplan and cell mix at placement (SLVT 3.2%), cell mix on the final DEF
(SLVT 4.1%), scan shift through all 8 chains (12,096 flops), the
four-state run, the clock report and the spare check pass. The spare
plan came out at 71 clusters (38 on the grid, 14 on the dense grid, 19 to
cover the rest), against revision A's 68 (37, 12, 19): the same rules on
the grade's placement. The views read back with two differences, both on
``wload_valid``: the model's setup at 40 ps of input transition is 2.74 ps
(SS) and 2.77 ps (FF) less than the block's own timing, over the 2 ps
tolerance; at 0 ps it is equal. The port's pin sits on the north edge,
72 um from its first buffer, with 12.7 fF of wire; the timer adds the
40 ps to the wire's own 20.4 ps of transition at the buffer, and the model
follows it less than that. Revision A's model read 1.9 ps less on the
same port (``runs/views-1.rst``); every other port is within 0.8 ps.
