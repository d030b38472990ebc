Event crossing, supply share and the rebuilt layouts
====================================================

Two faults of the event crossing between the core and the register file,
and a static drop above the tile's share of the specification's 3%, were
mended in one layout pass. Every configuration was laid out again: A by
the flow, B by its ECO on A, A1 and B1 by the metal-only change on A and
B, and the 1.2 GHz grade by the flow at 0.833 ns. Each was then signed off
in a record run of its own.

Event crossing
--------------

Cause, from the RTL: the request flop of each event on ``clk`` and the
event flops ahead of it took the core's logic reset, so an event from a
transfer at edges 1 to 3 after ``rst_n`` fell was cleared at edge 4. And
the request stayed 1 while events of one kind kept coming, with the
acknowledge at 1, so a new event merged into one already delivered, and
after a W1C clear no event set the bit again until the events paused.

Fix (commit ``fd73bcc``): the register file takes every pending event at
each ``axi_clk`` edge outside its reset, and the core drops exactly what
that edge took, from a phase flop of the register file and its copy on
``clk``. The event flops take no core reset. Two new bench runs,
``reset_events`` and ``event_bursts``, fail on the RTL before the fix (17
and 8 failed checks) and pass after it.

The first version of the fix left ``out_strip_end`` on the core reset.
``reset_events`` failed its DONE points at F+3 in both phases::

    BENCH FAIL at clk edge 1315793 (strip end at a core reset): last aggregated beat at F+3 (F between axi_clk edges): event lost, STATUS 00000000 after the core reset, irq never raised

The output stage registers ``agg_ready``, so it sees a beat taken at edge
3 only at edge 4. ``out_strip_end`` now takes no reset, and ``ev_done`` is
qualified by ``strip_running`` one edge earlier.

Static drop
-----------

The record runs of release 1.2 measured VDD 1.59% and VSS 1.39% (the
grade 1.75% and 1.52%), against the tile's 1%. The estimate in the
physical notes put the largest term on the M7 straps, fed by M8 every
21.6 um. M8 and M9 now run at 10.8 um (commit ``0b516a7``), and every
configuration holds ``ir_drop_pct`` to 1 with a goal. The limits file
already sets the bar at 3, and a ``[limits]`` entry of 1 beside it was
refused (``limits.ir_drop_pct is already set, to another value, by an
included file``), so the goal holds it. A power and IR run
(``--only power,ir,goals``) on the first build of the new grid gave VDD
0.70% (4.93 mV) and VSS 0.69%.

Placement stop
--------------

The first placement of the new netlist stopped in the spare plan::

    spares: logic cell at (165.2, 2.3) is beyond reach of the nearest free span
    Error: place.tcl, 19 spares: 1 logic cells beyond the reach of any cluster

Global placement had left ``rebuffer3347`` with its centre in the 72 nm
gap between ``enc_ram1`` and ``enc_ram2``, so the plan took it for a cell
on the rows. The plan now leaves out cells whose centre lies within a
macro's halo (commit ``595be7d``). The spare check still judges every cell
on the final rows.

Crossing check of the first record runs
---------------------------------------

The first record runs were stopped. Revision A's was killed by the
kernel when five runs side by side used up the memory (a swap file was
added for the later runs), and A1's failed its crossing check::

    FAIL  crossings    5 of 6 items passed
          fail reset/rst_n: axi_rst_n to u_regs.axi_phase: stage 1 of 2 (u_regs.axi_phase) must feed one
          flip-flop of its own clock and nothing else, ...

Synthesis had mapped the test-mode select of ``u_axi_reset`` onto an
OA222 with the consensus term ``axi_rst_n OR logic_stage``, which passes
the pin in the gates while ``test_mode`` is 0, although the function does
not depend on it. The select is now an OR of kept terms, and the pin
enters only a NOR2 with ``test_mode`` (commit ``2e946d4``). ``--only
crossings`` then passed on A (6 of 6) and on the grade (6 of 6), and the
other runs were stopped and started again on the rebuilt layouts.

Metal-only change
-----------------

Each new netlist named the read and write decodes differently, so the
patch in gates was made again for the final one (commit ``312e7e5``):
17 spares in clusters 25, 49 and 44, 41 changed nets, routed on M2 to M4
with no violation. Its structure and the choice of clusters are in the
physical notes (Metal-only change). Release 1.2's gate list stays in
``eco/irq_pending/gates_1_2.tcl``.

Port buffers
------------

Two more faults stopped the second set of record runs, both at the
ports of the new netlist:

- The views read-back of A, B, A1 and B1 failed on ``wload_last``::

      DIFF  rev a timing slow setup wload_last to clk at 40 ps: rise lib -132.90 sta -130.32, fall lib -148.87 sta -146.29

  Repair at placement had buffered the pin far into the channel, as it
  had ``wload_valid`` in the grade's run 2 (``g1200-2.rst``). The rule of
  a buffer beside every input whose buffers stand more than 10 um away
  moved from the grade's settings into ``flow/settings.tcl`` (commit
  ``9fa6dc5``), and the read-back of A then passed.
- The grade's record run failed its electrical check::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: agg_first

  Synthesis drove ``agg_first`` straight from an AO32 of the output
  stage, and revision A had 29 ``agg_data`` bits of that form and scan and
  AXI outputs on inverters and a flop. The clock tree stage now puts a
  buffer beside every output pin whose driver is not a buffer (commit
  ``a26acaa``): 49 outputs in A and 26 in the grade.

The record runs were stopped and started again on the rebuilt layouts.

Record runs
-----------

``make record-a``, ``record-b`` and ``record-1200`` at commit
``a26acaa``, in the working checkout, side by side at three parallel
checks each, with ``record-a1`` and ``record-b1`` beside them (each
``signoff run -j 3 --record`` on its configuration). A took 05:10 to 06:38
UTC (88 min), B 05:10 to 06:39, the grade 05:09 to 06:40. They wrote
their rows of ``runs/signoff.csv``:

::

    [A] SIGNOFF PASS pisanite_cva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [B] SIGNOFF PASS pisanite_cva_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [G] SIGNOFF PASS pisanite_cva_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record-a1`` and ``record-b1`` ran first beside the three above and then
once more, from 06:06 UTC, with the machine nearly to themselves. Both
times both failed on equivalence alone::

    [A1] SIGNOFF FAIL pisanite_cva_a1 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
    [A1]         error registers: 289 of 12106 registers' next states are undecided: u_mac.product[101], u_mac.product[102], ...
    [B1] SIGNOFF FAIL pisanite_cva_b1 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The check compares the layout netlist with ``files.synth``, the patched
RTL synthesized apart. The layout netlist keeps revision A's synthesized
multipliers, and synthesis of the patched RTL built them in another form
(release 1.2's patched synthesis happened to keep them alike), so the
proof of ``u_mac.product`` does not close. The rtl check passed on the
same netlists, against the patched RTL, with 340 of 41,107 compare points
resting on 20,000 random cycles. Every other check passed: frozen 15 of
15, no cell added, removed, moved or resized, 41 nets rerouted, setup
+26.4 and +27.4 ps, hold +13.5 ps, IR drop VDD 0.71% and VSS 0.63%.
Both rows stood in ``signoff/pending`` until the reference was spliced
(below).

Reference of A1 and B1 spliced, and their record runs
-----------------------------------------------------

Commit ``3c77bf2`` gives A1 and B1 a reference that keeps revision A's
multipliers: ``scripts/splice_cones.py`` (``make irq-synth``) takes
revision A's synthesized netlist and replaces the next-state cones of the
94 registers of ``u_regs`` (the register file, the only logic that the
patch changes) with those of the patched RTL's synthesis: 284 cells
copied, 227 cells of A's left without a load removed. The splice reads the
pin directions from the Liberty views and stops without writing a netlist
if the pattern matches no register, if the two netlists differ in their
registers, macros or a register's clock, or if a copied cone reaches a net
that the base lacks. Both configurations name the spliced netlist as
``files.synth``, and the two pending rows were removed.

Checks of the reference on this build:

- ``make equivalence-irq``, the equivalence step of the spliced reference
  against the patched RTL with revision A's synthesis stages as hints:
  "EQUIVALENT" (certificate accepted; compared with ``scan_en`` at 0).
- ``make check-splice-faults``: a pattern that matches nothing stopped
  with "pattern u_none.* matches no register", and the patched netlist
  with ``u_regs.s_axi_rdata[1]`` removed stopped with "registers or macros
  differ"; neither wrote a netlist.
- The equivalence step of A1's and B1's final netlists against the patched
  RTL, with ``scan_out`` left out: with revision A's synthesis stages as
  hints it gave no answer on either after about nine minutes, with 89
  registers of the RTL left without a partner (revision A's final
  netlist against the frozen RTL, the same way, was proved in about two
  minutes). With the
  patched synthesis's stages as hints both were proved "EQUIVALENT" in
  under a minute; ``make equivalence-a1`` and ``equivalence-b1`` now run
  it so. ``make check-equivalence-fault-a1``, A1's netlist against the
  frozen RTL, found a difference at ``s_axi_bresp[1]``, and failed, as it
  must, when given revision A's netlist in its place.

``make record-eco`` at commit ``3c77bf2``, in a checkout whose build
folder had been emptied, rebuilt synthesis, A, B, A1 and B1 (their final
databases and DEF equal to ``runs/digests_ab.sha256`` and
``runs/digests_a1b1.sha256``), then ran ``record-a1`` and ``record-b1``
side by side, each ``signoff run -j 7 --record``, from 14:08 UTC to 15:08 (A1) and
15:19 UTC (B1)
with nothing else on the machine::

    [A1] PASS  equiv        6 of 6 items passed, 129 s
    [A1] SIGNOFF PASS pisanite_cva_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [B1] PASS  equiv        6 of 6 items passed, 127 s
    [B1] SIGNOFF PASS pisanite_cva_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proved 12,106 of 12,106 registers' next states, 111 of 111
outputs and 4,678 of 4,678 macro inputs equal to the spliced reference,
with ``scan_en`` and ``test_mode`` at 0. ``rtl`` passed as before, with
340 of 41,107 compare points resting on random cycles. The other figures
equal those of the runs at ``a26acaa``: setup +26.4 and +27.4 ps, hold
+13.5 ps, IR drop VDD 0.71% and VSS 0.63%, frozen 15 of 15 with no cell
added, removed, moved or resized and 41 nets rerouted, mutants 26 of 30
and 20 of 20 with the same four survivors. The synthesized cell count of
``runs/signoff.csv`` is now that of the spliced reference, 46,061.

Figures of the record runs beside those of the earlier layouts (releases
1.1 and 1.2 for A and B, the grade's record run of release 1.3):

=========================== ===================== ===================== =====================
figure                      A                     B                     grade
=========================== ===================== ===================== =====================
setup at SS                 +25.9 ps (was +12.8)  +23.1 ps (was +13.8)  +23.8 ps (was +17.9)
hold at FF                  +13.5 ps (was +13.7)  +13.5 ps (was +13.7)  +12.0 ps (was +13.8)
IR drop, VDD                0.71% (was 1.59%)     0.71% (was 1.59%)     0.76% (was 1.75%)
IR drop, VSS                0.63% (was 1.39%)     0.63% (was 1.39%)     0.63% (was 1.52%)
power at TT, workload       185.08 mW (184.71)    185.09 mW             202.48 mW (202.69)
synthesized cells           46,004 (44,635)       46,004                45,571 (45,598)
placed cells                59,998 (57,119)       60,027                59,237 (58,999)
cell area                   8,993.2 um2 (8,800.6) 9,002.9 um2           8,982.5 um2 (8,972.2)
wire length                 1,062,141 um          1,070,550 um          1,073,434 um
port registers, skew        15.7 ps, 29.8 ps      15.6 ps, 29.8 ps      16.9 ps, 32.5 ps
SLVT share, final           2.9%                  2.9%                  3.9% (4.8%)
spare clusters              74 (68)               74                    72 (71)
ECO of revision B           n/a                   0.30% of cells        n/a
                                                  (29 added, 153 moved)
=========================== ===================== ===================== =====================

The own checks of all five configurations passed on these layouts
(``make check``, ``cell-mix-final``, ``scan-sim`` on each final netlist,
``xstate``, ``reset-sim``, ``clock-report``, the spare checks and their
bad inputs, ``check-base`` and its bad inputs, the views and their
read-back, and ``own-checks-g1200``). ``.ci/run`` on a fresh clone of
``06c2491`` with an empty HOME printed ``ci: 14 passed, 0 failed`` (3,936 s
at the lowest priority, beside the record runs).

Release call of A1 and B1
-------------------------

``make signoff-eco`` on a fresh clone of commit ``9d85511``, standing
beside the project as a checkout does, with an empty build folder and
nothing else running on the machine (15 cores, 47 GB). It started at
16:04:17 UTC. Synthesis and the layouts of A and B were rebuilt, and
``make check-base`` found their final databases and DEF, and A1's and
B1's, equal to ``runs/digests_ab.sha256`` and ``runs/digests_a1b1.sha256``
(8 files OK). The patched sources, their synthesis and the spliced
reference followed, then ``equivalence-irq``, ``equivalence-a1`` and
``equivalence-b1`` ("EQUIVALENT", all three), ``check-splice-faults`` and
``check-equivalence-fault-a1``, whose bad inputs failed as they must. A1
and B1 then ran side by side, each with its own checks and
``signoff run -j 7 --release`` (from 16:17 UTC; B1 ended at 17:19, A1 at
17:22)::

    [A1] SCAN PASS: 8 chains, 1972 edges
    [A1] XSTATE PASS
    [A1] CLOCK REPORT PASS
    [A1] SPARES PASS
    [A1] VIEWS PASS
    [A1] PASS  record       17 of 17 items passed, 0 s
    [A1] SIGNOFF PASS pisanite_cva_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [A1] revision A1 own checks and sign-off: exit 0
    [B1] SCAN PASS: 8 chains, 1972 edges
    [B1] CLOCK REPORT PASS
    [B1] SPARES PASS
    [B1] VIEWS PASS
    [B1] PASS  record       17 of 17 items passed, 0 s
    [B1] SIGNOFF PASS pisanite_cva_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B1] revision B1 own checks and sign-off: exit 0
    release end 2026-12-22T17:22:07Z exit 0 wall 4670 s

The spare checks' and the digest check's bad inputs failed as they must.
The figures equal the record runs': setup +26.4 and +27.4 ps, hold +13.5
ps, IR drop VDD 0.71% and VSS 0.63%, 41 nets rerouted, and each ``record``
check compared its 17 figures with ``runs/signoff.csv`` and passed.

Not run: the release call of A, B and the 1.2 GHz grade (``make signoff``
as a whole, about 7.5 hours). The figures of their record runs are those
that it will be held to; the grade's release stays deferred.
