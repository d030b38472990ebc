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
M8      1.6         10.8        mesh
M9      1.6         10.8        mesh, and the block's supply pins
======= =========== =========== ==================================================

Pitches are per pair of VDD and VSS straps. The vias between M6 and M7 use a
cut pitch of 0.34 x 0.08 um and those between M8 and M9 0.114 um, because
the default via arrays break the cut spacing rules there. The macro grid's
halo (0.2 um) stays under the row halo (1 um), or the rails beside a band
meet no strap.

We size the grid for static drop at the typical corner (0.7 V). The
specification gives the tile 1% (7 mV) of the 3%, and every sign-off
configuration holds the tile to it with a goal. The plan's estimate is
160 mW, of which 106 mW is in the macros (6 mW per 256x256, 4 mW for the
256x128). Over a macro the current density is 8.6 mA / 2,793 um2 =
3.1 uA/um2, and over the logic about 1.4 uA/um2. We take the macro figure
for every layer above M2.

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
M7      10.8 um (M8)              0.67
M8      10.8 um (M9)              0.10
total                             2.4
======= ========================= ============

The estimate is 2.4 mV (0.34%). It leaves out the vias and the spread of
the current, and sign-off measures about twice as much (0.70% on VDD of
revision A, ``runs/events-1.rst``). M7 is the layer that the feed spacing
decides: at a 21.6 um pitch of M8 its term alone would be 2.68 mV. M8 and
M9 therefore run at 10.8 um, which costs no signal track, since signals
route on M1 to M7. The figures are estimates, since the macro power rests
on the abstract models.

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
stay out, and so do the spare flops (see Spare cells). ASAP7's SDFH cells have only QN, so the data inverts at every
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
after global placement, stitching and the spare cells, ``3_place``) and
the placed netlist ``3_place.v``, and the spare cell plan
``spare_plan.txt``.

Spare cells
-----------

Both revisions carry a base of spare cells, so that a fix found after
tapeout can be made in metal and vias alone. ``flow/spares.tcl`` inserts
them in the placement stage, after global placement and the scan stitch,
so that the clusters follow where the logic landed. The settings are the
SPARE CELLS section of ``flow/settings.tcl``, which every stage, revision B
and the views stamp.

**Mix.** A cluster is one row of twelve RVT cells, about 5.1 um long: ten
spares and the two tie cells that hold their inputs.

=============== ================================================================
cells           why
=============== ================================================================
``INVx1``,      inversions and polarity fixes are the most common late fix in
``INVx2``       control logic; two strengths let one drive a longer wire
``BUFx2``       a hold fix, or splitting a net's load
``NAND2x1``,    the two-input gating and decode terms of a state machine or a
``NOR2x1``      register field
``AOI22x1``,    a two-way select or a qualified enable in one cell, which a
``OAI22x1``     fix in a mux or a condition needs
``XOR2x1``,     a comparison or parity term, and a controlled inversion
``XNOR2x1``
``DFFHQNx1``    a missing pipeline stage or a sticky status bit
``TIEHIx1``,    the cluster's own constants: every spare input hangs on one of
``TIELOx1``     them, so that a metal change cuts it there
=============== ================================================================

The inputs of ``NAND2x1``, ``AOI22x1`` and ``XNOR2x1`` are tied high and all
others low, which shares the tie load (at most eleven pins a tie cell) and
brings both constants into every cluster. In the row the low tie sits
beside the cells it drives, then the flop, then the high tie beside its
own. Outputs stay open.

**Flops.** The spare flop is a plain ``DFFHQNx1``, not a scan flop, and
joins no chain. Its clock pin is on ``clk`` from insertion, so that the
timing setup, the clock tree and sign-off see a clocked sink, and only its
D is tied. Spares are named ``spare_cNNN_KIND``, and the scan exclusion
setting covers ``spare_`` beside the reset synchronizers, so the scan swap
and the floorplan check leave them out. A spare flop is not dont_touch,
because the clock tree builder stops on a dont_touch sink; its placement
status and ``make check-spares`` hold it. The cost is one more ``clk``
sink a cluster, 74 in all (0.6%).

**Amount and place.** The rule is that every logic cell lies within 40 um
of a cluster that holds every type, and every cell of the register file,
the sequencer, the requantizer, the output stage and the reset
synchronizers within 20 um. Insertion keeps 4 um of each reach for
legalization and later repair (36 and 16 um). A square grid of pitch p
leaves no point farther than p / sqrt(2) from a grid point, so 36 um
allows 51 um; the cluster stands at the centre of its tile's logic rather
than at the tile's centre, so the pitch is 45 um. Insertion runs in three
steps:

1. a cluster for every tile of a 45 um grid over the core that holds at
   least 20 logic cells, at the centre of those cells
2. a cluster for every tile of a 22.5 um grid (the pitch times the ratio
   of the reaches) whose cells of the five units above are not yet within
   16 um, at the centre of those cells
3. clusters for what is left, seeded south to north at the first cell out
   of reach, at the centre of the open cells within half a reach of it

Cells whose centre global placement left over a macro or its 1 um halo
(974) are left out, since legalization moves them. Repair, the clock tree and the ECO add cells
later, anywhere on the rows, so step 3 also covers points every 5 um
along every 18th row. Only a strip of 22 such points, the 10 um of rows
between the east edge and the north band, is out of reach of any span
that can take a cluster; no logic stands there. Each cluster takes the
free span nearest its target, site-aligned in one row segment, with the
row's orientation, at least 3 um from any macro (its 1 um halo and the
pin access along its edge) and 8 um from the core edge, where the port
pins and their buffers sit, and clear of taps and other clusters.

================================ =============================================
figure                           value
================================ =============================================
clusters                         74 (36 on the grid, 14 on the dense grid,
                                 24 to cover the rest)
spare cells                      740, and 148 tie cells
cell area                        101.4 um2
share of placed cells            1.28% of 57,750 without taps and fill
                                 (1.54% with the ties, 1.08% with the taps)
farthest logic cell              34.9 um; 15.4 um in the dense units
starting utilization             51.97% of the logic, 52.07% with the spares
================================ =============================================

These figures are from the final database of revision A recorded in
``runs/events-1.rst`` (``make check-spares`` and ``make check``). The 52% starting utilization
stays the logic's figure, which the floorplan check holds within a point;
the outline stays frozen at 405.27 x 272.16 um.

**Ties.** Each cluster has its own ``TIEHIx1`` and ``TIELOx1`` and its own
two tie nets (``spare_cNNN_hi`` and ``spare_cNNN_lo``), which reach no cell
outside it. The spare gates, the tie cells and the tie nets are
dont_touch.

**Kept.** Every spare is FIRM from insertion, which the database itself
enforces: it refuses to move a FIRM cell or to rewire a dont_touch one.
Placement repair, the clock tree, the routed-database ECO, the fill and
revision B's ECO leave them as they are, and none of them is used, sized,
buffered or removed. Revision B inherits revision A's spares from A's
final database and inserts none: ``eco/revb.tcl`` sets dont_touch on all
888 before its repair (the flops too, since B builds no clock tree).

``make spare-picture`` draws revision A's final layout with the clusters
ringed and numbered (``runs/6_final_spares.png``).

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

- Every input that drives anything but a buffer, and every output that a
  gate, an inverter or a flop drives, gets a ``BUFx2`` beside its pin,
  since sign-off wants a buffer between each port and the logic. Repair at
  placement buffers only the ports whose paths needed it.
- An input whose buffers all stand more than 10 um from its pin
  (``port_buffer_reach``) gets one beside the pin as well. Repair at
  placement can buffer a pin far into the channel, and the wire on the pin
  then makes the hand-off model's setup at that pin optimistic: 2.6 ps on
  ``wload_last`` at 40 ps of input transition in revision A, over the
  views check's 2 ps, before A took the rule from the 1.2 GHz grade.
- The clock pins of the 18 macros come off ``clk``.
- One tree is built for ``clk`` and one for ``axi_clk``, each rooted at a
  ``BUFx12f`` beside its pin in the middle north channel. Tree cells are
  LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``. The 22 clock gates stay and
  get subtrees of their own.
- The macros get a balanced tree of their own, the SRAM branch, tapped from
  the clock port net ahead of the root buffer of the register tree.
- Delay buffers go at the root of the SRAM branch, or ahead of the root
  of the register tree, until the SRAM lead meets the plan (below).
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
they start at flops beside the macro. The script adds ``BUFx2`` delay
buffers at the branch root while the mean lead at FF exceeds 50 ps by more
than half a buffer's delay, and takes the last buffer out again when the
mean lead was nearer 50 ps without it. When the register tree comes out
faster than the branch, so that the mean lead falls short of 50 ps, it
adds the buffers ahead of the register tree's root instead, by the same
rule. It fails when any macro lies more than 20 ps from 50 ps. In release
1.0 the tree as built needed no delay buffer (mean lead 52.0 ps at FF).
With the spare flops in, the register tree was built with 639 buffers
instead of 784 and came out 21 ps faster, so that the mean lead was
38.1 ps and one macro stood at 28.8 ps; one buffer ahead of the register
tree brought the mean lead to 52.4 ps (43.1 to 61.4 ps, commit
``a052c57``).

The figures below come from ``make clock-report`` on the final database
of commit ``a052c57`` (release 1.1's flow, spares in), beside those of
release 1.0 (commit ``370bf21``), with wires estimated from their
placement rather than extracted. Arrivals are midway between the early and
the late arrival, as sign-off takes them. Port flops are the flops behind
the timed ports. The SRAM lead is taken over the flops that drive each
macro's inputs.

=================================== ================ ================ ================ ================
figure                              SS, 1.0          FF, 1.0          SS, 1.1          FF, 1.1
=================================== ================ ================ ================ ================
``clk`` flops                       12,012           12,012           12,080           12,080
``clk`` arrival at the flops        315 to 339 ps    185 to 214 ps    313 to 340 ps    180 to 213 ps
``clk`` mean arrival                324 ps           193 ps           322 ps           191 ps
``clk`` port flops from the mean    -6 to +10 ps     -3 to +17 ps     -6 to +11 ps     0 to +13 ps
``axi_clk`` mean arrival            335 ps           202 ps           335 ps           202 ps
SRAM lead, least over all macros    78 ps            38 ps            83 ps            39 ps
SRAM lead, mean of each macro       86 to 99 ps      43 to 60 ps      89 to 104 ps     43 to 61 ps
SRAM lead, most over all macros     113 ps           66 ps            113 ps           72 ps
=================================== ================ ================ ================ ================

Sign-off measured the design at three corners, in the release run of
release 1.0 (commit ``370bf21``) and in the record run of release 1.1
(commit ``0768754``). Its ``clocks`` check passed in both, with the
figures below; the release run of release 1.1 (commit ``a5a2a4b``) passed
it again with the same figures.

=================================== ======== ======== ======== ======== ======== ========
figure                              SS, 1.0  TT, 1.0  FF, 1.0  SS, 1.1  TT, 1.1  FF, 1.1
=================================== ======== ======== ======== ======== ======== ========
``clk`` mean arrival                304 ps   225 ps   181 ps   301 ps   222 ps   178 ps
``axi_clk`` mean arrival            327 ps   245 ps   196 ps   326 ps   245 ps   196 ps
=================================== ======== ======== ======== ======== ======== ========

In release 1.1 the skew between registers joined by a path is at most
39.9 ps (34.0 ps in 1.0), the port flops lie within 20.1 ps of their
clock's mean (20.6 ps; the limit is 30 ps), and the clock pins see at most
26.5 ps of slew (27.2 ps; the limit is 60 ps). The mean SRAM lead of each
macro at FF is 43 to 61 ps, so every macro lies within 20 ps of the plan's
50 ps.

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
short. In the release run of release 1.0 (commit ``370bf21``) it added or
changed 185 cells and routed 362 nets again; with the spares in (commit
``a052c57``) it added 146 hold buffers and resized 25 cells, 171 cells in
all, and routed 340 nets again. The detailed route closed in seconds.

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

``scripts/check_spares.tcl`` (``make check-spares``) reads each revision's
final database with the plan that the placement stage wrote
(``build/flow/spare_plan.txt``) and fails on any of the following:

- a planned cluster without one cell of each kind, a planned spare that is
  missing, or a spare that the plan does not hold
- a spare of another cell than planned (resized or swapped), at another
  place or orientation, or not FIRM, LOCKED or FIXED
- a spare gate or tie cell that is not dont_touch
- a tied input whose net is not driven by a tie cell of its own cluster,
  or a tie net that reaches a cell outside its cluster
- a spare output with a load
- a spare flop whose clock net does not lead back to the ``clk`` port
  through buffers and inverters alone, or that also feeds a tree cell
- a logic cell farther than 40 um from a complete cluster, or a cell of
  the five dense units farther than 20 um
- a spare list that differs from the list written by the revision's own
  final stage (``6_final_spares.txt``) and, for revision B, from
  revision A's

It prints the clusters, the spare and tie cells, their area and their
share of the placed cells. ``make check-spares-faults`` writes three bad
copies of revision A's final database, one with a spare gate removed, one
with it moved by ten sites and one with a tied input joined to a functional
net, and requires the check to fail on each, on the line that names the
fault.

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
- Revision A's 888 spare and tie cells are kept from the repair
  (dont_touch) and stay in their FIRM places; B inserts none.
- Electrical repair, setup repair to a 20 ps margin by sizing, pin swaps
  and buffers only, and hold repair to 5 ps. The moved nets are timed on
  global routes there, which read faster than their extracted wires.
  Without the margin, ``agg_data[12]`` met on global routes and missed by
  3.8 ps once routed.
- Detailed placement with every unchanged cell locked, deletion of the
  wires of the touched nets and of the ``agg_*`` nets, incremental global
  and detailed routing, and fill.

In the release run of release 1.0 (commit ``370bf21``) the ECO changed
522 cells (68 moved port buffers, 10 repair buffers, 56 hold buffers and
388 resized cells) and routed 1,171 nets again with no violation. With the
spares in (commit ``a052c57``) it changed 404 cells (68 moved port
buffers, 13 repair buffers, 24 hold buffers and 299 resized cells), kept
the 816 spare and tie cells and the 704 clock cells, and routed 817 nets
again with no violation; the flow's own extraction gave setup +14.8 ps
and hold +13.9 ps. In the release run of release 1.1 (commit ``a5a2a4b``)
sign-off counted 37 cells added and 169 moved, 0.36% of the placed cells,
with the logic, the clock tree and the outline unchanged.
``scripts/check_revb.py`` holds the pins to the south edge, the eastern
third and the reserved span, and the outline, the other pins and the
macros to revision A. It failed on revision A's own layout, as it must.
Sign-off's ``frozen`` check holds the logic, the clock tree and the
outline, and a goal bounds the cells added or moved at 3%.

Metal-only change (revisions A1 and B1)
---------------------------------------

Revisions A1 and B1 are A and B with the register IRQ_PENDING, made in
metal and vias alone on each revision's final database. ``make`` builds A
and B, and ``eco/irq_pending/eco.tcl`` then writes ``build/a1/`` from
``build/flow/6_final.odb`` and ``build/b1/`` from ``build/revb/6_final.odb``.
No placement, sizing, buffering or repair command runs.

**Logic.** In the start netlist the registers that change are
``s_axi_rdata[4:1]``, ``s_axi_rresp[1]`` and ``s_axi_bresp[1]``. Their
flops have only QN, and each index decode spans ten bits. The patch taps
nets whose function the read channel already computes:

- The AND5 ``_054045_`` is the read side's "index 6 or below": index bits
  3 to 9 clear (inputs A, C, D, E) and not all of bits 2 to 0 set (input
  B, from the OR3 ``_054044_``). Its inverse ``_054046_/Y`` is the SLVERR
  term of ``s_axi_rresp[1]``, and ``rebuffer2691/Y`` carries ``read_go``.
- Input B of that AND5 moves from the OR3 to the QN of ``read_index[9]``,
  which input C already takes, so the AND5 becomes index 7 or below and
  ``_054046_/Y`` index 8 or above: ``s_axi_rresp[1]`` takes SLVERR from
  index 8 on. The write side's AND5 ``_054054_`` moves its input B the
  same way, to the QN of ``write_index[9]``, and its OR3 (``_054053_``) is
  left without a load.
- The NOR of the read OR3 and ``_054046_/Y`` is index 7, and its NAND with
  ``read_go``, inverted, is ``read_go`` with index 7
  (``irq_pending_read7``).
- For bit n, the NOR of the QN outputs of ``sticky[n-1]`` and
  ``irq_enable[n-1]`` is the pending bit, and its NAND with
  ``irq_pending_read7`` is low when the read returns it. At that edge the
  old data input of ``s_axi_rdata[n]`` is 0, since index 7 read 0, so an
  XOR of the old input with the term is the OR that the RTL asks for.

**Count.** Every cluster holds one NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2,
BUFx2 and flop and two inverters. Five clusters stand within 40 um of the
register file's centre (282.7, 182.1 um), at 8.1 (cluster 50), 9.2 (34),
24.6 (25), 25.4 (49) and 31.0 um (44), so five of each two-input kind and
ten inverters lie in that reach. The patch needs 17 cells, by using AOI22
with both tied-high inputs kept as a NOR2, OAI22 with both tied-low inputs
kept as a NAND2, and XOR2 and XNOR2 as the OR.

**Clusters.** Clusters 50 and 34, the nearest, stay complete, since they
cover the register file's own cells within the 20 um of the dense units.
Of the sets of three among the other clusters that leave every logic cell
a complete cluster within reach, clusters 25, 49 and 44 have the least
summed distance. They leave the dense units 19.4 um from a complete
cluster, within the 20 um reach but with little to spare; the sets that
keep more spare reach lie 42 um away and more. Timing allows the
distance: the patched data inputs keep 313.5 ps of setup slack at SS.

==================== ======= ======================================== ========= ========
spare                cluster function                                 pins      distance
==================== ======= ======================================== ========= ========
``spare_c025_nor2``  25      index 7                                  A, B      24.1 um
``spare_c025_nand2`` 25      not (``read_go`` and index 7)            A, B      25.1 um
``spare_c025_inv1``  25      ``read_go`` and index 7                  A         24.0 um
``spare_c049_nor2``  49      STATUS 1 and IRQ_ENABLE 1                A, B      27.3 um
``spare_c049_nand2`` 49      bit 1 not returned                       A, B      24.4 um
``spare_c049_xnor2`` 49      next ``s_axi_rdata[1]``                  A, B      23.6 um
``spare_c049_aoi22`` 49      STATUS 2 and IRQ_ENABLE 2                A1, B1    24.1 um
``spare_c049_oai22`` 49      bit 2 not returned                       A1, B1    26.9 um
``spare_c049_inv1``  49      bit 2 returned                           A         27.9 um
``spare_c049_xor2``  49      next ``s_axi_rdata[2]``                  A, B      26.4 um
``spare_c044_nor2``  44      STATUS 3 and IRQ_ENABLE 3                A, B      32.1 um
``spare_c044_nand2`` 44      bit 3 not returned                       A, B      30.6 um
``spare_c044_xnor2`` 44      next ``s_axi_rdata[3]``                  A, B      30.2 um
``spare_c044_aoi22`` 44      STATUS 4 and IRQ_ENABLE 4                A1, B1    30.4 um
``spare_c044_oai22`` 44      bit 4 not returned                       A1, B1    32.0 um
``spare_c044_inv1``  44      bit 4 returned                           A         32.5 um
``spare_c044_xor2``  44      next ``s_axi_rdata[4]``                  A, B      31.7 um
==================== ======= ======================================== ========= ========

The pins column lists the inputs that leave their tie net; A2 and B2 of
each AOI22 and OAI22 keep theirs. The distance is from the cell's lower
left corner to the register file's centre. ``eco/irq_pending/gates.tcl``
is the list that the script and the spare check read.

After the change 71 of the 74 clusters are complete. Within 40 um of the
register file, clusters 50 and 34 remain complete, and cluster 25 keeps
its AOI22, OAI22, XOR2, XNOR2, BUFx2, flop and second inverter. With used
spares counted as used, every logic cell lies within 34.9 um of a complete
cluster, as before, and every cell of the dense units within 19.4 um
(15.4 um before).

**Route.** The connect step checks that each listed spare is unused and
tied in its own cluster, clears dont_touch on it and on the tie nets that
it leaves, and makes the connections. It fails if a net of the change ends
with no driver or no load (but a net that a moved input left) or a tie
net with no load. 41 nets change: 17 new nets, 18 tapped or moved from,
and 6 tie nets. Their wires are removed, and ``scripts/eco_def.py layers`` lists the
layers that they used in the start layout, in ``base_layers.txt``:

====== ======================= =======================
layer  A: changed nets on it   B: changed nets on it
====== ======================= =======================
M1     24                      24
M2     24                      24
M3     20                      20
M4     2                       2
V1     24                      24
V2     20                      20
V3     2                       2
====== ======================= =======================

So the change may route on M1 to M4 and V1 to V3, and V4, M5, V5, M6, V6,
M7, V7, M8, V8 and M9 are held. M1 and V1 are not held in any case, since each
used spare's pin gains a via there. ``scripts/eco_def.py hold`` turns
every other net of the patched DEF into special wiring with exactly its
rectangles and vias, so that the router can neither move nor rip it. A
scratch session reads that DEF, routes the 41 nets on M2 to M4, with the
antenna cure off (it may add cells), and must end with no violation.
``eco_def.py splice`` puts the 41 routed nets into the patched DEF and fails
if any of them reaches a held layer, and writes their wiring a step a
line. The finish step writes that wiring into the connected database,
which keeps all else of the start database: placement status, dont_touch
(so the unused spares stay dont_touch and FIRM), routing guides and the
layout tool's own records. A database read from the DEF alone would lose
the last two, and the clock report's wire estimates with them, which
moved clock arrivals by up to 70 ps. The DEF written from the result must
equal the spliced DEF byte for byte, and the step fails unless every cell
has the cell, place, orientation and status of the start. It writes
``6_final.{odb,def,v}``,
the SPEF, the spare list with used spares marked ``used``, and
``6_final_spares.png``, where red boxes mark the used spares; ``make``
adds the GDS.

In the build recorded in ``runs/events-1.rst`` both revisions routed the
41 nets with no violation on M2 to M4 (724 um and 697 vias in A1, 723 um
and 696 vias in B1), and the spliced nets use only M1 to M4 and V1 to V3.
The change's own timing report (``build/a1/finish.log``) gave the patched
data inputs at least 313.5 ps of setup slack at SS (``out_rows[4]`` to
``s_axi_rdata[4]`` through cluster 44, a 909 ps path) and 80.9 ps of hold
slack at FF.

1.2 GHz grade
-------------

The grade is revision A implemented again for a 1.2 GHz core clock:
``make g1200`` runs revision A's stages and scripts into ``build/g1200/``
with the grade's constraints (``constraints/func_1200.sdc``), its own
synthesis folder and stamps, and a settings file read after
``flow/settings.tcl`` (``flow/grade_1200.tcl``, by ``FLOW_GRADE=1200``).
Every difference from revision A is one of these:

- Constraints. ``clk`` 0.833 ns and ``axi_clk`` 1.666 ns, the budgets at
  the same fractions of the periods (``cost_*`` 542 ps, ``s_axi_*`` and
  ``irq`` 750 ps, ``agg_*`` and ``wload_*`` 334 ps), the scan outputs at
  half a period, and the reset bounds at one period of each clock. The
  grade has no revision with moved pins, so its stream ports are built
  against their own 334 ps, not against the 455 ps of revision B that
  revision A is built against. Scan shift is revision A's mode as it
  stands.
- Synthesis at 0.833 ns, RVT and LVT as in A: 45,616 cells and 12,106
  registers, against 44,653 and 12,106 in A. Repair at placement swapped
  cells to SLVT where paths needed it: 3.2% of cells at placement and 4.1%
  at the end, against 35% allowed.
- The ECO stage's hold trim (``runs/g1200-1.rst``). The trial (``runs/g1200-trial.rst``) read the
  classes after the clock tree, on global routes and after routing. Only
  the west port registers came near failing, and not by their logic: the
  clock tree stage's hold repair had put five BUFx2 on each ``cost_*``
  path, each 28.5 ps at SS for 11.5 ps at FF, on placement wires that read
  hold about 15 ps worse than extraction. On extracted wires the ECO stage
  now takes a hold buffer out of each path short of 30 ps of setup where
  the hold path through it keeps 10 ps at FF without it
  (``flow/hold_trim.tcl``). It took out 66 buffers; the flow's final
  setup went from +0.3 to +17.6 ps, and sign-off read +15.6 ps.
- The ECO stage's setup target, 15 ps on extracted wires against A's 0
  (run 3), since sign-off reads the west port paths about 3 ps below the
  flow. The flow's final setup came back from +10.1 to +17.6 ps after the
  port buffers.

Kept from revision A, with the reason where a class might have asked
otherwise:

- The port buffer beside every pin whose buffers stand more than 10 um
  away (Clock tree), a rule first made for the grade (``runs/g1200-2.rst``,
  run 2), where repair at placement had buffered ``wload_valid`` 72 um
  from its pin.

- Outline, macro places, pins, power grid, scan chains, routing layers and
  the clock plan. No macro moved: the SRAM read classes into the pair
  registers and the weight bus into the array had over 150 ps of setup at
  every stage of the trial, and the band and final selects over 70 ps.
- The spare plan and its rules. The same grid, dense grid and fill on the
  grade's placement gave 72 clusters (36, 15 and 21) against revision A's
  74 (36, 14 and 24). Every logic cell is within reach;
  ``make check-spares-g1200`` holds the grade to its own plan.
- The SRAM clock lead and the ``axi_clk`` delay chain, built by the same
  stage. On the grade's tree it added no buffer ahead of the register
  tree (a lead of 33.4 to 53.1 ps at FF, mean 43.2 ps, against 46.1 to
  68.2 ps with one buffer in A), and eight delay buffers brought
  ``axi_clk`` within 8 ps of ``clk``'s mean arrival at SS. Sign-off's hold
  check, which covers the macros' inputs, passed on both.
- No useful skew. The west port registers arrive within 16.5 ps of the
  mean, and moving them later would cost their hold as much at FF as it
  gives setup at SS, since the ports' hold limit counts from the same
  mean arrival.
