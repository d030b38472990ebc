pisanite-cva integration notes
==============================

The tile is a hard block of about 405 x 272 um with all signal pins on
M4 and M5 and its supplies on M9 straps. The SoC carries four copies on
alternate column strips. These notes list what the SoC must provide and
how software runs a strip. Port behaviour is in the interface
specification, and the floorplan in the physical design notes.

Clocks and resets
-----------------

- ``clk`` is the 1.1 GHz core clock. ``axi_clk`` is divided by two from
  the same source and must rise with every second ``clk`` edge at the
  tile's pins. The tile balances its ``axi_clk`` tree to the insertion
  delay of its ``clk`` tree, so the two clocks must arrive at the pins
  edge-aligned. Paths between them are timed as synchronous and no
  synchronizer stands between them.
- ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
  synchronized inside the tile, so either can be driven from any domain.
  Either can be asserted alone.
- ``test_mode`` at 1 hands both reset pins directly to the logic, and
  ``scan_en`` at 1 shifts the eight chains at 100 MHz. Both must be 0 in
  functional use, and ``scan_in`` should be tied to 0.

Port timing
-----------

Budgets count from the mean clock arrival at the tile's port registers
and assume a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each
output. Every stream input lands in a flop with no logic ahead of it.

============================== =========== ============ =========================
ports                          clock       outside (ps) revision B (ps)
============================== =========== ============ =========================
``cost_*``                     clk         591          591
``agg_*``                      clk         364          455
``wload_*``                    clk         364          455
``s_axi_*``, ``irq``           axi_clk     818          818
============================== =========== ============ =========================

Revision A is built against 455 ps on the ``agg_*`` and ``wload_*``
ports, so either revision fits either budget. Revision B moves the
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

VDD and VSS are M9 straps, 1.6 um wide at a 21.6 um pitch, which the SoC
grid joins from above. Sign-off measured a static drop inside the tile of
1.59% on VDD and 1.39% on VSS for the workload strip, with ideal supplies
at the M9 pins. The SoC grid must therefore keep its own drop to those
pins within 1.4% of the supply, for the 3% that the specification allows
the two levels together. These figures rest on the SRAMs' estimated
power.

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
layout, into ``build/views/revision_a/`` and ``build/views/revision_b/``:

===================================== ===============================================
file                                  contents
===================================== ===============================================
``pisanite_cva.gds``                  layout, SRAM cells empty (their views have none)
``pisanite_cva.lef``                  abstract, every used layer blocked over the die
``pisanite_cva_slow.lib``             timing model at SS (0.63 V, 100 C)
``pisanite_cva_typical.lib``          timing model at TT
``pisanite_cva_fast.lib``             timing model at FF
``pisanite_cva.v``                    routed netlist without fill and taps
``pisanite_cva.spef``                 parasitics extracted from the final layout
``pisanite_cva.sdc``                  ``func`` or ``func_revb`` constraints as the models were written
===================================== ===============================================

Each Liberty view is written in a session with only its own corner
loaded, so that no view carries another corner's delays. The views are
written without the driving cell of the block's own SDC, because the
integrating design drives the ports with its own cells. The models' SRAM
arcs rest on the typical-only macro views and are estimates.
