Second whole sign-off of revision A
===================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` at commit ``fc02b5a`` (RTL
at ``f9dc859``) found every stage up to date from the earlier build, ran
the project's own checks and then the whole sign-off run in both modes. It
took 117 minutes on 8 cores, most of it in routing, IR and DRC. SRAM
timing, power and IR drop rest on the typical-only macro views and are
estimates.

::

    SIGNOFF PASS pisanite_cva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_row_cycles=61873 synth_cells=44928 ... power_mw=184.58 period_ns=0.909
             setup_slack_ns=0.023004 hold_slack_ns=0.013204 timed_endpoints=70109 exceptions=8

The own checks passed before it: the floorplan and scan check, the cell
mix (SLVT 1.8%), the scan shift simulation through all eight chains on the
routed netlist, the four-state reset check and the clock report (skew
28 ps, port registers within 16 ps, SRAM lead 38 to 57 ps at FF).

============================== ================================================
check                          result
============================== ================================================
slack                          setup +23.0 ps (SS), hold +13.2 ps (FF), 45 of 45
ir                             VDD 1.59% (11.1 mV), VSS 1.39% (9.8 mV), limit 3%
drc                            3 of 3, on 230 of 1,148 windows
lvs                            7 of 7 (metal and vias traced to the pins)
routing                        6 of 6
power                          184.6 mW for the workload strip at TT
mutants                        26 of 30 and 20 of 20, four survivors listed
coverage                       3 of 3
============================== ================================================

The record check was not applicable, since this run wrote the first
``runs/signoff.csv``. Levels and faults are not applicable to a flat block
with no hardened partition and no listed fault. The four surviving
mutants are the ones that ``doc/verification.rst`` lists with reasons.
