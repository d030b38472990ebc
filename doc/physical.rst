pisanite-cva physical design
============================

The tile is one flat block in ASAP7 with eighteen SRAM macros in two bands
and the logic in a band between them. Data enters on the west edge, flows
east through the logic band and leaves on the east edge. Weights come down
from the north band into the MAC array below it. These notes derive the
outline, the macro and pin placement, the power grid, the clock plan and the
scan chains. The layout scripts are in ``flow/`` and their settings in
``flow/settings.tcl``, grouped by stage. tools/README.rst says which tool runs
each stage.

Outline
-------

The outline was sized once, at the RTL freeze, so that standard cells and
macros fill 52% of the core at about 3:2. It is frozen since then: the
floorplan settings hold the core as numbers, and a later netlist changes the
utilization, not the outline. The macros are fixed:

================== ===== ============== ===============
macro              count size (um)      area (um2)
================== ===== ============== ===============
fakeram7_256x256   17    33.25 x 84     47,481.0
fakeram_256x128    1     16.72 x 84     1,404.5
================== ===== ============== ===============

The frozen netlist holds 44,635 cells of 6,843.7 um2 (cell outlines), so
the core needs (6,843.7 + 48,885.5) / 0.52 = 107,172 um2. At 3:2 that is
400.9 x 267.3 um. We round the width up to whole sites (0.054 um) and the
height to steps of eight rows (2.16 um), because 2.16 um is also 45 M4
tracks. Both bands then keep their pins on the M4 track grid. The die adds
a margin of 2.16 um on every side:

============================ =====================================
item                         size
============================ =====================================
core                         400.950 x 267.840 um (7,425 sites, 992 rows)
die                          405.270 x 272.160 um
die area                     110,298 um2, against the 110,300 um2 goal
north and south bands        84 um each
logic band                   99.84 um
utilization at the floorplan 51.9%
============================ =====================================

The floorplan check (``make check``) fails when the starting utilization
of the netlist it reads leaves 52% by more than a point. The floorplan stops
when the frozen core is narrower than the north band needs.

Macros
------

The macros stand in pairs. The left macro of a pair is mirrored (MY), so
that the two pin edges (all pins are on the west edge, on M4) face a shared
vertical channel. Neighbouring pairs stand 72 nm apart on their pinless
edges. The macros obstruct M1 to M4 over their whole outline, and 72 nm is
the spacing that wide metal on those layers needs. Both bands start at the
core's west edge and are flush with the north or south core edge.

============ ======================================================================
band         pairs, west to east
============ ======================================================================
north        half_ram0 half_ram1, wgt_ram0 wgt_ram1, wgt_ram2 wgt_ram3,
             wgt_ram4 qtr_ram, half_ram2 half_ram3
south        in_ram0 in_ram1, enc_ram0 enc_ram1, enc_ram2 enc_ram3, enc_ram4 enc_ram5
============ ======================================================================

The script finds each macro by its instance name (``u_act`` or ``u_wgt``,
then the bank, then ``u_macro``) and places it by this rule. It stops if a
macro is missing or an extra one appears.

Each channel is 15 um wide (14.97 um after snapping to sites). A macro has
523 signal pins on its 84 um pin edge, so a channel takes 1,046 pins from
its two macros. The channel has 312 M5 tracks for the vertical escape, and
13 um of rows remain between the 1 um row halos for the bank registers and
hold buffers. The north band is 9 x 33.25 + 16.72 + 5 x 15 + 4 x 0.072 =
391.3 um long and fits the core with room to spare at its east end.

The south band is 8 x 33.25 + 4 x 15 + 3 x 0.072 = 326.2 um long and ends
at x = 328.3 um. The south edge from x = 330 um to the core's east edge
(73.1 um) stays free of macros for revision B's ``agg_*`` pins and port
buffers. The eastern third of the die starts at x = 270.2 um, so the span
lies inside it. The 68 pins need 6.5 um of edge at two M5 tracks.

The placer packed the channels with bank select logic, and the global
router then overflowed at the pin edges. Every channel therefore carries a
soft placement blockage over its full height. Global placement keeps out of
it, while repair buffers and legalization may still use the rows.

Pins
----

======================================= ========== =====================================
interface                               edge       place
======================================= ========== =====================================
``cost_*``                              west       centred on the edge, M4
``scan_en``, ``test_mode``,             west       directly below the cost pins, M4
``scan_in``, ``scan_out``
``agg_*``                               east       centred on the edge, M4
``wload_*``                             north      channel of wgt_ram0 and wgt_ram1, M5
``clk``, ``axi_clk``, ``rst_n``,        north      middle channel (wgt_ram2 and
``axi_rst_n``                                      wgt_ram3), M5
``s_axi_*``, ``irq``                    north      channel of wgt_ram4 and qtr_ram, M5
======================================= ========== =====================================

North pins stand at the top of their channel, so that their nets run down
the channel into the logic band and not over the macros. Pins are spaced
at two tracks. The west and east groups lie within the logic band.

Power grid
----------

======= =========== =========== ==================================================
layer   width (um)  pitch (um)  use
======= =========== =========== ==================================================
M1, M2  0.018       0.54        rails along the rows
M5      0.12        5.4         straps over the logic, and over each macro to its
                                M4 supply pins
M6      0.288       10.8        straps
M7      0.288       10.8        straps
M8      1.6         21.6        mesh
M9      1.6         21.6        mesh, and the block's supply pins
======= =========== =========== ==================================================

Pitches are per pair of VDD and VSS straps. The vias between M6 and M7 use a
cut pitch of 0.34 x 0.08 um and those between M8 and M9 0.114 um, because
the default via arrays break the cut spacing rules there. The macro grid's
halo (0.2 um) stays under the row halo (1 um), or the rails beside a band
meet no strap.

We size the grid for static drop at the typical corner (0.7 V), where 3%
is 21 mV. The block and the SoC grid above it share that budget, so we aim
the block at 1% (7 mV). The plan's estimate is 160 mW, of which 106 mW is
in the macros (6 mW per 256x256, 4 mW for the 256x128). Over a macro the
current density is 8.6 mA / 2,793 um2 = 3.1 uA/um2, and over the logic
about 1.4 uA/um2. We take the macro figure for every layer above M2.

A strap of width w and sheet resistance Rs, repeated every p and fed every
L by the layer above, drops J p Rs L² / (8 w) at its middle. M9 is fed
along its length at the block pins. Sheet resistances follow the kit's
values (M1 1.27, M2 0.83, M5 0.46, M6 0.38, M7 0.40, M8 0.34 ohm/sq):

======= ========================= ============
layer   fed every                 drop (mV)
======= ========================= ============
M1, M2  5.4 um (M5)               0.07
M5      10.8 um (M6)              0.93
M6      10.8 um (M7)              0.64
M7      21.6 um (M8)              2.68
M8      21.6 um (M9)              0.81
total                             5.1
======= ========================= ============

The estimate is 5.1 mV (0.7%), under the 1% aim. Vias are left out.
Sign-off measures the drop. The figure is an estimate, since the macro
power rests on the abstract models.

Clock plan
----------

``clk`` and ``axi_clk`` enter in the middle north channel, at x = 206 um,
above the weight banks and the MAC array. ``clk`` is built as one tree.
Register leaves are balanced, and registers on port paths stay within 30 ps
of the mean arrival. The SRAM clock pins hang on an earlier branch, about
50 ps ahead of the flops at the fast corner (about 95 ps at the slow
corner), which covers the macros' 50 ps hold. ``axi_clk`` is a small tree
balanced to the insertion delay of ``clk``. Clock nets route on M4 to M7
with double spacing, and clock wires are estimated on M5.

Scan
----

After the floorplan every flop becomes a scan flop (DFFHQNx1 to SDFHx1,
and likewise for x2 and x3), with its name and connections kept. The six
flops of the two reset synchronizers (``u_core_reset`` and ``u_axi_reset``)
stay out. ASAP7's SDFH cells have only QN, so the data inverts at every
stage of a chain, and the shift test must expect it.

After global placement the flops are stitched by location:

- chains 0 to 6 take the ``clk`` flops, cut into seven horizontal bands of
  equal count, from ``scan_in[n]`` to ``scan_out[n]``
- chain 7 takes the ``axi_clk`` flops, so that no chain crosses a domain
- each chain snakes through an even number of strips, west to east and
  back, so that it starts and ends near its pins on the west edge

``scan_out`` leaves synthesis tied low. The stitch removes the tie path and
connects the last flop of each chain to the port. The order of every chain
is written to ``build/flow/scan_chains.txt`` for the shift test. Electrical
repair then gives ``scan_en`` a buffer tree.

================= ======== ==========
chain             clock    flops
================= ======== ==========
0 to 5            clk      1,515 each
6                 clk      1,514
7                 axi_clk  89
================= ======== ==========

Placement
---------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
supply mesh. Global placement is timing driven at a target density of 0.7.
Detailed placement follows the electrical repair. Each stage writes its
database and a DEF copy to ``build/flow/`` (``2_floorplan``, ``3_1_global``
after global placement and stitching, ``3_place``) and the placed netlist
``3_place.v``.

Clock tree
----------

``flow/cts.tcl`` builds the trees on the placed database. From this stage
on, every stage times both modes (``func`` and ``scan_shift``), each with the
slow (SS) and the fast (FF) libraries, and repairs across the four. In
``func`` case analysis holds the test pins, so only ``scan_shift`` sees the
hold paths from ``scan_in`` and ``scan_en`` into the flops beside them.
Clock wires are estimated on M5 while the trees are built, because the
platform's default clock wire is about 2.7 times as resistive as M5 (51
against 19 ohm/um). The stage runs in this order:

- Every input that drives anything but a buffer gets a ``BUFx2`` beside its
  pin, since sign-off wants a buffer between each input and the logic.
  Repair at placement buffers only the ports whose paths needed it.
- The clock pins of the 18 macros come off ``clk``.
- One tree is built for ``clk`` and one for ``axi_clk``, each rooted at a
  ``BUFx12f`` beside its pin in the middle north channel. Tree cells are
  LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``. The 22 clock gates stay and
  get subtrees of their own.
- The macros get a balanced tree of their own, the SRAM branch, tapped from
  the clock port net ahead of the root buffer of the register tree.
- ``axi_clk`` gets a chain of ``BUFx4`` cells at its root until its mean
  arrival meets that of ``clk`` at SS.
- ``constraints/func.sdc`` is read again with ``::clock_tree_built`` set, so
  that the port budgets count from the mean arrival at the flops, and
  ``constraints/scan_shift.sdc`` likewise. Setup is repaired with a 10 ps
  margin and hold with a 15 ps margin. Detailed placement then legalizes
  the new cells.

Every tree net above the leaves carries a rule of double spacing and routes
on M4 to M7. The leaf nets end on M1 pins in every row, so they take the
signal layers and the default rule.

The SRAM lead is set at FF, where hold binds. A flop that drives a macro
input launches at its own arrival, while the macro, clocked L earlier,
needs the data to hold for 50 ps plus 8 ps of uncertainty after its own
edge. Clock to output and wire must then take at least 58 - L ps, which is
8 ps at L = 50 and is met by the flop's clock to output alone. The SRAM
read paths gain the same L, and at SS, where the branch's cells are slower,
the lead grows to 78 to 113 ps, which the input paths can afford because
they start at flops beside the macro. The script adds delay buffers at the
branch root while the mean lead at FF exceeds 50 ps by more than half a
buffer's delay, and takes the last buffer out again when the mean lead was
nearer 50 ps without it. It fails when any macro lies more than 20 ps from
50 ps. The branch as built needed no delay buffer (mean lead 52.0 ps at FF
after the tree).

The figures below come from ``make clock-report`` on the final database
of the release run (commit ``370bf21``), with wires estimated from their
placement rather than extracted. Arrivals are midway between the early and
the late arrival, as sign-off takes them. Port flops are the flops behind
the timed ports. The SRAM lead is taken over the flops that drive each
macro's inputs.

=================================== ================ ================
figure                              SS               FF
=================================== ================ ================
``clk`` flops                       12,012           12,012
``clk`` arrival at the flops        315 to 339 ps    185 to 214 ps
``clk`` mean arrival                324 ps           193 ps
``clk`` port flops from the mean    -6 to +10 ps     -3 to +17 ps
``axi_clk`` mean arrival            335 ps           202 ps
SRAM lead, least over all macros    78 ps            38 ps
SRAM lead, mean of each macro       86 to 99 ps      43 to 60 ps
SRAM lead, most over all macros     113 ps           66 ps
=================================== ================ ================

Sign-off measured the same design at three corners, in the release run
(commit ``370bf21``). Its ``clocks`` check passed, with the figures below.

=================================== ======== ======== ========
figure                              SS       TT       FF
=================================== ======== ======== ========
``clk`` mean arrival                304 ps   225 ps   181 ps
``axi_clk`` mean arrival            327 ps   245 ps   196 ps
=================================== ======== ======== ========

The skew between registers joined by a path is at most 34.0 ps, the port
flops lie within 20.6 ps of their clock's mean (the limit is 30 ps), and
the clock pins see at most 27.2 ps of slew (the limit is 60 ps). The mean
SRAM lead of each macro at FF is 43 to 60 ps, so every macro lies within
20 ps of the plan's 50 ps.

Routing
-------

``flow/global_route.tcl`` routes signals on M2 to M7 and the clock tree nets
on M4 to M7. M1 carries only the cells' own pins, and M8 and M9 only the
supply mesh. The global router holds back a share of each layer for the
detailed router, 25% on M2 to M5 and 15% on M6 and M7. With 25% on every
layer the first global route overflowed by 1,400 tracks, 989 of them on M6,
in rows of gcells just inside the logic band where the buses from both
macro bands turn east and west. M6 and M7 have a 64 nm pitch and were 30%
and 14% used. At 15% there the overflow fell to 19 tracks, all on edges
that still have free tracks, and the detailed router closed without a
violation.

After the global route, setup and hold are repaired again on global-route
parasitics (5 ps and 10 ps margins), inside an incremental global route so
that the new cells get routes. ``flow/route.tcl`` then routes in detail, at
most 64 iterations on 8 threads.

The macro pairs first stood 14 nm apart after snapping to sites. The
macros' obstructions on M1 to M4 and their M4 supply pins broke the 72 nm
spacing of wide metal at every pair boundary, which the router's checker
reported as 25 markers between obstructions and 3,066 with supply pins. The
floorplan now keeps 72 nm between pairs.

Sign-off's routing check of the final design found no router marker, open,
short or wire outside the die. In the release run (commit ``370bf21``) the
design has 1.064 m of signal wire, 29% of it on M6, and 636,678 vias.

ECO on the routed design
------------------------

``flow/eco.tcl`` runs on the routed database before the fill:

- extraction with the kit's rules (``rcx_patterns.rules``), which sign-off
  uses too, and timing of both modes at SS and FF
- electrical repair, setup repair to 0 ps and hold repair to 5 ps
- detailed placement with every cell that the repair left alone locked, so
  that only new and resized cells move
- deletion of the wires of every net whose pins were added, resized or
  moved, and an incremental global and detailed route of those nets

When nothing fails, the stage adds only hold buffers where the margin is
short. In the release run (commit ``370bf21``) it added or changed 185
cells and routed 362 nets again, and the detailed route closed in seconds.

Final database and GDS
----------------------

``flow/finish.tcl`` fills every gap in the rows with ``FILLER`` and
``FILLERxp5`` cells of the threshold voltage of their neighbours and keeps
the taps. It writes ``6_final.odb``, ``6_final.def`` and ``6_final.v``
before any extraction, because extraction drops the router's patches. It
then extracts the wires with the kit's rules into ``6_final.spef`` and
reports timing, the clock trees and the SRAM leads from that file.

``flow/gds.py`` streams the DEF to ``6_final.gds`` with KLayout. It takes the
layer map from the platform's technology file and the cells from the kit's
GDS of the three threshold voltages. The technology file names its LEF
relative to the DEF's folder, so the script gives the LEF by its full path.
Otherwise the router's own vias (``VIA12`` to ``VIA67``) are dropped with
only a warning, and the script stops when any of them is missing. The two
SRAM views have no layout, so their cells stay empty and sign-off takes
them as black boxes drawn by their LEF pins. ``6_final.png`` is drawn
from the final DEF.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF with the settings and
the synthesized netlist, and fails on any of the following:

- a starting utilization more than one point from 52%
- a missing, overlapping, unfixed or misplaced macro, a pair that is not
  MY and R0, a channel outside 10 to 15 um, a pair that does not abut, or a
  band that is not flush with its core edge
- a macro in the reserved span, a span that starts west of the eastern
  third or is narrower than 60 um, or a cell within 1 um of a macro
- a port that is unplaced, off its edge, layer or channel, or in no group
- a chain that does not run from ``scan_in[n]`` to ``scan_out[n]``, mixes
  clocks or holds a reset synchronizer flop, a scan flop on no chain, or a
  flop that is not a scan flop
- a ``scan_en`` tree that misses or inverts a scan enable, or a net in it
  with more than 64 loads
- a signal layer above M7, supply pins off M9, or a supply pin left
  unconnected

``scripts/cell_mix.tcl`` counts the placed cells by threshold voltage and
fails when SLVT cells exceed 35%. It also prints the utilization.

Revision B
----------

Revision B moves the 68 ``agg_*`` pins from the middle of the east edge
to the east end of the south edge, and times them and the ``wload_*``
pins against 455 ps in the mode ``func_revb``. ``eco/revb.tcl`` does this
on revision A's final database, which ``make`` rebuilds with revision A's
RTL and scripts unchanged, and writes ``build/revb/``:

- The pins go on M5 at the south edge, 0.384 um (eight tracks) apart, from
  x = 370.3 to 396.0 um. That lies inside the eastern third (east of
  270.2 um) and inside the span east of the south macro band (east of
  330 um). They keep their order from the east edge, south to north
  becoming west to east, so that their wires do not cross.
- Each pin's own port buffer moves to the core edge beside it.
- Every clock net and every cell that drives one is kept from the repair,
  and the macros stay fixed.
- Electrical repair, setup repair to a 20 ps margin by sizing, pin swaps
  and buffers only, and hold repair to 5 ps. The moved nets are timed on
  global routes there, which read faster than their extracted wires.
  Without the margin, ``agg_data[12]`` met on global routes and missed by
  3.8 ps once routed.
- Detailed placement with every unchanged cell locked, deletion of the
  wires of the touched nets and of the ``agg_*`` nets, incremental global
  and detailed routing, and fill.

In the release run (commit ``370bf21``) the ECO changed 522 cells (68
moved port buffers, 10 repair buffers, 56 hold buffers and 388 resized
cells) and routed 1,171 nets again with no violation. The flow's own
extraction gave setup +17.9 ps and hold +14.2 ps, the same as revision A.
``scripts/check_revb.py`` holds the pins to the south edge, the eastern
third and the reserved span, and the outline, the other pins and the
macros to revision A. It failed on revision A's own layout, as it must.
Sign-off's ``frozen`` check holds the logic, the clock tree and the
outline, and a goal bounds the cells added or moved at 3%.
