pisanite-cva interface
======================

This is what the tile shows at its ports and registers. A testbench
written from it alone, with the reference model's data, verifies the
tile.

Ports
-----

All ports are scalars or packed vectors of the top module ``pisanite_cva``.

=================== ====== ====== ========= ======================================
port                dir    width  clock     meaning
=================== ====== ====== ========= ======================================
``clk``             in     1                core clock, 0.909 ns (grade: 0.833)
``axi_clk``         in     1                register clock, 1.818 ns (1.666)
``rst_n``           in     1                core reset, asynchronous, active low
``axi_rst_n``       in     1                register reset, asynchronous, active low
``cost_valid``      in     1      clk       cost volume beat valid
``cost_ready``      out    1      clk       tile accepts a cost beat
``cost_data``       in     64     clk       one voxel, 8 signed INT8 channels
``cost_first``      in     1      clk       first beat of a strip
``cost_last``       in     1      clk       last beat of a slab row
``agg_valid``       out    1      clk       aggregated beat valid
``agg_ready``       in     1      clk       sink accepts an aggregated beat
``agg_data``        out    64     clk       one voxel, 8 INT8 channels, 0 to 127
``agg_first``       out    1      clk       first beat of a strip
``agg_last``        out    1      clk       last beat of a slab row
``wload_valid``     in     1      clk       weight beat valid
``wload_ready``     out    1      clk       tile accepts a weight beat
``wload_data``      in     64     clk       a quarter of a weight word
``wload_first``     in     1      clk       first beat of a load
``wload_last``      in     1      clk       last beat of a load
``s_axi_awvalid``   in     1      axi_clk   AXI4-Lite write address
``s_axi_awready``   out    1      axi_clk
``s_axi_awaddr``    in     12     axi_clk
``s_axi_wvalid``    in     1      axi_clk   AXI4-Lite write data
``s_axi_wready``    out    1      axi_clk
``s_axi_wdata``     in     32     axi_clk
``s_axi_wstrb``     in     4      axi_clk
``s_axi_bvalid``    out    1      axi_clk   AXI4-Lite write response
``s_axi_bready``    in     1      axi_clk
``s_axi_bresp``     out    2      axi_clk
``s_axi_arvalid``   in     1      axi_clk   AXI4-Lite read address
``s_axi_arready``   out    1      axi_clk
``s_axi_araddr``    in     12     axi_clk
``s_axi_rvalid``    out    1      axi_clk   AXI4-Lite read data
``s_axi_rready``    in     1      axi_clk
``s_axi_rdata``     out    32     axi_clk
``s_axi_rresp``     out    2      axi_clk
``irq``             out    1      axi_clk   interrupt, active high level
``scan_en``         in     1                scan shift enable
``test_mode``       in     1                tester controls the resets
``scan_in``         in     8                scan chain inputs
``scan_out``        out    8                scan chain outputs
=================== ====== ====== ========= ======================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
``scan_out`` carries no functional meaning.

Clocks
------

``axi_clk`` has half the frequency of ``clk`` and its rising edges fall
on every second rising edge of ``clk``. Both come from one source, and
the tile relies on that phase relation.

Streams
-------

The three streams transfer a beat at a rising ``clk`` edge where valid and
ready are both 1. A source may raise valid at any time and must then hold
the beat and valid until the transfer. The tile may change its ready at
any edge, with or without valid. All stream inputs are sampled at the
rising edge, with no logic ahead of their first flop.

Cost volume
~~~~~~~~~~~

A strip is H x 512 beats, rows in order, and in each row x major and d
minor (beat ``512*y + 32*x + d``). ``cost_first`` is 1 on beat 0 of the
strip, and ``cost_last`` is 1 on beat 511 of every row.

``cost_ready`` is 1 only while a strip is armed or running, WEIGHTS_LOADED
is 1, no weight load is in progress and the input rows have room. While a strip is armed and
its first beat has not arrived, beats without ``cost_first`` are accepted
and dropped, and FRAME_ERROR is set. The first dropped beat of an armed
strip sets it; the beats dropped after it set it no more, even if software
has cleared it in between. The beat with ``cost_first`` starts
the strip. The tile then takes exactly H x 512 beats by count. A
``cost_last`` on any other beat than 511 of a row, a missing one, or a
``cost_first`` after the first beat sets FRAME_ERROR and changes nothing
else. After the strip's last input beat ``cost_ready`` stays 0 until the
next strip is armed.

The tile keeps no position in a strip across a core reset. After the
reset ``cost_ready`` is 0 until a strip is armed, and then every beat up
to the next ``cost_first`` is accepted and dropped as above. A source
that resumes an aborted strip where it stopped therefore loses the rest
of that strip, and the next strip starts cleanly at its ``cost_first``.

Aggregated volume
~~~~~~~~~~~~~~~~~

The tile sends H x 512 beats in the same order as the input, each the L7
output voxel, 8 channels of 0 to 127. ``agg_first`` is 1 on the strip's
first beat and ``agg_last`` on beat 511 of every row. The sink may hold
``agg_ready`` at 0 for any time. The tile never withdraws a beat that it
has offered.

Weight load
~~~~~~~~~~~

A load is 4,584 beats, the 1,146 words of the weight memory in address
order, four beats a word. Beat ``4a + n`` carries bits ``64n+63 .. 64n``
of word a. ``wload_first`` is 1 on beat 0 and ``wload_last`` on beat
4,583.

``wload_ready`` is 1 unless the core is in reset, a strip is running
(from the accepted ``cost_first`` until the strip's last aggregated beat
has been transferred), or a strip is armed while WEIGHTS_LOADED is 1 and
no load is in progress. ``cost_ready`` and ``wload_ready`` are never 1 at
the same edge, so ``cost_first`` and ``wload_first`` are never accepted
together, whatever their order and spacing. A ``wload_first`` accepted
up to the edge where ``wload_ready`` falls starts its load, and the
strip then waits for that load. If it is accepted at that very edge,
``wload_ready`` is 0 at the next edge and 1 again from the one after,
because the ready is registered before the beat reaches its port flop.
Such a load takes one edge more.

A beat with ``wload_first`` starts a load at word 0, also in the middle
of another load. After any core reset, and after the end of a load, beats
without ``wload_first`` are accepted and dropped. A load ends at its first
beat with ``wload_last``, or at beat 4,583, whichever comes first. If these
are not the same beat, LOAD_ERROR is set and WEIGHTS_LOADED stays 0.
Otherwise WEIGHTS_LOADED is set once the last word is written.
``cost_ready`` is 0 from the accepted ``wload_first`` until the end of the
load.

A strip never runs on an incomplete weight set. While WEIGHTS_LOADED is
0, an armed strip waits with ``cost_ready`` at 0 and ``wload_ready`` at 1
until a load completes without error. This covers the first strip after
power-up, a strip after a core reset (the memory keeps its words, but a
load may have been cut short) and a strip armed during a load that ends
with LOAD_ERROR.

AXI4-Lite slave
---------------

The slave takes one write and one read at a time. A write address and
its data may come in either order or together. The write takes effect
when both have been accepted, and the response follows. A read returns
its data one or more cycles after the address is accepted. Writes apply
the bytes whose ``s_axi_wstrb`` bit is 1. An address that is not in the
table below reads 0 and answers SLVERR (``2'b10``) on reads and writes,
and a write there changes nothing. Mapped registers answer OKAY. Bits 1
and 0 of the address are ignored.

Registers
~~~~~~~~~

======= ================ ====== ==============================================
offset  register         access fields
======= ================ ====== ==============================================
0x000   ID               RO     0x43564131
0x004   CONTROL          WO     bit 0 START: writing 1 arms a strip
0x008   STRIP_CONFIG     RW     bits 4..0 QUADS, the strip height H / 4
0x00C   STATUS           mixed  see below
0x010   IRQ_ENABLE       RW     bits 4..1, one for each sticky STATUS bit
0x014   STRIP_CYCLES     RO     clk cycles of the last completed strip
0x018   ROWS_OUT         RO     output rows sent in the current strip
0x01C   IRQ_PENDING      RO     revisions A1 and B1 only: bits 4..1, STATUS
                                bits 4..1 AND IRQ_ENABLE bits 4..1
======= ================ ====== ==============================================

CONTROL reads 0. Bits of a register that the table does not name read 0
and ignore writes. All RW and sticky bits reset to 0.

STATUS:

===== ================ ====== ===============================================
bit   name             access meaning
===== ================ ====== ===============================================
0     BUSY             RO     a strip is armed or running
1     DONE             W1C    a strip's last aggregated beat was sent
2     LOAD_ERROR       W1C    a load's last beat was not beat 4,583
3     START_IGNORED    W1C    START came while busy, or with QUADS 0 or 31
4     FRAME_ERROR      W1C    a cost beat broke the strip framing
5     CORE_IN_RESET    RO     the core is in reset
6     WEIGHTS_LOADED   RO     a load completed without error since the last
                              core reset or load start
===== ================ ====== ===============================================

``irq`` is 1 while any sticky STATUS bit and its IRQ_ENABLE bit are both 1.
It is a registered output.

IRQ_PENDING (revisions A1 and B1 only) shows in one read which enabled
event holds ``irq`` at 1: bit *n*, for *n* from 1 to 4, is STATUS bit *n*
AND IRQ_ENABLE bit *n*, and bits 0 and 5 to 31 read 0. It is read-only: a
write to it answers OKAY and changes nothing. It is computed from the
registers at the edge that returns the read, so it never disagrees with
STATUS and IRQ_ENABLE read at that edge. Outside the register resets,
``irq`` is 1 exactly when IRQ_PENDING is not 0.

STRIP_CYCLES counts ``clk`` cycles from the edge that accepts
``cost_first`` to the edge that transfers the strip's last aggregated beat.
It saturates at 2^32 - 1. ROWS_OUT counts the ``agg_last`` beats
transferred since the last accepted ``cost_first``. Both are 0 after a
core reset.

Revisions
~~~~~~~~~

Revisions A and B have the register table above without IRQ_PENDING.
Revisions A1 and B1 are A and B with IRQ_PENDING added, made by a change
in metal and vias alone; nothing else at the ports or registers differs.
Software tells them apart by a read of 0x01C: A1 and B1 answer OKAY, A
and B answer SLVERR with data 0. The ID register is the same in all four.

Strip control
~~~~~~~~~~~~~

A START with QUADS from 1 to 30 while the tile is not busy arms a strip of
4 x QUADS rows. A STATUS read whose address is accepted at or after the
edge that takes the START's write response shows BUSY. The strip runs
from its accepted ``cost_first`` to its last aggregated beat, and BUSY
then falls and DONE is set. QUADS is read when START acts, so a later
write to STRIP_CONFIG affects only the next strip. A START that acts sets
nothing else. A START while BUSY, or with QUADS 0 or 31, changes nothing
but START_IGNORED.

Events of the core (DONE, LOAD_ERROR, START_IGNORED, FRAME_ERROR) reach
STATUS exactly once each. Unless a register reset intervenes, an event
sets its bit, and ``irq`` where enabled, at most six ``clk`` edges after
the transfer that causes it (for START_IGNORED, the edge where the write
response is offered). Each START write acts at most once.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - AXI read and write of one register at one edge
     - the read returns the value before the write
   * - W1C write and a new event at one edge
     - the event wins, so the bit stays 1
   * - read of IRQ_PENDING at the edge where an event sets a STATUS bit
       (A1, B1)
     - the read returns the value before the event: the bit reads 0; the
       next read shows it
   * - read of IRQ_PENDING at the edge where a W1C write clears a STATUS
       bit (A1, B1)
     - the read returns the value before the write: the bit reads 1 if it
       was pending; if an event comes at that edge too, the event wins
       and the next read shows the bit
   * - START while BUSY
     - ignored; START_IGNORED
   * - START and a strip's last aggregated beat
     - a START whose write response is offered after the edge that
       transfers the last beat arms the next strip; one offered at that
       edge or earlier sets START_IGNORED
   * - START while a weight load is in progress
     - the strip is armed; ``cost_ready`` stays 0 until the load ends,
       and ``wload_ready`` stays 1 until then
   * - START while WEIGHTS_LOADED is 0
     - the strip is armed and waits for a complete load
   * - ``wload_first`` and ``cost_first`` offered within a few edges of
       each other
     - never both accepted; the readies are never 1 together, and an
       accepted load goes first
   * - weight beats offered while a strip runs
     - ``wload_ready`` is 0; they wait
   * - cost beats offered during a load
     - ``cost_ready`` is 0; they wait
   * - START around a core reset
     - for a START whose write response is offered between the fall of
       ``rst_n`` and edge 4 after its rise, no strip is armed after the
       reset (one offered at edges 1 to 3 after the fall may still set
       START_IGNORED); from edge 5 on a START acts
   * - core event during the register reset
     - an event that sets its bit up to edge 3 of the reset is cleared by
       it; a later one is held by the core and set in STATUS once the
       register file leaves reset
   * - register write during the core's reset
     - takes effect in the register file
   * - bank read and bank write to one macro
     - the read goes first; the write waits in its group's queue; the
       order is invisible outside

Resets
------

Each reset pin clears a two-flop synchronizer in its own domain at once,
and the synchronizer releases two edges after the pin rises. Its output
then passes two more flops before any logic sees it, so that neither the
assertion nor the release of a pin reaches a synchronous reset between
edges. We count rising edges of the domain's clock from the pin's change, the
first edge after it being edge 1. After the pin falls, a transfer can
still complete at edges 1 to 3, the ready and valid outputs are 0 after
edge 3, and the logic takes its reset at edge 4. After the pin rises, the
logic takes its last reset at edge 5 and runs from edge 6, and the first
transfer can complete at edge 7. A pin that changes close to an edge can
add one edge to each count. At power-up the ready and valid outputs are
unknown until edge 3 of the reset, so the pin must be held low for at
least three edges with the clock running. A pulse on the pin shorter than a clock period still resets
the domain. With ``test_mode`` at 1 the pins act directly, for the
tester.

A core reset alone (``rst_n`` low, ``axi_rst_n`` high):

- aborts any strip and any load. The weight memory keeps its contents,
  but WEIGHTS_LOADED is 0 until the next complete load, so the next strip
  waits for a load.
- holds ``cost_ready``, ``wload_ready`` and ``agg_valid`` at 0. A beat
  offered in mid-transfer is dropped by the tile. The source must not
  count a beat as sent unless valid and ready were both 1 at the edge.
- leaves the register file and its AXI port working. STATUS shows
  CORE_IN_RESET and BUSY at 0.

A register reset alone (``axi_rst_n`` low, ``rst_n`` high):

- clears STRIP_CONFIG, IRQ_ENABLE and the sticky STATUS bits, and holds
  every AXI ready and valid and ``irq`` at 0. A transfer in progress is
  dropped with no response. A write accepted at edges 1 to 3 may still
  take effect, and a START among them may arm a strip, although its
  response can be lost.
- leaves the core working, and a running strip completes.

No port accepts a transfer while the logic behind it is in reset. Each
domain's ready and valid outputs are forced to 0 one edge before that
domain's logic enters reset, and are released one edge after it leaves
reset. The first transfer after a reset completes at the first edge where
its ready is 1, which the bench tests in the first cycle after release.

1.2 GHz grade
-------------

The 1.2 GHz grade is revision A built for a faster clock source: the same
ports, pins, registers and behaviour, with every interface of the SoC
around it running from a 1.2 GHz source. It asks of the SoC:

- ``clk`` at 1.2 GHz, period 0.833 ns, from the same source as the cost
  volume builder and the regression unit, which both run at 1.2 GHz.
- ``axi_clk`` at 600 MHz, period 1.666 ns, divided by two from that
  source, with its rising edges on every second rising edge of ``clk``.
  The register file has no synchronizers, so an AXI clock that is not
  divided from the core's source (550 MHz, for instance, which a
  1.2 GHz source cannot give by an integer divider) is not allowed.
- Each port's outside delay within the same share of the period as in
  revision A, counted from the mean clock arrival at the tile's
  registers, with the outside at least 0 ps for hold:

  ======================= ========== ============================ ================
  ports                   clock      outside the tile, at most    share
  ======================= ========== ============================ ================
  ``cost_*``              clk        542 ps                       65% of 0.833 ns
  ``agg_*``, ``wload_*``  clk        334 ps                       40% of 0.833 ns
  ``s_axi_*``, ``irq``    axi_clk    750 ps                       45% of 1.666 ns
  ``scan_out[0:6]``       clk        417 ps (functional mode)     50% of 0.833 ns
  ``scan_out[7]``         axi_clk    833 ps (functional mode)     50% of 1.666 ns
  ======================= ========== ============================ ================

  The budgets are rounded up from the shares, and the periods down from
  1/1.2 GHz and 1/600 MHz. Each port is driven by a BUFx2 or stronger
  and loaded with 10 fF. Scan shift runs every clock at 100 MHz and gives
  the tester half of its period, as in revision A.
- The resets as above, counted in edges of the faster clocks: a core
  reset pin held low for at least three ``clk`` edges, that is 2.5 ns.

The grade's registers, timing of STRIP_CYCLES in ``clk`` cycles, and
cycles per slab row are those of revision A; only the time per cycle
is shorter.
