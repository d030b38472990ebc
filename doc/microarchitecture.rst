pisanite-cva microarchitecture
==============================

These notes fix the units, their pipelines and the signals between them.
The network, the data formats and the layer order are in the
specification, and the port behaviour in the interface specification.

Units
-----

=========================== ============ =====================================================
module                      instance     job
=========================== ============ =====================================================
``pisanite_cva``                         top: units, resets, clock gates, scan ports
``cva_slab_writer``         u_writer     cost port, skid, 64-to-256 packing, input row writes
``cva_window_former``       u_window     tap walk, bank read requests, ping-pong tap staging
``cva_mac_array``           u_mac        8 x 4 INT8 products, adder trees, accumulators
``cva_requant``             u_requant    scale, round, saturate, ReLU, skip add, packing
``cva_sequencer``           u_seq        strip control, job order, ring slots, row credits
``cva_act_banks``           u_act        13 activation macros, write queues, read path
``cva_weight_banks``        u_wgt        5 weight macros, weight load, weight read path
``cva_axi_regs``            u_regs       AXI4-Lite slave, registers, crossings, interrupt
``cva_out_stage``           u_out        aggregated-volume FIFO and port registers
``cva_sram_256x256``                     wrapper of ``fakeram7_256x256``
``cva_sram_256x128``                     wrapper of ``fakeram_256x128``
``cva_clock_gate``                       wrapper of the kit's ICG cell
``cva_reset_sync``                       reset synchronizer and reset pipeline
=========================== ============ =====================================================

Macro instances are named ``in_ram0``, ``in_ram1``, ``enc_ram0`` to
``enc_ram5``, ``half_ram0`` to ``half_ram3`` and ``qtr_ram`` inside
``u_act``, and ``wgt_ram0`` to ``wgt_ram4`` inside ``u_wgt``. Each is the
wrapper instance, and the macro inside every wrapper is named ``u_macro``.
The flow finds macros by the pattern ``*_ram*/u_macro``.

All flops but the reset synchronizers use synchronous active-high reset
from ``cva_reset_sync``. COLUMNS is 4 and is not a parameter of the top.

Wrappers
--------

======================== ===================================================================
module                   ports
======================== ===================================================================
``cva_sram_256x256``     clk, ce, we, addr[7:0], wdata[255:0], rdata[255:0]
``cva_sram_256x128``     clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
``cva_clock_gate``       clk, enable, test_enable, gated_clk
``cva_reset_sync``       clk, rst_n, test_mode, logic_reset, port_reset
======================== ===================================================================

``rdata`` is valid in the cycle after a cycle with ``ce`` at 1 and is
undefined otherwise. A write also updates ``rdata``, which nobody uses.

``cva_reset_sync`` clears two flops asynchronously when ``rst_n`` falls and
releases them in two edges. Their output ``sync`` rises at the moment the
pin falls, so it is sampled by two flops without asynchronous clear
(``assert_stage1`` and ``port_stage``) before it reaches any logic.
``logic_reset`` is ``port_stage`` delayed by one more flop, and
``port_reset`` is ``port_stage OR logic_reset``, so the ports close one
edge before the logic enters reset and open with it. Handshake flops (``cost_ready``,
``wload_ready``, ``agg_valid`` and the AXI readies and valids) reset on
``port_reset``, everything else on ``logic_reset``. With ``test_mode`` at
1 both outputs are ``NOT rst_n``.

``cva_clock_gate`` holds one ``ICGx1_ASAP7_75t_R``. Its enable is always
``functional enable OR logic_reset`` of its domain, so that the flops
behind it see their reset, and ``test_enable`` is ``scan_en``.

Tap walk and pipeline
---------------------

The window former walks each job as the specification orders it and
issues at most one step a cycle. A step is a tap (one input voxel's input
group times one weight word), or a skip read in L6 and L7. For each step
it may issue an activation word read and a weight word read. Everything
runs at fixed latency with no stall after issue, so a step's data meet at
the array in the cycle that the walk planned.

Activation read, at the issue edge e of the window former's request
registers:

===== ====== ==================================================================
edge  where  work
===== ====== ==================================================================
e     seq    request registers: group, macro, address (window former)
e+1   banks  per-group address, ce registers beside the group
e+2   banks  macro latches the address, reads (0.218 ns typical)
e+3   banks  2:1 select of a macro pair, registered at the pair's channel
e+4   banks  band select, registered: IN and ENC pairs (south), HALF pairs and
             QTR (north)
e+5   centre north or south, registered: ``act_rd_data``
e+6   window staging slot written (ping or pong)
e+7   window tap register: 64-bit lane select of a slot, or zero
===== ====== ==================================================================

A group's macros lie up to 400 um apart, so the read data are selected by
pair first, where both macros share a pin channel. The pair and band
registers are clock-gated and load only for a read of their own. Their
one-hot selects are registered a cycle earlier, one copy per 64 bits.

Weight read, at the issue edge e of the weight request registers:

===== ====== ==================================================================
edge  where  work
===== ====== ==================================================================
e     window request registers: address, scale flag
e+1   banks  W0: address and macro select, registered beside the banks
e+2   banks  macro latches the address, reads
e+3   banks  W1: 5:1 bank select, registered beside the banks
e+4   array  W2: weight word registered at the array's north edge
===== ====== ==================================================================

The window former issues a tap's weight request three cycles after its
activation request, so that the tap register (e+7) and W2 (e+4 of the
weight request) hold the same step. The array then runs:

===== ==================================================================
stage work
===== ==================================================================
M1    32 INT8 products, registered
M2    four adder trees of 8 products, registered
M3    24-bit accumulate: load on the step's first tap, add otherwise
===== ==================================================================

From W0 to the accumulator is six edges. The accumulate is the only
one-cycle loop. A step with ``tap_valid`` at 0 leaves the accumulators
alone.

Ping-pong tap staging
~~~~~~~~~~~~~~~~~~~~~

A tap's voxel often shares its word with the tap before it (kd walks along
d, and the two input groups of a 16-channel voxel sit in one word). The
window former keeps a tag of the last word it read and reads only when the
next tap needs another word. Each new word goes to the staging slot that
the previous word did not use, and a tap carries the slot and lane that
hold its voxel. A tap issued before a read can then still select the older
word in the cycle that the newer one lands. About half of the taps need no
read, which leaves bank cycles for the write queues.

Bank writes
~~~~~~~~~~~

Each activation group has a write queue of 4 words. A queued write goes
to its macro in a cycle when no read addresses that macro. Reads have
priority. The window former issues no step while ``act_wr_hold`` is 1
(a registered flag: some queue holds 2 words or more), so the queues
drain. The input writer has a queue of its own in the IN group and is held
back by its ready.

A job starts only when the rows that it reads are complete in SRAM. The
sequencer waits, after the last step of a job, for the pipeline and every
queue to be empty (``dp_busy`` at 0 and ``act_wr_empty`` at 1, both
sampled at least two cycles after the last step).

Requantization
~~~~~~~~~~~~~~

The requant pipeline takes the four accumulators of a finished step group
with its tag and produces four INT8 channels. Scales are loaded at each
job's start: the window former issues weight reads of the layer's scale
words with ``wgt_rd_scale`` at 1, and the requant unit latches the word
from W2 as the low or high 8 channels. A job starts with an empty
pipeline, so a scale change never meets results of the previous job.

The packer collects results into a word (bank write) or a beat (output)
as the tag says, and emits it with the tag's last result of that word.

Signals between units
---------------------

Window former to array (registered in the window former, at M1's input):

======================= ===== ==================================================
signal                  width meaning
======================= ===== ==================================================
``tap_valid``           1     a tap enters M1
``tap_first``           1     first tap of an output step group
``tap_last``            1     last tap of an output step group
``tap_data``            64    8 INT8 input channels, zero for padding
``tap_tag``             58    result tag, valid with ``tap_last``
======================= ===== ==================================================

The tag carries what requantization and packing need:

====================== ===== ========================================================
field                  width meaning
====================== ===== ========================================================
``layer``              3     1 to 7
``group``              2     output group g
``skip_en``            1     add the skip value (L6, L7)
``skip_data``          32    four INT8 skip channels of group g
``pack_pos``           3     32-bit position in the word or beat
``pack_last``          1     this result completes the word or beat
``to_out``             1     the word is an output beat (L7)
``dest_group``         2     0 IN, 1 ENC, 2 HALF, 3 QTR
``dest_macro``         3     macro within the group
``dest_addr``          8     word address
``beat_first``         1     ``agg_first`` of the beat
``beat_last``          1     ``agg_last`` of the beat
====================== ===== ========================================================

The tag is packed in the order above, ``layer`` in the top bits.
``pack_pos`` is ``2*lane + g`` at full scale, ``4*lane + g`` at half scale
and g at quarter scale and for output beats.

Window former to banks:

============================= ===== ==============================================
signal                        width meaning
============================= ===== ==============================================
``act_rd_valid``              1     read request at edge e
``act_rd_group``              2     0 IN, 1 ENC, 2 HALF, 3 QTR
``act_rd_macro``              3     macro within the group
``act_rd_addr``               8     word address
``act_rd_data``               256   from the banks, five edges later (QTR in the
                                    low 128 bits)
``wgt_rd_valid``              1     weight read request
``wgt_rd_addr``               11    word address, 0 to 1,279
``wgt_rd_scale``              1     the word is a scale word, for requant
``wgt_rd_scale_hi``           1     scale word for channels 8 to 15
============================= ===== ==============================================

Requant to banks and output stage:

======================= ===== ==================================================
signal                  width meaning
======================= ===== ==================================================
``rq_wr_valid``         1     a packed word for the activation banks
``rq_wr_group``         2
``rq_wr_macro``         3
``rq_wr_addr``          8
``rq_wr_data``          256   QTR words in the low 128 bits
``beat_valid``          1     an output beat for the output FIFO
``beat_data``           64
``beat_first``          1
``beat_last``           1
``dp_busy``             1     registered: a step is anywhere from M1 to the
                              packer's output
======================= ===== ==================================================

Input writer and banks:

======================= ===== ==================================================
signal                  width meaning
======================= ===== ==================================================
``in_wr_valid``         1     a packed input word
``in_wr_ready``         1     the IN queue takes it
``in_wr_slot``          2     IN ring slot
``in_wr_word``          7     word within the row
``in_wr_data``          256
``in_wr_row_end``       1     the row's last word
``in_row_written``      1     pulse from the banks: a row's last word is in SRAM
======================= ===== ==================================================

Sequencer, writer and output stage:

========================== ===== ==================================================
signal                     width meaning
========================== ===== ==================================================
``in_row_release``         1     sequencer to writer: one input slot is free again
``strip_armed``            1     sequencer: START acted, ``cost_first`` not yet taken
``strip_running``          1     sequencer: from ``cost_first`` to the last beat sent
``strip_quads``            5     sequencer: H / 4 of the armed or running strip
``strip_first_taken``      1     writer pulse: ``cost_first`` accepted
``load_active``            1     weight loader: a load is in progress
``out_credit``             1     output stage pulse: one FIFO entry freed
``out_strip_end``          1     output stage pulse: the strip's last beat sent
``out_rows``               8     output stage: ``agg_last`` beats sent this strip
========================== ===== ==================================================

The output FIFO holds 8 beats. The window former starts an L7 voxel only
while it holds a credit for it, starting from 8 at each strip, so the
FIFO never overflows.

Register file and core (the core side runs on ``clk``):

======================= ===== ==================================================
signal                  width meaning
======================= ===== ==================================================
``cmd_start``           1     core pulse: START acted once
``cfg_quads``           5     STRIP_CONFIG.QUADS, read by the core at START
``ev_done``             1     core pulse events, each carried once to STATUS
``ev_load_error``       1
``ev_start_ignored``    1
``ev_frame_error``      1
``weights_loaded``      1     core level
``strip_cycles``        32    core counter
``core_busy``           1     ``strip_armed OR strip_running``
======================= ===== ==================================================

Crossings between clk and axi_clk
---------------------------------

The clocks are synchronous, so signals cross in one cycle and are timed
as ordinary paths. A phase flop in the register file toggles at every
``axi_clk`` edge outside the register reset. The core keeps a copy of it
and of the register reset, and so knows whether its next edge is one at
which the register file takes events.

- A command (START) is a toggle flop in the ``axi_clk`` domain. The core
  keeps a copy and acts when the two differ. While the register file is
  in reset, and while the core is in reset, the core's copy follows the
  toggle, so neither reset makes a command.
- Events wait in a pending flop for each kind, on ``clk``. At every
  ``axi_clk`` edge outside its reset the register file ORs the pending
  bits into the sticky bits, and at the same edge the core clears them,
  keeping only an event that arrives at that edge. Each event is taken
  once, and an event that follows one already taken sets its bit again,
  after a W1C clear as well. During a register reset nothing is taken and
  the core holds its events.
- The pending flops are cleared only while both resets are applied. The
  event flops ahead of them (``out_strip_end``, ``ev_done``,
  ``ev_start_ignored``, ``ev_load_error``, ``ev_frame_error``) have no
  reset, since their inputs are 0 while the core is in reset. DONE is
  qualified by ``strip_running`` as it stood one edge earlier, because the
  output stage sees a beat taken at edge 3 of a core reset only at edge 4.
  An event from a transfer completed at edges 1 to 3 of a core reset thus
  reaches the pending flops and is kept.
- A load or cost event flop is set at the edge after the transfer that
  causes it, ``ev_done`` two edges after the last beat (the output stage
  registers ``agg_ready``), and ``ev_start_ignored`` two edges after the
  write response. The pending flop follows one edge later, and the sticky
  bit and ``irq`` at the next ``axi_clk`` edge. A STATUS bit is therefore
  set three or four ``clk`` edges after a load or cost transfer, four or
  five after the last beat of a strip, and four after the write response
  for START_IGNORED.
- Levels (BUSY, WEIGHTS_LOADED, STRIP_CYCLES, CORE_IN_RESET) are read
  directly.

Output stage
------------

``agg_ready`` is registered as it enters. The port outputs come from two
holding registers, A and B, through a two-way mux whose select comes from
flops, so every output leaves a flop or a two-way mux of flops. The stage
knows from the registered ready whether the beat offered at the last edge
was taken, and refills the register that was taken from the FIFO.

Cost input
----------

``cost_valid``, ``cost_data``, ``cost_first`` and ``cost_last`` are
registered unconditionally as they enter. A beat is taken when the
registered valid meets the registered copy of ``cost_ready`` for the same
edge. ``cost_ready`` is a flop computed a cycle ahead from the skid
occupancy and the row credits. The skid holds the two beats that can
arrive after ``cost_ready`` falls.
