Release 1.1
===========

Release 1.1 adds a base of spare cells to both revisions for later fixes
in metal and vias alone (``doc/physical.rst``, Spare cells). The RTL, the
outline and its die-area goal, the pins, the macro places and every target
stay as in release 1.0 (commit ``370bf21``). The release run of release
1.1 is the call of ``make signoff`` at commit ``a5a2a4b`` (The release
run, below); the record runs and a first call that was stopped came
before it.

The record runs
---------------

The figures move with the spares, so the figure record was renewed first.
``make record`` ran alone at commit ``0768754`` on the build that
``make final`` and ``make revb`` had made of that commit's flow: two whole
runs side by side, each ``signoff run -j 7 --record``, from 22:53 to
01:35 UTC (9,673 s for revision A, 9,147 s for revision B) on a machine of
15 cores and 47 GB. Both gave SIGNOFF PASS and wrote their figures to
``runs/signoff.csv``:

::

    [A] N/A   record       14 figures were written to runs/signoff.csv, not compared
    [A] SIGNOFF PASS pisanite_cva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [B] N/A   record       15 figures were written to runs/signoff.csv, not compared
    [B] SIGNOFF PASS pisanite_cva_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check finished in both (26 of 30 and 20 of 20, the same four
survivors as before). Figures of the record runs beside release 1.0's:

=================================== ===================== ===================== ===================== ===================== ====================
figure                              A, release 1.0        A, record 1.1         B, release 1.0        B, record 1.1         goal or limit
=================================== ===================== ===================== ===================== ===================== ====================
setup slack, SS                     +21.3 ps              +12.8 ps              +19.8 ps              +13.8 ps              0 or more
hold slack, FF                      +13.7 ps              +13.7 ps              +13.7 ps              +13.7 ps              0 or more
die area                            110,298 um2           110,298 um2           110,298 um2           110,298 um2           at most 110,300 um2
placed cells                        56,679                57,119                56,745                57,156
cell area                           8,737 um2             8,801 um2             8,753 um2             8,814 um2
port registers from the mean        20.6 ps               20.1 ps               20.7 ps               20.1 ps               at most 30 ps
register skew                       34.0 ps               39.9 ps               34.0 ps               39.9 ps
clock slew                          27.2 ps               26.5 ps               27.2 ps               26.5 ps               at most 60 ps
IR drop, VDD and VSS                1.59%, 1.39%          1.59%, 1.39%          1.59%, 1.39%          1.59%, 1.39%          at most 3%
power, workload at TT               184.50 mW             184.71 mW             184.53 mW             184.72 mW
of it clock                         5.249 mW              5.344 mW              5.250 mW              5.345 mW
of it leakage                       2.347 mW              2.347 mW              2.349 mW              2.348 mW
signal wire, vias                   1.064 m, 636,678      1.055 m, 630,844      1.075 m, 638,305      1.065 m, 631,605
router violations, DRC, LVS         0, pass, pass         0, pass, pass         0, pass, pass         0, pass, pass
row cycles                          61,873                61,873                61,873                61,873                at most 92,000
coverage, lines and branches        99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          90% each
mutants, all and control            26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    85%, 70%
cells added or moved by the ECO     n/a                   n/a                   0.42% (66, 173)       0.36% (37, 169)       at most 3%
frozen logic, clock tree, outline   n/a                   n/a                   0 changes each        0 changes each
=================================== ===================== ===================== ===================== ===================== ====================

The worst setup path of both is ``cost_data[19]`` into its port register
``u_writer.cost_data_q[19]``, whose clock arrives 19.5 ps before the mean
at SS; the port budgets count from the mean. The spares cost 0.21 mW of
the workload's power (0.12%): 0.095 mW more clock power for 68 more
sinks, and no more leakage, since the 816 cells' leakage is offset by the
145 fewer buffers of the register tree (639 against 784).

A first release call
--------------------

A first call of ``make signoff`` on a fresh clone of commit ``fccd782``
with an empty build folder started at 01:56 UTC. Synthesis to GDS took 15
minutes, and the final DEF of revision A came out byte for byte equal to
that of the record runs' build, as did its spare list. Every own check
passed:

::

    [A] check_floorplan: all passed
    [A] SLVT share 2.5%, limit 35%          (placed design)
    [A] SLVT share 2.7%, limit 35%          (final design)
    [A] SCAN PASS: 8 chains, 1972 edges
    [A] XSTATE PASS
    [A] RESET SYNC PASS: 44 trials, 160 checks
    [A] CLOCK REPORT PASS
    [A] SPARES PASS
    [A] spare check failed on the removed spare, as it should:
    [A] spare check failed on the moved spare, as it should:
    [A] spare check failed on the joined spare, as it should:
    [A] VIEWS PASS
    [B] REVB CHECK PASS
    [B] SCAN PASS: 8 chains, 1972 edges
    [B] CLOCK REPORT PASS
    [B] SPARES PASS                         (against revision B's own list)
    [B] SPARES PASS                         (against revision A's list)
    [B] VIEWS PASS

The two sign-off runs started at 02:25 and 02:27 UTC. By 03:46 UTC, 15
checks of each had passed at the release bars and none had failed:
size, structure, design, bench, coverage, equiv, rtl, gatesim, crossings,
mutants (26 of 30 and 20 of 20 in both), placement, grid, lvs and drc,
with macros for revision A and frozen for revision B. Routing, power,
ir, the timing checks and the goals were still running. The call was stopped before its sign-off
runs finished, because the time left for the work did not cover the
remaining two hours, and its lock check read as not applicable, since
the clone stood in a folder without the locked limits beside it. It is
no release run; the release run below was made on a clone that stands
where the project does.

The release run
---------------

The release run rebuilt both revisions from a fresh clone of commit
``a5a2a4b`` with an empty build folder, in one call:

::

    make signoff

The clone stood beside the project as a checkout does, so the lock check
compared the locked limits (``lock`` passed: 2 of 2 items in revision
A's run, 1 of 1 in revision B's).
Synthesis to revision A's GDS took 6 minutes on 8 threads (04:02 to
04:09 UTC), and revision B's ECO and GDS were done at 04:11. Then make ran
the two revisions side by side: revision A's own checks, its views and
their read-back, and ``signoff run -j 7 --release`` on
``signoff/pisanite_cva.toml``, beside revision B's pin check, own checks,
views and read-back, and ``signoff run -j 7 --release`` on
``signoff/pisanite_cva_revb.toml``. The call took 2 h 25 min (8,696 s,
from 04:02 to 06:27 UTC) on a machine of 15 cores and 47 GB, with nothing
else running.

The final ``.odb`` and ``.def`` of both revisions came out byte for byte
equal to those of the record runs' build (commit ``0768754``'s flow), and
so did the spare lists. The GDS files differ only in the dates of their
library and structure records: with those dates left out, the records of
each revision were equal. SRAM timing, power and IR drop rest on the
typical-only macro views and are estimates.

Verdicts
~~~~~~~~

::

    [A] SIGNOFF PASS pisanite_cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [A] revision A own checks and sign-off: exit 0
    [B] SIGNOFF PASS pisanite_cva_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B] revision B own checks and sign-off: exit 0
    release end Mon Dec 21 06:27:30 UTC 2026 rc=0 wall=8696 s

Both runs were release runs (``--release``): setup and hold at or above
0 ps, IR drop within 3% per rail, revision B's ECO within 3% of the cells
with its frozen items unchanged. Each run's ``record`` check compared its
figures with ``runs/signoff.csv`` and passed (16 of 16 and 17 of 17
items); every recorded figure came out equal to the record runs'.

Figures
~~~~~~~

From the two runs' reports, beside release 1.0's release run
(``runs/release-1.rst``), with the goals and limits they were judged by:

=================================== ===================== ===================== ===================== ===================== ====================
figure                              A, release 1.0        A, release 1.1        B, release 1.0        B, release 1.1        goal or limit
=================================== ===================== ===================== ===================== ===================== ====================
setup slack, SS                     +21.3 ps              +12.8 ps              +19.8 ps              +13.8 ps              0 or more
hold slack, FF                      +13.7 ps              +13.7 ps              +13.7 ps              +13.7 ps              0 or more
die area                            110,298 um2           110,298 um2           110,298 um2           110,298 um2           at most 110,300 um2
die                                 405.27 x 272.16 um    405.27 x 272.16 um    405.27 x 272.16 um    405.27 x 272.16 um
synthesized cells                   44,635                44,635                44,635                44,635                about 50,000
placed cells                        56,679                57,119                56,745                57,156
of them spares and their ties       none                  680 and 136           none                  680 and 136           1 to 2% of placed
cell area                           8,737 um2             8,801 um2             8,753 um2             8,814 um2
port registers from the mean        20.6 ps               20.1 ps               20.7 ps               20.1 ps               at most 30 ps
register skew                       34.0 ps               39.9 ps               34.0 ps               39.9 ps
clock slew                          27.2 ps               26.5 ps               27.2 ps               26.5 ps               at most 60 ps
IR drop, VDD and VSS                1.59%, 1.39%          1.59%, 1.39%          1.59%, 1.39%          1.59%, 1.39%          at most 3%
power, workload at TT               184.50 mW             184.71 mW             184.53 mW             184.72 mW
of it clock                         5.249 mW              5.344 mW              5.250 mW              5.345 mW
of it leakage                       2.347 mW              2.347 mW              2.349 mW              2.348 mW
signal wire, vias                   1.064 m, 636,678      1.055 m, 630,844      1.075 m, 638,305      1.065 m, 631,605
router violations, DRC, LVS         0, pass, pass         0, pass, pass         0, pass, pass         0, pass, pass
row cycles                          61,873                61,873                61,873                61,873                at most 92,000
coverage, lines and branches        99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          90% each
mutants, all and control            26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    85%, 70%
cells added or moved by the ECO     n/a                   n/a                   0.42% (66, 173)       0.36% (37, 169)       at most 3%
frozen logic, clock tree, outline   n/a                   n/a                   0 changes each        0 changes each
=================================== ===================== ===================== ===================== ===================== ====================

The worst setup path of both revisions is ``cost_data[19]`` into its port
register ``u_writer.cost_data_q[19]`` (+12.8 ps in A, +13.8 ps in B). The
worst hold path at FF runs between two scan-linked registers of the
activation pair select (+13.7 ps). Revision B's worst output is
``agg_data[53]`` at +53.6 ps against its 455 ps budget. Against release
1.0, the spares cost 0.21 mW of the workload's power (0.12%): 0.095 mW
more clock power for 68 more sinks, and no more leakage (2.347 mW in both).

Own checks
~~~~~~~~~~

::

    [A] check_floorplan: all passed
    [A] PASS  starting utilization 51.9% (44635 netlist cells, 6844 um2), target 52%
    [A] SLVT share 2.5%, limit 35%          (placed design)
    [A] SLVT share 2.7%, limit 35%          (final design)
    [A] SCAN PASS: 8 chains, 1972 edges
    [A] XSTATE PASS
    [A] RESET SYNC PASS: 44 trials, 160 checks
    [A] CLOCK REPORT PASS
    [A] INFO  68 clusters: 680 spare cells and 136 tie cells, 93.2 um2; 1.19% of the 57119 placed cells without taps and fill (1.43% counting the ties), 1.00% with the 10882 taps
    [A] SPARES PASS
    [A] spare check failed on the removed spare, as it should:
    [A] spare check failed on the moved spare, as it should:
    [A] spare check failed on the joined spare, as it should:
    [A] VIEWS PASS
    [B] REVB CHECK PASS
    [B] SCAN PASS: 8 chains, 1972 edges
    [B] CLOCK REPORT PASS
    [B] SPARES PASS                         (against revision B's own list)
    [B] SPARES PASS                         (against revision A's list)
    [B] VIEWS PASS

Base for the next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision's final database of this run is the base of its own next
change (``doc/integration.rst``, Base for the next metal-only change).
Commit ``a5a2a4b``, rebuilt by ``make signoff`` (or ``make final`` and
``make revb``):

=========================== ==================================================================
file                        SHA-256 in the release run
=========================== ==================================================================
``build/flow/6_final.odb``  ``0ee40b2a34a98d0a27ccc593afe01b4275eeeeb1dee739f6a4d018aeea11ff84``
``build/flow/6_final.def``  ``cf26920240fb11629b9bbb69dd6fd8fafe0946cddb925d02bcb7491c0173c309``
``build/flow/6_final.gds``  ``730d1bc25c39b9a723b29fbe6be9a725234c16f127ba6e85c451c9f17e812052``
``build/revb/6_final.odb``  ``e6d72171179c99badaad4ed86e719414c9e790c443c639953a12932c64b589a2``
``build/revb/6_final.def``  ``28426e0dfd3ea381d0766d11c3c0695ca397f9800c1f2be4ee74f1f355e0bf0c``
``build/revb/6_final.gds``  ``2130e9fe61ba0e8444fb2b659dc2724e3164f236a6ad20c8f04c4f1f4a08a241``
=========================== ==================================================================

A rebuild gives the same ``.odb`` and ``.def``; a GDS written again
carries new dates and so a different digest, with the same layout
records.
