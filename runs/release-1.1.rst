Release 1.1
===========

Release 1.1 adds a base of spare cells to both revisions for later fixes
in metal and vias alone (``doc/physical.rst``, Spare cells). The RTL, the
outline and its die-area goal, the pins, the macro places and every target
stay as in release 1.0 (commit ``370bf21``).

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
no release run: the release run of release 1.1 is still to be made, on a
clone that stands where the project does.
