Release 1.2
===========

Release 1.2 adds the register IRQ_PENDING in two new revisions, A1 and
B1, made in metal and vias alone on the release 1.1 final databases of A
and B (commit ``a5a2a4b``). A and B stay as they are. The release run is
one call of ``make signoff-eco`` (The release run, below); the record runs
of the new configurations came before it. ``runs/eco-1.rst`` records the
builds and checks that led there.

The record runs
---------------

``runs/signoff.csv`` had no rows for ``pisanite_cva_a1`` and
``pisanite_cva_b1``. ``make record-eco`` ran at commit ``81dbfe2`` on the
build that ``make a1 b1`` had made of that commit: two whole runs side by
side, each ``signoff run -j 7 --record``, from 08:46 to 11:00 UTC (B1's
last check ended at 7,612 s, A1's at 8,026 s) on a machine of 15 cores and
47 GB with nothing else heavy running until the mutant checks had ended.
Both gave SIGNOFF PASS and wrote 15 figures each:

::

    [A1] N/A   record       15 figures were written to runs/signoff.csv, not compared
    [A1] SIGNOFF PASS pisanite_cva_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [B1] SIGNOFF PASS pisanite_cva_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant checks finished in both (26 of 30 and 20 of 20, the same four
survivors as release 1.1). Figures beside release 1.1's release run of A
and B:

=================================== ===================== ===================== ===================== ===================== ====================
figure                              A, release 1.1        A1, record            B, release 1.1        B1, record            goal or limit
=================================== ===================== ===================== ===================== ===================== ====================
setup slack, SS                     +12.8 ps              +15.5 ps              +13.8 ps              +16.7 ps              0 or more
hold slack, FF                      +13.7 ps              +13.8 ps              +13.7 ps              +13.7 ps              0 or more
die area                            110,298 um2           110,298 um2           110,298 um2           110,298 um2           at most 110,300 um2
placed cells, cell area             57,119, 8,801 um2     57,119, 8,801 um2     57,156, 8,814 um2     57,156, 8,814 um2
cells added, removed, moved,        n/a                   0, 0, 0, 0            37, 0, 169, 360       0, 0, 0, 0            0 each (A1, B1)
resized
nets rerouted                       n/a                   42                    813                   42                    at most 42 (A1, B1)
port registers from the mean        20.1 ps               20.1 ps               20.1 ps               20.1 ps               at most 30 ps
register skew, clock slew           39.9 ps, 26.5 ps      39.9 ps, 26.6 ps      39.9 ps, 26.5 ps      39.9 ps, 26.6 ps      slew at most 60 ps
IR drop, worst rail                 1.59%                 1.59%                 1.59%                 1.59%                 at most 3%
power, workload at TT               184.71 mW             184.71 mW             184.72 mW             184.72 mW
signal wire, vias                   1.0546 m, 630,844     1.0557 m, 631,269     1.0649 m, 631,605     1.0660 m, 632,036
router violations, DRC, LVS         0, pass, pass         0, pass, pass         0, pass, pass         0, pass, pass
row cycles                          61,873                61,873                61,873                61,873                at most 92,000
coverage, lines and branches        99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          90% each
mutants, all and control            26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    85%, 70%
=================================== ===================== ===================== ===================== ===================== ====================

The worst setup path is ``cost_data[19]`` into its port register in all
four; the change does not touch it, and its slack read 2.7 ps (A1) and
2.9 ps (B1) better than in release 1.1's run. The register skew and the
port spread moved by under 0.1 ps. The change adds about 1,070 um of
signal wire (0.1%), 425 vias, and 0.001 mW. The frozen check held the base
layers, ports, pins, outline, clock tree and the layers V5 to M9 of each
revision against its own release 1.1 DEF (13 of 13 items each).
