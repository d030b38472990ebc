Sign-off after the review changes
=================================

The reset synchronizer's assertion pipeline and the weights-valid rule
changed the RTL after the freeze (commits ``01debc1`` and ``67cef9a``, each
with its review case). The flow rebuilt revision A from synthesis at commit
``fcc7efd``, in ten minutes on 8 threads, and gave the same final DEF as a
separate build of the same commit. The SRAM delay buffer rule of the clock
tree changed with it (``708ac28``). SRAM timing, power and IR drop rest on
the typical-only macro views and are estimates.

Gate-level runs at power-on
---------------------------

The first whole run of this RTL failed one check, gatesim, 0 of 14 items:

::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at clk edge 1 (reset):
        cost_ready is 1 while no complete weight set is loaded
    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at clk edge 2 (reset):
        aggregated beat with no strip expected

The gate-level runs start every flop at random values or at ones. With the
assertion pipeline, the handshake flops take their reset at the third edge
of the power-on reset, so up to then ``cost_ready`` and ``agg_valid`` hold
their start values. The interface specification allows that, but the
bench judged the ports from the first edge. The bench now leaves the first
three ``clk`` edges (and the first three ``axi_clk`` edges for the AXI
responses) out of its port rules. The run was stopped there and started
again on the fixed bench.

Whole runs
----------

Both runs ran side by side at commit ``07cfe6b``, revision A on 8 cores and
revision B on 6, after ``make final revb check-revb`` and the own checks.

::

    SIGNOFF PASS pisanite_cva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_row_cycles=61873 synth_cells=44635 ... power_mw=184.5 period_ns=0.909
             setup_slack_ns=0.021342 hold_slack_ns=0.013709 timed_endpoints=70115 exceptions=8
    SIGNOFF PASS pisanite_cva_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.019824 hold_slack_ns=0.01371 ... eco_changed_pct=0.42118

================================ ===================== =====================
figure                           revision A            revision B
================================ ===================== =====================
setup (SS)                       +21.3 ps              +19.8 ps
hold (FF)                        +13.7 ps              +13.7 ps
IR drop, VDD and VSS             1.59%, 1.39%          1.59%, 1.39%
power, workload at TT            184.5 mW              184.5 mW
coverage, lines and branches     99.0%, 98.5%          99.0%, 98.5%
mutants, all and control         26 of 30, 20 of 20    26 of 30, 20 of 20
cells added or moved by the ECO  n/a                   0.42% (66 added, 173 moved)
verdict                          SIGNOFF PASS          SIGNOFF PASS
================================ ===================== =====================

The own checks passed on both layouts: the floorplan and scan check and the
cell mix (SLVT 2.6% of 56,679 cells) on revision A, the scan shift through
all eight chains on both routed netlists, the four-state reset check, the
reset synchronizer's test, the clock report on both (skew 24 ps at SS and
30 ps at FF, port flops within 17 ps of the mean, SRAM lead 38 to 61 ps at
FF) and revision B's pin check. The four surviving mutants are those that
``doc/verification.rst`` lists.

Revision B's ``frozen`` check counted 66 cells added, 173 moved, 450
resized and none removed, and 1,215 nets routed again, against 56,745
placed cells. Both runs wrote their figures to ``runs/signoff.csv``. The
test command ran on fresh clones with an empty HOME and printed
``ci: 10 passed, 0 failed``, at ``80b2653`` in 6 minutes 23 seconds and at
``496d530`` in 6 minutes 20 seconds.
