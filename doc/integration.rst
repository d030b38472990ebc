pisanite-cva integration notes
==============================

The tile is a hard block of about 405 x 272 um with all signal pins on
M4 and M5 and its supplies on M9 straps. The SoC carries four copies on
alternate column strips. These notes list what the SoC must provide and
how software runs a strip. Port behaviour is in the interface
specification, and the floorplan in the physical design notes.

Clocks and resets
-----------------

- ``clk`` is the 1.1 GHz core clock (0.909 ns). ``axi_clk`` (1.818 ns) is
  divided by two from the same source, and its rising edges must coincide
  with every second rising edge of ``clk`` at the tile's pins. The tile
  balances its ``axi_clk`` tree to the insertion delay of its ``clk`` tree,
  so the two clocks must arrive at the pins edge-aligned. Paths between them
  are timed as synchronous and no synchronizer stands between them.
- The clock trees start at the pins. Sign-off measured these mean
  arrivals at the registers in the record runs of ``runs/events-1.rst``,
  the same in A and B within 0.1 ps:

  ========================= ======== ======== ========
  clock                     SS       TT       FF
  ========================= ======== ======== ========
  ``clk``                   309 ps   229 ps   185 ps
  ``axi_clk``               335 ps   252 ps   203 ps
  ========================= ======== ======== ========

- ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
  synchronized inside the tile in its own domain, so either can be driven
  from any domain, and either can be asserted alone. The outputs of a
  domain close at its third clock edge after the pin falls, and its logic
  runs again from the sixth edge after the pin rises. The interface
  specification gives the edge counts and what each reset keeps. At
  power-up the pins must be held low for at least three edges of a running
  clock.
- ``test_mode`` at 1 hands both reset pins directly to the logic, and
  ``scan_en`` at 1 shifts the eight chains at 100 MHz. Both must be 0 in
  functional use, and ``scan_in`` should be tied to 0.

Port timing
-----------

Budgets are the delay outside the tile, counted from the mean clock
arrival at the tile's port registers, with a ``BUFx2_ASAP7_75t_R`` driving
each input and 10 fF on each output. The tile has the rest of the period.
Every stream input lands in a flop with no logic ahead of it.

============================== =========== =========== =========== ===========
ports                          clock       revision A  built       revision B
                                           (ps)        against     (ps)
                                                       (ps)
============================== =========== =========== =========== ===========
``cost_*``                     clk         591         591         591
``agg_*``                      clk         364         455         455
``wload_*``                    clk         364         455         455
``s_axi_*``, ``irq``           axi_clk     818         818         818
============================== =========== =========== =========== ===========

Revision A is built against 455 ps outside on the ``agg_*`` and
``wload_*`` ports, which leaves the tile 454 ps of the period instead of
545 ps. It therefore fits revision B's budget too. Revision B moves the
``agg_*`` pins to the eastern end of the south edge. Its RTL and port list
are the same as revision A's.

Pin placement
-------------

============================================ ==============================================
interface                                    place
============================================ ==============================================
``cost_*``                                   west edge, middle of the logic band
``scan_*``, ``test_mode``                    west edge, below the cost pins
``agg_*``                                    east edge, middle (revision A); south edge,
                                             x = 370.3 to 396.0 um on M5 (revision B)
``wload_*``                                  north edge, channel of wgt_ram0 and wgt_ram1
``clk``, ``axi_clk``, ``rst_n``,             north edge, middle channel
``axi_rst_n``
``s_axi_*``, ``irq``                         north edge, channel of wgt_ram4 and qtr_ram
============================================ ==============================================

Power
-----

VDD and VSS are M9 straps, 1.6 um wide at a 10.8 um pitch, which the SoC
grid joins from above. The static drop from the SoC's supply to any cell
may be 3% per rail, split between the levels (specification, Supply).
The SoC grid must hold its own drop, up to the tile's M9 pins, within 2%
of the supply (14 mV at 0.7 V) at the tile's power; the tile holds its
drop from those pins to its cells within 1%. The record runs of this build
(``runs/events-1.rst``) measured, for the workload strip at TT:

============================== ========================= =========================
figure                         A and B (A1, B1)          1.2 GHz grade
============================== ========================= =========================
power                          185.1 mW                  202.5 mW
static drop inside the tile    VDD 0.71%, VSS 0.63%      VDD 0.76%, VSS 0.63%
============================== ========================= =========================

The drop inside the tile is taken with ideal supplies at the M9 pins.

Estimates
---------

The kit's SRAM views have one corner, typical, and the same view serves
at SS and FF. Their power comes from that view and the specification's
estimate (6 mW for each 256x256 macro and 4 mW for the 256x128 macro). These figures rest on them
and are estimates:

- the SRAM setup, hold and clock-to-output arcs at every corner, and with
  them the slack of every path to or from a macro
- the SRAM clock lead of the clock tree (about 50 ps at FF)
- power, of which the 18 macros are 162.4 mW in the record run of A
- the static drop, which the macro power feeds
- the SRAM arcs inside the hand-off timing models

Software sequence
-----------------

#. Send the 4,584 weight beats on the weight port, starting with
   ``wload_first`` and ending with ``wload_last``. Check that STATUS shows
   WEIGHTS_LOADED and no LOAD_ERROR.
#. Write STRIP_CONFIG.QUADS with the strip height over four (30 for a
   120-row strip), and write 1 to CONTROL.START. STATUS.BUSY rises.
#. Stream the strip on the cost port, starting with ``cost_first``. The
   aggregated strip leaves on the aggregated-volume port (east edge in
   revision A, south edge in revision B) about thirteen rows behind the
   input.
#. DONE rises, with ``irq`` if IRQ_ENABLE bit 1 is set, once the last
   aggregated beat has been taken. Clear it by writing 1 to it.

Weights stay in the tile across strips and across core resets, but
WEIGHTS_LOADED falls at a core reset, so software must reload them before
the next strip. A strip armed without a complete weight set waits, with
``cost_ready`` at 0, until a load completes.

Hand-off views
--------------

``make views`` writes the hand-off set of each revision from its final
layout, into ``build/views/revision_a/`` (``make views-a``) and
``build/views/revision_b/`` (``make views-b``). ``make check-views``
reads each set back and compares it with the routed design
(``runs/views-1.rst``).

===================================== ===============================================
file                                  contents
===================================== ===============================================
``pisanite_cva.gds``                  layout, SRAM cells empty (their views have none)
``pisanite_cva.lef``                  abstract, every used layer blocked over the die
``pisanite_cva_slow.lib``             timing model at SS (0.63 V, 100 C)
``pisanite_cva_typical.lib``          timing model at TT (0.70 V, 25 C)
``pisanite_cva_fast.lib``             timing model at FF (0.77 V, 0 C)
``pisanite_cva.v``                    routed netlist without fill and taps
``pisanite_cva.spef``                 parasitics extracted from the final layout
``pisanite_cva.sdc``                  ``func`` or ``func_revb`` constraints as the models were written
``pisanite_cva_spares.txt``           spare cells: instance, cell, lower-left x and y
                                      (um), orientation and tie net, one a line
===================================== ===============================================

Each Liberty view is written in a session with only its own corner
loaded, so that no view carries another corner's delays. The views are
written without the driving cell of the block's own SDC, because the
integrating design drives the ports with its own cells. The parasitics
are one extraction, used at all three corners.

Note the following when the models are used:

- The setup and hold tables include the block's 5% on-chip variation.
  The clock-to-output arcs carry none, so the SoC must derate the tile's
  delay arcs as it does its own cells. At SS ``agg_valid`` leaves 27 ps
  later with the derate than without it.
- Each output pin carries the capacitance of its net inside the tile
  (0.2 to 16 fF), and the load index of the clock-to-output tables counts
  the whole net. A timing tool must add the pin's capacitance to the
  external load, as the usual tools do.
- The setup tables read up to 1.9 ps less than the block's own timing for
  slowly driven inputs with long wires inside the tile.

Spare cells
-----------

Revisions A and B carry 74 clusters of spare cells for a later fix in metal
and vias alone; ``doc/physical.rst`` (Spare cells) gives the mix, the
grid and the rules that keep them. The spare list of each revision's
views names every spare, its place and the tie net that holds its inputs.
A fix takes a spare by cutting its input off the tie net at the cluster
and wiring it to the logic; the spare's output is open until then. A spare
flop's clock pin is on a ``clk`` leaf net already.

The spares are physical: they are in the routed netlist, the GDS and the
SPEF, and a netlist comparison of the tile must expect them. They drive
nothing, so no timing model arc or port changes. The spare flops are 68
``clk`` sinks of the tree, and their clock and leakage power are in the
tile's power figures.

Revisions A1 and B1
-------------------

Revisions A1 and B1 are A and B with the read-only register IRQ_PENDING
at 0x01C, made in metal and vias alone on each revision's final database.
Pins, outline, cells and the clock tree are those of
A and B, so A1 drops into A's place and B1 into B's with the same LEF
footprint, and nothing outside the tile changes but software. A read of
0x01C tells the revisions apart: A1 and B1 answer OKAY, A and B SLVERR
(``doc/interface.rst``, Revisions). Software that reads IRQ_PENDING must
first make that read; a driver for A and B keeps reading STATUS and
IRQ_ENABLE.

``make views-a1`` and ``make views-b1`` write their hand-off sets into
``build/views/revision_a1/`` and ``build/views/revision_b1/``, with the
files of the table above, and ``make check-views-a1`` and
``check-views-b1`` read them back. Every patched path starts and ends at
flops inside the tile, so the ports' arcs are those of A and B. The spare
list marks the 17 used spares ``used`` in place of a tie net.

Base for the next metal-only change
-----------------------------------

Four revisions ship: A and B, and A1 and B1, which carry IRQ_PENDING.
Their base layers differ, since revision B's ECO added, moved and resized
cells, and A1 and B1 connect spares. Each revision's final database is
therefore the base of its own next change: ``build/flow/6_final.odb``
(A), ``build/revb/6_final.odb`` (B), ``build/a1/6_final.odb`` (A1) and
``build/b1/6_final.odb`` (B1), each with its ``6_final.def`` and
``6_final.gds``. Their digests are in ``runs/digests_ab.sha256`` and
``runs/digests_a1b1.sha256``, and ``make check-base`` shows that a
rebuild gives the same databases and DEF. The databases of earlier
releases are rebuilt from their own commits (``README.md``, Releases).

A metal-only change of a revision is held by sign-off's ``frozen`` check,
with ``keep`` holding ``base_layers`` (the same cells in the same places,
fill too) and ``start`` naming that revision's own final database, never
another's, as ``signoff/pisanite_cva_a1.toml`` and
``signoff/pisanite_cva_b1.toml`` do. The spares used by IRQ_PENDING
(``build/a1/used_spares.txt``) count as used: the spare list of
A1 and B1 marks them, and the reach that remains is in the physical notes
(Metal-only change).

Revision B by ECO
-----------------

Revision B is not a layout of its own. ``eco/revb.tcl`` turns revision A's
final database into revision B, and ``make revb`` runs it after revision
A's flow. To run it by hand on a copy of revision A's database:

::

    START_DIR=<folder with 6_final.odb> REVB_DIR=<output folder> \
        REVB_SDC=constraints/func_revb.sdc <layout tool> eco/revb.tcl

tools/README.rst gives the layout tool's command line. The script moves
the 68 ``agg_*`` pins and their port buffers, keeps the clock tree and the
macros, repairs timing at the revision B budgets, routes the touched nets
again and fills. It writes ``6_final.odb``, ``.def``, ``.v`` and
``.spef`` into the output folder, and ``make check-revb`` then holds the
pins to the south edge and everything else to revision A. Sign-off's
``frozen`` check and a goal bound the change at 3% of the cells.

1.2 GHz grade
-------------

The 1.2 GHz grade (``pisanite_cva_1200``) is revision A with the same
ports, pins, outline, registers and software sequence, built for a clock
source of 1.2 GHz. What it asks of the SoC beyond revision A is in the
interface specification (1.2 GHz grade): ``clk`` at 0.833 ns, ``axi_clk``
at 1.666 ns divided by two from the same source, and every neighbour on
that source, with the port budgets at the same shares of the periods
(``cost_*`` 542 ps, ``s_axi_*`` and ``irq`` 750 ps, ``agg_*`` and
``wload_*`` 334 ps outside the tile).

Figures of the grade's record run (``runs/events-1.rst``), which the
SoC's own timing and power use:

============================== ==========================================
figure                         value
============================== ==========================================
``clk`` mean arrival           293 ps at SS, 217 ps at TT, 175 ps at FF
``axi_clk`` mean arrival       310 ps at SS, 233 ps at TT, 187 ps at FF
power, workload at TT          202.5 mW, 177.9 mW of it in the macros
static drop inside the tile    VDD 0.76%, VSS 0.63%
============================== ==========================================

The macro power is the limits' 6.6 mW for each 256x256 macro and 4.4 mW
for the 256x128 macro, the 1.1 GHz figures scaled by 1200/1100, and with
it the power and the drop are estimates, as for revision A.

``make views-g1200`` writes the grade's hand-off set into
``build/views/grade_1200/``, the same files as revision A's (Hand-off
views), from the grade's constraints; ``make check-views-g1200`` reads them
back. The grade carries 72 spare clusters by revision A's rules, listed in
its spare list; a later metal-only change of the grade would start from
its own final database.
