Release 1.2
===========

Release 1.2 adds the register IRQ_PENDING in two new revisions, A1 and
B1, made in metal and vias alone on the release 1.1 final databases of A
and B (commit ``a5a2a4b``). A and B stay as they are. The release run is
one call of ``make signoff-eco`` on a fresh clone of commit ``6c45f56``
(The release run, below): SIGNOFF PASS for A1 and B1 at the release bars,
with A's and B's final databases and DEF equal to release 1.1's digests.
The record runs of the new configurations came before it. ``runs/eco-1.rst`` records the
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

The release run
---------------

The release run rebuilt revisions A and B and made A1 and B1 from a fresh
clone of commit ``6c45f56`` with an empty build folder, in one call:

::

    make signoff-eco

The clone stood beside the project as a checkout does, so the lock check
compared the locked limits (``lock`` passed, 1 of 1 item in each run).
The call started at 12:07:31 UTC on a machine of 15 cores and 47 GB with
nothing else running. Synthesis and the layout of A and B's ECO were done
by 12:15, and ``make check-base`` then compared their final databases and
DEF with release 1.1's digests (``runs/release-1.1.sha256``):

::

    build/flow/6_final.odb: OK
    build/flow/6_final.def: OK
    build/revb/6_final.odb: OK
    build/revb/6_final.def: OK

A and B are therefore release 1.1's layouts, byte for byte, and the
release call is ``make signoff-eco`` rather than ``make signoff``. The
patched sources were made, synthesized, and the change was applied to A
(done 12:19) and to B (done 12:21). Then make ran A1 and B1 side by side:
each revision's own checks, its views and their read-back, and
``signoff run -j 7 --release`` on ``signoff/pisanite_cva_a1.toml``
(12:27:30 to 14:29:21 UTC, 7,311 s) and on ``signoff/pisanite_cva_b1.toml``
(12:27:19 to 14:33:54 UTC, 7,595 s). The call ended at 14:34:03 UTC with
exit 0, after 2 h 26 min (8,792 s).

Verdicts
~~~~~~~~

::

    [A1] SIGNOFF PASS pisanite_cva_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [A1] revision A1 own checks and sign-off: exit 0
    [B1] SIGNOFF PASS pisanite_cva_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B1] revision B1 own checks and sign-off: exit 0
    release end 2026-12-21T14:34:03Z exit 0 wall 8792 s

Both runs were release runs (``--release``): setup and hold at or above
0 ps, IR drop within 3% per rail, SLVT within 35%. Each run's ``record``
check compared its figures with the record runs' rows in
``runs/signoff.csv`` and passed (17 of 17 items each); every recorded
figure came out equal to the record. The goals and the frozen check, from
the two reports:

::

    [A1] goals   eco_cells_changed : 0 (at most 0)         nets_rerouted : 42 (at most 42)
    [B1] goals   eco_cells_changed : 0 (at most 0)         nets_rerouted : 42 (at most 42)
    [A1] frozen  13 of 13: base_layers, ports, pins, outline, clock_tree, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
    [B1] frozen  13 of 13: base_layers, ports, pins, outline, clock_tree, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
    [A1] equiv   12106 of 12106 registers' next states, 111 of 111 outputs proved equal to the synthesised netlist
    [B1] equiv   12106 of 12106 registers' next states, 111 of 111 outputs proved equal to the synthesised netlist

The cells added, removed, moved and resized were 0 each in both. SRAM
timing, power and IR drop rest on the typical-only macro views and are
estimates.

Figures
~~~~~~~

From the two runs' reports, beside release 1.1's release run of A and B
(``runs/release-1.1.rst``), with the goals and limits they were judged
by:

=================================== ===================== ===================== ===================== ===================== ====================
figure                              A, release 1.1        A1, release 1.2       B, release 1.1        B1, release 1.2       goal or limit
=================================== ===================== ===================== ===================== ===================== ====================
setup slack, SS                     +12.8 ps              +15.5 ps              +13.8 ps              +16.7 ps              0 or more
hold slack, FF                      +13.7 ps              +13.8 ps              +13.7 ps              +13.7 ps              0 or more
die area                            110,298 um2           110,298 um2           110,298 um2           110,298 um2           at most 110,300 um2
synthesized cells                   44,635                44,949                44,635                44,949                about 50,000
placed cells                        57,119                57,119                57,156                57,156
cell area                           8,801 um2             8,801 um2             8,814 um2             8,814 um2
cells added, removed, moved,        n/a                   0, 0, 0, 0            37, 0, 169, 360       0, 0, 0, 0            0 each (A1, B1)
resized
nets rerouted                       n/a                   42                    813                   42                    at most 42 (A1, B1)
spares used                         none                  18 of 680             none                  18 of 680
port registers from the mean        20.1 ps               20.1 ps               20.1 ps               20.1 ps               at most 30 ps
register skew, clock slew           39.9 ps, 26.5 ps      39.9 ps, 26.6 ps      39.9 ps, 26.5 ps      39.9 ps, 26.6 ps      slew at most 60 ps
IR drop, VDD and VSS                1.59%, 1.39%          1.59%, 1.39%          1.59%, 1.39%          1.59%, 1.39%          at most 3%
power, workload at TT               184.71 mW             184.71 mW             184.72 mW             184.72 mW
of it clock, leakage                5.344, 2.347 mW       5.345, 2.347 mW       5.345, 2.348 mW       5.345, 2.348 mW
signal wire, vias                   1.0546 m, 630,844     1.0557 m, 631,269     1.0649 m, 631,605     1.0660 m, 632,036
router violations, DRC, LVS         0, pass, pass         0, pass, pass         0, pass, pass         0, pass, pass
row cycles                          61,873                61,873                61,873                61,873                at most 92,000
coverage, lines and branches        99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          99.0%, 98.5%          90% each
mutants, all and control            26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    26 of 30, 20 of 20    85%, 70%
SLVT share, final                   2.7%                  2.7%                  2.8%                  2.8%                  at most 35%
=================================== ===================== ===================== ===================== ===================== ====================

The synthesized count of A1 and B1 is that of the patched RTL; the
placed cells are the base's, since the change only connects spares. The
worst setup path is ``cost_data[19]`` into its port register in all four
(A1 and B1 read 2.7 and 2.9 ps better than release 1.1 on this path,
which the change does not touch; the cause is not found). The worst hold
path at FF runs between two scan-linked registers of the activation pair
select in all four. B1's worst output is ``agg_data[53]`` at +50.7 ps
against its 455 ps budget.

The change itself
~~~~~~~~~~~~~~~~~

The same 18 spares in both revisions (``build/a1/used_spares.txt``,
``build/b1/used_spares.txt``): clusters 19 (AOI22, INV, NAND2, NOR2,
OAI22, XNOR2, XOR2), 27 (AOI22, INV, NAND2, NOR2) and 45 (AOI22, INV,
NAND2, NOR2, OAI22, XNOR2, XOR2). The 42 changed nets used these layers
in each base (``build/a1/base_layers.txt``, the same for B1):

::

    M1 24 nets   M2 24 nets   M3 21 nets   M4 5 nets   M5 1 nets
    V1 24 nets   V2 21 nets   V3 5 nets    V4 1 nets
    route M2-M5
    held V5,M6,V6,M7,V7,M8,V8,M9

Only these nets were routed again, on M2 to M5 with every other net held
as special wiring: 1,155 um and 656 vias in A1, 1,153 um and 662 vias in
B1, 0 violations left in each. The layers that changed are therefore M1
to M5 and V1 to V4 (M1 and V1 through the pins of the cells that the
change connects); V5 to M9 were held and the frozen check found 0 changes
on them.

Own checks
~~~~~~~~~~

From the same call, on the same build as the sign-off runs:

::

    build/flow/6_final.odb: OK                (and the three other digests of A and B)
    [A1] SLVT share 2.7%, limit 35%
    [A1] SCAN PASS: 8 chains, 1972 edges
    [A1] XSTATE PASS
    [A1] CLOCK REPORT PASS
    [A1] SPARES PASS                         (against A1's own list: the used spares are exactly the 18 the change lists)
    [A1] SPARES PASS                         (against revision A's list)
    [A1] spare check failed on touched.odb with gates.tcl, as it should:
    [A1] spare check failed on 6_final.odb with short.tcl, as it should:
    [A1] spare check failed on 6_final.odb with long.tcl, as it should:
    [A1] the digest check failed on A1's layout in place of A's, as it should:
    [A1] VIEWS PASS                          (686 items read back)
    [B1] SLVT share 2.8%, limit 35%
    [B1] SCAN PASS: 8 chains, 1972 edges
    [B1] CLOCK REPORT PASS
    [B1] SPARES PASS                         (against B1's own list)
    [B1] SPARES PASS                         (against revision B's list)
    [B1] VIEWS PASS                          (686 items read back)

The spare check on A1 counts every logic cell within 35.7 um of a
complete cluster (rule 40 um) and the dense units within 18.0 um (rule
20 um), with the 18 used spares counted as used.

Base for the next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A1's and B1's final databases of this run are the bases of the next
metal-only change of each (``doc/integration.rst``, Base for the next
metal-only change). Commit ``6c45f56``, rebuilt by ``make signoff-eco``
(or ``make a1`` and ``make b1``):

=========================== ==================================================================
file                        SHA-256 in the release run
=========================== ==================================================================
``build/a1/6_final.odb``    ``03e393e71b0033a66de6d689362401468c60d5684514da45cec0ae7d4f976ce4``
``build/a1/6_final.def``    ``117607aa9ceb080f6d8f9c8919118a9dd9813b5de98843303889edcac974b650``
``build/a1/6_final.gds``    ``5ec2f14c46a6ef87b8b44b1a5789594eb5df3f677cc1b0b49cb7955a166c3c67``
``build/b1/6_final.odb``    ``b6ad5d0c83a567ed4dd5aff3472f94980de6a3afd464704ff8e6cb1b6ae86c85``
``build/b1/6_final.def``    ``a9d1d9ef475fe19bbfad08728e811fa6b0c8a27f3ca30d596cd2bd21a12d8f47``
``build/b1/6_final.gds``    ``7e478a187ac606a7a8a1aeb8233d97f9d5b8c5284a5a6d6d87ce626431a4b58c``
=========================== ==================================================================

A GDS written again carries new dates and so a different digest, with
the same layout records. A second build of A1 and B1 after the call
(``make a1 b1`` in the working checkout at the same scripts, from an empty
build folder) gave the same four ``.odb`` and ``.def`` digests.
