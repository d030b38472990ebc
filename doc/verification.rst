pisanite-cva verification
=========================

The tile is verified at its ports by one self-checking testbench,
``tb/pisanite_cva_tb.sv``. Its checks come from the interface specification
and the specification alone. The RTL was read only later, to place one
core reset for a mutant and to argue the survivors below. It drives the cost,
weight and AXI4-Lite ports, takes the aggregated volume, and compares every
output beat with the reference model's cases in ``tests/cases/``. The RTL is
not touched from the bench: no hierarchical reference, no DPI, no parameter
override and no file written.

Both clocks are made in one bench process from ``+period_ns``. ``axi_clk``
toggles at every rising edge of ``clk``, so it has twice the period and its
rising edges fall on the odd ``clk`` edges. The AXI master drives and samples
at ``clk`` falling edges only, because Verilator lets an assignment made by a
task at a clock edge reach the flops at that same edge.

Running the bench
-----------------

Sign-off runs every entry of ``bench.plusargs`` in ``design.json`` in
Verilator, from the project root, with its own macro models::

    signoff run signoff/pisanite_cva.toml --only lock,design,bench --out build/signoff_bench

A single run by hand, with the models in ``tb/models/``::

    verilator --binary --timing -Wno-fatal --top-module pisanite_cva_tb -Mdir build/tb/obj -o sim \
        tb/pisanite_cva_tb.sv rtl/*.v tb/models/*.v
    build/tb/obj/sim +test=registers +period_ns=0.909

``make sim`` runs every entry of ``bench.plusargs`` in the four-state
simulator, at the first clock's period from ``design.json``, with the models
in ``tb/models/``. It prints a PASS or FAIL line per run and a closing count,
keeps one log per run in ``build/sim/`` and exits non-zero on any failure.
The nine runs took 10 to 11 s of wall time there at a load average of
about 5, of which ``reset_events`` takes 3 to 4 s. The simulator's command is kept with the other tool
commands in ``tools/``.

===================== =====================================================
plusarg               meaning
===================== =====================================================
``+test=NAME``        the run, one of the names below
``+seed=N``           seed of the random gaps and stalls (default 1)
``+cases=DIR``        root of the case folders (default ``tests/cases``)
``+period_ns=T``      ``clk`` period, added last by sign-off (0.909)
===================== =====================================================

A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
number of failed checks, and then ends with an error. A missing or short
case file fails the run at load time.

Runs
----

================== =================== =================================================================
run                cases               what it checks
================== =================== =================================================================
``workload``       workload            full-rate strip of H = 24 with no gaps and ``agg_ready`` at 1,
                                       ``FIGURE row_cycles``, QUADS read when START acts, each output
                                       row's last beat at its recorded cycle (Schedule below)
``stalls +seed=1`` h8b                 random gaps on the weight source, cost gaps at a rate redrawn
                                       every 64 beats (0, 30 or 80%), random ``agg_ready`` with stalls
                                       of 200 to 1,200 cycles, random AXI valid delays and ready,
                                       register reads and writes all through the strip
``core_reset``     h4a, extreme        core reset while the strip's output flows, with a reload and the
                                       next strip's first beat waiting and with a START and a register
                                       write during the reset. A second core reset after about 2,000
                                       weight beats of the reload, with the source carrying on. A START
                                       then arms the waiting strip, which must wait for a full load and
                                       then match. Two strips cut by core reset pulses of 0.3 ns between
                                       two ``clk`` edges, each with a reload waiting. A last core reset
                                       in input row 1 after seven START writes, and the source resuming
                                       the cut strip ahead of a full strip
``register_reset`` h4a                 register reset with a write and a read in progress and a strip
                                       running, after three START writes and with the next strip's first
                                       beat waiting. The strip ends inside the reset, and its DONE must
                                       reach STATUS once after the release. STRIP_CONFIG, IRQ_ENABLE and
                                       the other sticky bits must read 0
``reload``         h4a, extreme        a START whose strip stays armed gives the edge where
                                       ``wload_ready`` falls, and a core reset alone clears it. Then a
                                       strip and a load start together, with ``wload_first`` offered
                                       from two edges before that edge to two after it. Two of these run
                                       in full, end on opposite phases of ``clk`` against ``axi_clk``
                                       and have a reload offered during the first one's drain. Three are
                                       cut by a core reset
``registers``      h4a                 register map, byte strobes, channel order, unmapped addresses,
                                       a read and a write of one register at one edge, START_IGNORED
                                       from QUADS 0 and 31 and from a START while busy, LOAD_ERROR from
                                       a short and a long load, a load restarted by ``wload_first``,
                                       FRAME_ERROR from beats ahead of ``cost_first``, a misplaced and a
                                       missing ``cost_last`` and a second ``cost_first``, ROWS_OUT with
                                       the sink stalled, pipelined reads, and eight register resets
                                       that land in successive cycles of two pipelined reads or of a
                                       write whose data follows its address. A W1C of LOAD_ERROR swept
                                       across the event, one ``axi_clk`` cycle a round
``test_mode``      h4a (weights)       ``test_mode`` at 1: a core reset in mid-load, a core reset pulse
                                       of 0.3 ns across one ``clk`` edge in mid-load, and a register
                                       reset whose pin is low at exactly one ``axi_clk`` edge, which
                                       takes a read address. Ports close and reopen at the pins' own
                                       edges, the read gets no response, and the next read returns
                                       STRIP_CONFIG cleared
``reset_events``   h4a                 a bad one-beat load, a cost beat without ``cost_first`` into an
                                       armed strip, and a strip's last aggregated beat, each transferred
                                       at every edge from F-1 to F+3 around the fall of ``rst_n`` (F the
                                       last ``clk`` edge before it), with F on and between ``axi_clk``
                                       edges: the event's bit once after the reset, ``irq`` within six
                                       edges, and every strip's data
``event_bursts``   h4a (weights)       LOAD_ERROR and FRAME_ERROR on every ``clk`` edge and on every
                                       second edge in both phases, 40 events a burst, with a W1C of the
                                       bit in the middle: the bit reads 1 after the burst. START_IGNORED
                                       within six edges of the write response
================== =================== =================================================================

The extreme case (rounding ties, saturation, S = 0 and S = 31) runs in
``core_reset`` and ``reload``.

In ``core_reset`` the logic takes its first reset at the twelfth ``clk``
edge after output beat 1,022 is taken, and the pin falls nine edges after
that beat. With the present pipeline that stops the array walk on the last
tap of output row 1, so the walk's counters hold their end values into the
strip after the resets. This placement was chosen from the RTL to catch one
mutant (see Mutants below), when the pin fell eleven edges after the beat
and the logic entered reset two edges after the pin. The pin now falls two
edges earlier, so that the logic enters reset at the same edge through the
longer assertion pipeline. The sign-off mutant check of the review
changes kills it again. A change of the pipeline depth moves the edge, but it does not weaken any
check of the run.

The short core resets of ``core_reset`` follow the interface rule that a
pulse of any length on ``rst_n`` is a reset. The pin falls 0.1 ns or
0.55 ns after a ``clk`` rising edge and rises 0.3 ns later, so no edge
samples it low. The first pulse comes 221,998 edges after ``cost_first`` of
an extreme strip, after output row 0 and with a QTR read in flight, and the
second 227,998 edges after ``cost_first`` of an h4a strip, while output row 1
leaves and with a HALF read in flight. Before each pulse the strip's input is
complete, the next strip's first beat waits on the cost port and a reload
waits on the weight port. After it the run checks that the weight beat is
taken within seven edges, that STATUS shows neither BUSY, DONE,
WEIGHTS_LOADED nor CORE_IN_RESET, and that STRIP_CYCLES reads 0. It then
finishes the reload and writes START, and the next strip must match from
its first beat. The strip cut by the first pulse is compared up to it (512
beats), and the one after it up to the second pulse (803 beats).

Both moments were chosen from the RTL, by the sweep described with the
faults below, as 222,000 and 228,000 edges when the logic entered reset
two edges after the pin. They moved two edges earlier with the longer
assertion pipeline, so that the logic takes its two reset edges at the
same moments of the strip. The hazard that the pulses look for is a read
caught between the macro read and the band register by a reset of two logic edges, which
can leave a stale word behind. Another pipeline depth moves the reads, and
then the pulses may find no read in flight, but it does not weaken any
check of the run.

The W1C sweep of ``registers`` starts a two-beat load, whose ``wload_last``
on beat 1 raises LOAD_ERROR, and writes the W1C of LOAD_ERROR 0 to 11
``axi_clk`` cycles later. An event that reaches STATUS before the write
shows as an ``irq`` pulse and a cleared bit, one at or after the write as a
bit that stays 1. The run fails on a cleared bit without an ``irq`` pulse
(a lost event, which is what a W1C that wins at the common edge gives), on
a bit kept after an earlier round cleared it, and unless both outcomes
occur. Two rounds keep the bit and ten clear it.

Core events
~~~~~~~~~~~

Each event of the core must reach STATUS exactly once, also when the
tile transferred its beat at edges 1 to 3 of a core reset, and also when
events of one kind come back to back across a W1C clear. ``reset_events``
holds ``rst_n`` low for 20 edges from the falling ``clk`` edge after F,
with ``axi_rst_n`` high and IRQ_ENABLE at 0x1E. For each transfer edge it
checks that the beat was taken at that edge and no other, that the
event's bit is the only sticky bit after the reset and BUSY is 0, that
``irq`` rose at most six edges after the transfer and exactly once, and
that a W1C clears the bit and ``irq`` for 50 ``axi_clk`` cycles. Each DONE
point costs a strip of four rows, since a strip has one last beat; the
sink holds ``agg_ready`` at 0 on beat 2,047 until the chosen edge.

``event_bursts`` paces the weight or cost source to every edge or every
second edge, with one-beat loads or ``cost_first`` on every beat. The W1C
lands with at least eight events on each side of it. The run checks the
spacing of the transfers, ``irq`` within six edges of the first event,
``irq`` at 1 on every edge from six edges after the first event that
follows the W1C, and the bit at 1 after the burst.

Resets and races
----------------

A second review of the plan raised five cases in which resets or a strip
meeting a load break the tile. The interface specification now gives the
rules that they test (its sections on resets, the cost volume and the
weight load). We ran each test on the current RTL and on the RTL before
the reset synchronizer and the weight rule were changed.

==================================== ============================ ============================== ==========================
case                                 test                         RTL before the changes         current RTL
==================================== ============================ ============================== ==========================
a strip and a load that start        ``reload``, five races       no deadlock and the order      pass, with the one-edge gap
together block each other                                         kept, with the same one-edge   in ``wload_ready`` that the
                                                                  gap as now                     specification now states
a reset of one domain alone makes    ``core_reset`` and           no strip armed, DONE once,     pass
a START of an odd count              ``reload`` (core),           START_IGNORED 0
                                     ``register_reset``
a core reset in mid-load, the DMA    ``core_reset``, second       fails: ``cost_ready`` 1 two    pass
carrying on, then START              reset                        edges after ``wload_ready``
                                                                  fell, 2,048 of 2,048 beats
                                                                  differ
a core reset in an input row, the    ``core_reset``, last reset   cut strip dropped, next one    pass
source resuming the cut strip                                     matches
the reset reaches synchronous flops  ``tb/reset_sync_tb.sv`` and  fails: ``port_reset`` rises    pass
between edges                        every run's window           as the pin falls
==================================== ============================ ============================== ==========================

Every run also fails on the RTL before the changes at the reset windows,
because that RTL opens its ports at the fifth edge after a pin rises, and
``register_reset`` and ``registers`` fail where it drops read data one or
two edges after ``axi_rst_n`` falls. The figures are from the four-state
simulator.

Races
~~~~~

The first START of ``reload`` is written with the weights loaded, the tile
idle and no cost beat on the port. ``wload_ready`` is 1 for the last time
five edges after the edge that takes the START write, and ``cost_ready``
rises three edges later. A core reset alone then clears the armed strip.
Each race writes START with the strip's ``cost_first`` on the port, and the
weight source offers ``wload_first`` from an edge counted from that START's
write: two edges before the measured edge, one before, at it, one after and
two after. A load offered up to the measured edge must go first, and one
offered after it must wait for the strip. The run fails when a race falls
on the other side, and unless the load goes first three times and the strip
twice.

- A load that goes first must take 4,584 consecutive edges, and
  ``cost_first`` must be taken after its last beat and within 16 edges of
  it (5 in every race).
- A strip that goes first must send its last beat before ``wload_first`` is
  taken, and the load must start within eight edges of that beat (4).
- The races at the measured edge and one after it run in full. The h4a
  strip of the first waits over the extreme weights and matches only if its
  own weights, loaded in the race, go first. The extreme strip of the second
  matches only on the weights that it found loaded. A reload waits behind the
  first strip's drain.
- The other three races are cut by a core reset alone once 64 cost beats
  have been taken. The waiting load, or a reload, must be taken at the
  seventh edge after the release.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A START is a toggle that the core copies, so a reset of either domain after
an odd count of START writes could make a START of the reset.

- ``core_reset`` writes seven STARTs, the last while busy, before its last
  core reset, and ``reload`` one before the reset of its armed strip. After
  each release the weights are loaded again and a cost beat waits on the
  port, and no strip may arm.
- ``register_reset`` writes three STARTs, two of them while busy, before
  the register reset in mid-strip, and the next strip's first beat waits on
  the port. The strip must end with a single DONE, START_IGNORED must read
  0 after the release, and BUSY must stay 0.

Core resets with the sources carrying on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The second core reset of ``core_reset`` cuts a reload of the extreme
  weights over set A after 2,004 beats. The source sends the rest without
  ``wload_first``, which the tile drops. START then arms the extreme strip,
  whose first beat has waited since the first reset. ``cost_ready`` must
  stay 0 and ``wload_ready`` 1 until a full load, and the strip must then
  match. On the RTL before the changes ``cost_ready`` rose two edges after
  ``wload_ready`` fell, the strip ran on the mixed weights, and every beat
  differed.
- The last core reset of ``core_reset`` falls in input row 1, after 704
  beats were taken. A reload waits and is taken after the release. START
  then opens the cost port to the source, which resumes at beat 704. The
  tile must drop the strip's other 1,344 beats, set FRAME_ERROR and then
  take the next strip from its ``cost_first``, which must match in full with
  no further FRAME_ERROR. Any aggregated beat before that strip's first
  fails the run as a beat with no strip expected. The cut strip of four rows
  has no output in flight at that moment, which the first core reset covers.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

``tb/reset_sync_tb.sv`` tests ``cva_reset_sync`` alone. ``make
reset-sim`` runs it in the four-state simulator, in CI and in ``make
signoff``, and fails unless the log ends in ``RESET SYNC PASS``. It ends with
``RESET SYNC PASS`` or ``RESET SYNC FAIL`` and a non-zero exit on failure.
Counting edges from the pin's change, the first edge after it being edge 1:

- ``port_reset`` must rise at edge 2 and ``logic_reset`` at edge 3 after the
  fall, and both must fall at edge 5 after the rise, each exactly once.
- Both may change only in the time step of a rising ``clk`` edge, never
  when ``rst_n`` changes, and ``port_reset`` must be 1 whenever
  ``logic_reset`` is.
- With ``test_mode`` at 1 both must follow NOT ``rst_n`` within 1 ps.

The pin falls at 18 places in the 0.909 ns period, with resets of one to
four periods, at 12 pulses between two edges from 5 ps to 0.8 ns and at 6
pulses shorter than a period across one edge. Eight pulses run in test
mode. The current synchronizer passes all 44 trials, in the four-state
simulator and in Verilator. The one before the assertion pipeline failed
216 checks in the four-state simulator and 180 in Verilator: its ``port_reset`` rose at the moment
the pin fell, its ``logic_reset`` at edge 1, and both fell at edge 3 after
the rise. Copies of the current synchronizer showed the other checks fail.
Without the OR of ``logic_reset`` into ``port_reset``, ``logic_reset`` was
1 with ``port_reset`` 0. Without the asynchronous clear, a pulse between
two edges changed neither output. With ``test_mode`` ignored, the test
mode trials failed.

One-edge gap in ``wload_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The race at the measured edge first failed on both RTL versions. There
``wload_first`` is taken at edge 9,380, the last edge with ``wload_ready``
at 1 after START, and ``wload_ready`` is 0 at edge 9,381 and 1 again from
edge 9,382, so the load takes 4,585 edges for 4,584 beats::

    BENCH FAIL at clk edge 9381 (race with wload_first at the edge where wload_ready falls): wload_ready is 0 while an armed strip waits for a complete load
    BENCH FAIL at clk edge 13964 (race with wload_first at the edge where wload_ready falls): wload_ready fell during the load: 4585 edges for 4584 beats

The ready is a flop whose next value is decided before the beat reaches its
port flop, and no logic may stand ahead of that flop, so the gap cannot be
closed without breaking the port rules. The interface specification now
states it, and the bench accepts exactly that gap: one edge at 0, only at
the edge after a ``wload_first`` taken where ``wload_ready`` fell, and one
edge more for that load. Any other 0 on ``wload_ready`` while an armed strip
waits for weights still fails.

Checks in every run
-------------------

These checks run at every edge of every run:

- Every aggregated beat is compared with ``expected.hex``, with
  ``agg_first`` on beat 0 and ``agg_last`` on beat 511 of every row. A beat
  with no strip expected fails, and so does an offered beat that is
  withdrawn or changed before ``agg_ready``.
- A cost beat may be accepted only between the START write and the strip's
  last input beat, never during a weight load. A weight beat may never be
  accepted from the edge that takes ``cost_first`` to the edge that
  transfers the strip's last aggregated beat. A cost beat and a weight beat
  are never accepted at one edge.
- ``cost_ready`` and ``wload_ready`` are never 1 at one edge.
  ``cost_ready`` is never 1 unless a load has ended on beat 4,583 with
  ``wload_last`` and no core reset or ``wload_first`` has come since. While
  a START has been written, its strip has not started and no such load is
  complete, ``wload_ready`` must be 1.
- While a domain is in reset, its handshake outputs must be 0. An edge
  counts as low when the pin was low at any moment since the edge before
  it, so a pulse between two edges makes the next edge low. The window
  then runs from the third edge after the first low edge to the fifth
  edge after the last one (``cost_ready``, ``wload_ready`` and
  ``agg_valid`` in ``clk`` edges, the AXI readies and valids and ``irq`` in
  ``axi_clk`` edges). This is the interface rule: nothing transfers after
  edge 3 of the fall until edge 7 of the rise, and a pulse between two
  edges closes the ports at its edges 4 to 6. With ``test_mode`` at 1 the
  window is the edge after each edge that saw the pin low.
- Both pins fall 0.1 ns after time zero, before the first edge. Unknown
  handshake outputs fail from the fourth ``clk`` edge and from the fourth
  ``axi_clk`` edge on. Before that the outputs are undefined, so no
  transfer, offered response or port rule counts at ``clk`` edges 1 to 3
  (AXI responses up to ``clk`` edge 6). Sign-off's gate-level runs start
  the flops at random values and at all ones, and failed there on
  ``cost_ready`` and ``agg_valid`` at edges 1 and 2 until the bench left
  that window out. The four-state simulator with the tile started at
  random values (seeds 1 to 3 and 7) and at all ones passed every run
  tried after the change.
- No write response or read data may come without an access outstanding,
  and both are held until taken. A response may still come up to the third
  edge after ``axi_rst_n`` falls, while the master has already dropped the
  access, so the check of a response without an access pauses from the
  first low edge to the end of the window.
- A watchdog ends a run that overstays its cycle budget.

Every strip ends with the same sequence. ``irq`` must rise within 64
``axi_clk`` cycles of the last beat, STATUS must show DONE with BUSY and
START_IGNORED at 0, STRIP_CYCLES must equal the ``clk`` edges from the one
that took ``cost_first`` to the one that took the last beat, and ROWS_OUT
must equal H. After the W1C of DONE, ``irq`` must fall within four cycles,
and 100 cycles later DONE and BUSY must still be 0 with ``irq`` having risen
exactly once. A START that acted twice would show as START_IGNORED or as
BUSY after the strip.

Further numbers that the runs hold the tile to:

- BUSY is read four ``axi_clk`` cycles after the START response and must be 1.
- A weight load without gaps and without a running strip must take exactly
  4,584 consecutive edges, so ``wload_ready`` may not fall, also while a
  strip is armed.
- After a core reset the waiting weight beat must be taken within seven
  ``clk`` edges of the pin's release, and the window forbids it before the
  seventh, so it is taken exactly there. After a pulse between two edges
  the seven edges count from the edge before the pulse.
- An armed strip that waits for weights holds ``cost_ready`` at 0 and
  ``wload_ready`` at 1 for 200 edges in ``core_reset``, and STATUS shows
  BUSY without WEIGHTS_LOADED.
- After a core reset alone no strip may arm: with a cost beat on the port
  and the weights loaded again, ``cost_ready`` stays 0 for 64 edges and
  STATUS shows neither BUSY, START_IGNORED nor FRAME_ERROR.
- After a register reset the first read and write must be taken within
  eight ``axi_clk`` cycles of the release, and STRIP_CONFIG must read 0.
- With ``test_mode`` at 1 the waiting weight beat must be taken at the
  second ``clk`` edge after ``rst_n`` rises, also after a pulse across one
  edge, and the first read at the second ``axi_clk`` edge after
  ``axi_rst_n`` rises.
- A reload offered during the drain must start within eight ``clk`` edges
  of the strip's last beat.

Throughput figure
-----------------

Output row 4k + 1 needs L1 rows up to 4k + 13, so rows 1 to 4, 5 to 8 and
9 to 12 of a strip of 24 rows leave after L1 rows 13, 17 and 21. Rows from
13 on wait for L1 rows beyond the last input row and belong to the drain,
and row 0 leaves early, alone. We therefore measure between the last beats
of rows 5 and 9, which lie in the steady span away from both of its ends,
and print a quarter of the difference as ``FIGURE row_cycles``.

Schedule
--------

The ``workload`` run also holds its strip to a record of the schedule. For
each of the 24 output rows the bench holds the ``clk`` edges from the edge
that takes ``cost_first`` to the edge that takes the row's last beat
(``WORKLOAD_ROW_END``); the last entry, 1,485,978, is the strip's
STRIP_CYCLES. The run fails on every row that ends at another edge and
prints the difference, and then prints ``schedule: N of 24 rows at their
recorded cycle``.

The specification bounds the throughput (92,000 cycles a slab row) and
fixes no cycle count, so the table is not a requirement. It is the
schedule of this RTL, taken from the run's ``row N`` lines less the edge
of ``cost_first`` (the last beat's edge less STRIP_CYCLES), and it makes
every change of the schedule visible: a job that ends or starts one edge
early or late moves every later row by that edge. A deliberate change of
the schedule (pipeline depth, job order, the wait between jobs) renews the
table in the same commit and says why. The cost port runs at full rate,
``agg_ready`` is 1 and the tile is idle when ``cost_first`` is taken, so
the entries count ``clk`` edges alone: the register traffic on ``axi_clk``
and the clock period do not enter them. The four-state simulator gave the
same 24 rows at 0.909 and 0.833 ns, and so did Verilator under sign-off in
all five configurations of release 1.5's release run (commit ``854fe38``,
``runs/release-1.5.rst``).

The check sees a change that keeps every beat's data and order and every
register and event as the specification states them, and moves only the
edge where a job starts. After the last step of a job the sequencer waits
for ``dp_busy`` at 0 and ``act_wr_empty`` at 1 (microarchitecture notes,
Bank writes), and ``dp_busy`` covers a step from M1 to the packer's
output. Without the packer's output valids (``rq_wr_valid`` and
``beat_valid``) in ``dp_busy``, a job that ends with a bank write still
waits, because its last word is then in a write queue and
``act_wr_empty`` is 0. A job that ends with an output beat, the L7 job of
each output row, is taken as idle one edge early, and so is the start of
the next job. On such a copy of ``cva_requant.v`` every beat, register and
event of the nine runs is as expected; the workload strip ends 23 edges
early (row 1 one edge early, row 23 23 edges) with ``row_cycles`` 61,872,
within the goal, and only the schedule check fails, on rows 1 to 23.

That copy is kept as ``tests/faults/dp_busy_and.patch`` and planted by
sign-off's faults check in every configuration (the ``[[fault]]`` entry of
each file under ``signoff/``): the workload run must pass on the project
and fail on the copy. ``make ci`` runs the faults check of revision A. In
release 1.5's release run the faults check passed in all five
configurations, each catching the copy at row 1 of the schedule.

Results
-------

All nine runs pass on the current RTL, in Verilator under sign-off
(``signoff run --only lock,design,bench,coverage,mutants`` on the review
changes) and in the four-state simulator (``make sim``), with the same
figures in both. The release run (commit ``370bf21``) passed them again under
sign-off, in the runs of both revisions, with ``row_cycles`` 61,873. The
table's CPU figures come from the earlier sign-off runs named below. ``reload`` passes with the one-edge gap in
``wload_ready`` that the specification now states (see Resets and races).

================== ====== ============== ======= ===========================================
run                result last edge      CPU s   figures
================== ====== ============== ======= ===========================================
``workload``       pass   1,490,629      11.0    row_cycles 61,873, strip 1,485,978 cycles
``stalls +seed=1`` pass   513,667        4.9     strip 505,990 cycles, 4,829 ROWS_OUT reads
``core_reset``     pass   1,210,045      9.2     weight beat taken 7 edges after each release and
                                                 each pulse, 512 and 803 beats before the pulses
``register_reset`` pass   253,169        2.3     first accesses 7 ``axi_clk`` cycles after release
``reload``         pass   515,628        4.9     cost_first 5 edges after each load that went
                                                 first, loads 4 edges after each strip
``registers``      pass   262,117        2.5     strip of H = 4 in 248,543 cycles
``test_mode``      pass   under 16,000   0.2     weight beat 2 edges after each release and the
                                                 pulse, read 2 ``axi_clk`` edges after release
================== ====== ============== ======= ===========================================

The last edge is that of the last aggregated beat, or of the end of the run
for ``test_mode``. The CPU figures are the runs' own times in one sign-off
run, except that of ``reload``, which comes from the later sign-off run of
the review changes on a busy machine (the other runs took 11.8, 14.6, 5.0,
2.6, 2.5 and 0.2 s there). Two sign-off runs of this bench gave 29.9 s and 30.9 s of simulation
for the runs together. Before the reset windows of the assertion pipeline and the races,
the runs took 32.7 s and 29.9 s in two sign-off runs. On a machine busy
with other jobs, where the earlier bench took 41.5 s, this one took 42.2 s,
so the changes add about 0.7 s. Sign-off runs of the same bench have
differed by half depending on the load of the machine, and 40 s is what
gate simulation and mutants allow, so a new strip must replace an old one
rather than add to them. Between the last beats of rows 5 and 9 the
workload spends 247,492 cycles, so ``row_cycles`` is 61,873
against the goal of 92,000. A strip of four rows costs 248,518 cycles.

Before the RTL existed, the bench was run against a small behavioural
stand-in of the tile, kept in the build folder, with one fault at a time.
Each of these faults made the named run fail:

================================================ ============== ===========================================
fault                                            run            first check that failed
================================================ ============== ===========================================
one output bit flipped in beat 777               reload         expected data of beat 777
``cost_ready`` high during a load                reload         cost and weight beat at one edge
``wload_ready`` high while a strip runs          reload         weight beat while a strip runs
``agg_valid`` not forced low in reset            core_reset     port active in reset
DONE raised again 500 cycles after the strip     reload         one ``irq`` rise at the next strip's end
DONE never raised                                reload         ``irq`` after the last beat
a START that acts twice                          reload         BUSY without START_IGNORED after START
STRIP_CYCLES one too high                        registers      STRIP_CYCLES
OKAY for unmapped addresses                      registers      SLVERR on an unmapped write
W1C ignored                                      registers      W1C clears START_IGNORED
``irq`` ignoring IRQ_ENABLE                      registers      ``irq`` with IRQ_ENABLE at 0
START acting while busy                          registers      START while busy
================================================ ============== ===========================================

The newer checks were shown to fail on copies of the RTL in the build
folder:

=================================================== ============== ===============================================
fault                                               run            first check that failed
=================================================== ============== ===============================================
a W1C that wins over an event at the same edge      registers      LOAD_ERROR lost, W1C one cycle after the load
``test_mode`` ignored by both reset synchronizers   test_mode      weight beat within 2 edges of the release
activation read registers left uncleared by reset   core_reset     expected data of beat 0 after the first pulse
reset synchronizer without asynchronous assertion   core_reset     weight beat after the first pulse
=================================================== ============== ===============================================

``make sim`` was run once on the copy with the W1C fault. It printed FAIL
for ``registers`` alone and exited non-zero.

The first two faults were run in the four-state simulator and the last two
in Verilator. The copy of ``cva_act_banks.v`` from before commit f9dc859,
which added the clearing cycle, was also run in the four-state simulator,
with the same result. On that copy every beat of the strip after the first
pulse differs (803 of 803), and so do 2,036 of the 2,048 beats of the strip
after the second pulse. The pulses leave a stale word in a pair
or band register, and the OR merge adds it to every later read of that
band. Without asynchronous assertion the synchronizer never sees the
pulse. The waiting weight beat is then not taken, STATUS still shows BUSY
and WEIGHTS_LOADED, STRIP_CYCLES keeps the last strip's count, and the
strip's later beats arrive with no strip expected.

To place the pulses we swept single pulses, one at a time, over 26 moments
of an h4a strip on the copy from before the fix, each followed by a full
strip. Six of them failed (130,000, 210,000, 216,000, 222,000, 228,000 and
246,000 edges after ``cost_first``), each with an ENC, QTR or HALF read in
the pair stages. The other 20 passed, among them every moment with no read
or only an IN read in flight. A pulse placed one cycle later can differ.
The ENC moment at 130,000 edges caught nothing when the bench moved it by
one cycle, and it was also dropped to save time.

Mutants
~~~~~~~

The release run of release 1.0 (commit ``370bf21``) caught 26 of the 30
mutants drawn over all modules and all 20 in control logic, with the same
four survivors, and reached 99.0% of lines and 98.5% of branches. Both
runs of release 1.1's release run (commit ``a5a2a4b``) gave the same
figures and survivors. The
discussion below comes from earlier runs. Its mutant and coverage figures
are from the bench before the reset windows of the assertion pipeline and
the races. The sign-off run of the
review changes (``--only lock,design,bench,coverage,mutants``) passed
coverage and mutants again, with the same four survivors at the same
lines (the skid tail then at ``cva_slab_writer.v:121``), in 1,196 s.

Sign-off's mutant check catches 26 of the 30 mutants drawn over all modules
(86.7% against 85%) and all 20 in control logic (100% against 70%). Ten of
the draw over all modules were set aside by the check's own rule (idle RAM
pins, unused reads, scan mode) and redrawn. The check took 512 s. The
clearing cycle after reset in ``cva_act_banks.v`` changed the draw there,
so the figures differ from the earlier run's 27 of 30.

Two of the five survivors of the earlier sign-off runs are now caught:

- ``cva_window_former.v:242``, ``s0_phase == PHASE_TAP`` stuck at 1 in
  ``walk_end``. It ends a job's walk at its scale step when the walk's
  counters already hold the last voxel's last tap, which only a core reset
  that stops the walk there can leave behind. The first core reset of
  ``core_reset`` is placed on that tap, and the strip after the resets then
  fails from beat 0.
- ``cva_axi_regs.v:181``, ``read_address_held`` not cleared by the register
  reset. In functional mode ``s_axi_arready`` falls one edge before the
  logic enters reset, so the flag is already 0 there and the mutant changes
  nothing. With ``test_mode`` at 1 both act at the same edge, and the
  ``test_mode`` run takes a read address at that edge. The mutant then
  answers the dropped read after the release, and the run fails on read data
  with no read outstanding.

Four stay survivors. The first two need an internal state that no input
sequence reaches. The last two change a register of the read path only
while its word cannot reach the staging registers of the window former:

- ``cva_slab_writer.v:125``, the skid's tail write stuck at 0. The skid
  takes a beat only when the packer holds a full word that the IN write
  queue refuses, and the queue refuses only with two words waiting. Only L1
  reads the input rows. By the ring table of the specification, slots 0 and
  1 are in ``in_ram0`` and slots 2 and 3 in ``in_ram1``, so of the three
  rows an L1 job reads at most one shares a macro with the row being
  written, and it is read in one third of the taps of every output voxel
  and group. The window former reads a word only when a tap needs a new
  one (ping-pong tap staging in the microarchitecture notes), and three
  neighbouring taps in d lie in at most two words, so the queue finds a free
  cycle of its macro at least once in every three cycles. The writer packs
  at most one word every four cycles, so the queue never holds a second
  word and the skid never fills.
- ``cva_act_banks.v:125``, HALF queue entry 2 overwritten by entry 3. This
  changes data only when a word is pushed while entry 2 holds one, which
  needs three words waiting in the HALF queue. A queued write waits only for
  a read of the same macro, and by the ring table no job reads a HALF macro
  that it writes (L1 writes slot 12 in ``half_ram3`` and reads IN, L2 writes
  ``half_ram0`` and reads ENC or slot 12, L3 writes ``half_ram1`` and
  ``half_ram2`` and reads ``half_ram0``, L6 writes ``half_ram3`` and reads
  QTR and L3 rows). A job starts only when the last job's writes have left
  the queues, and a HALF word needs at least eight output voxel and group
  steps, so the queue never holds a second word.
- ``cva_act_banks.v:378``, ``north_stage3`` set instead of cleared by the
  core reset. It sets ``band_stage4`` at the first edge after the release,
  so the final merge register loads once more at the second edge and keeps
  that word on ``act_rd_data`` until the next read. After a short reset the
  word can be a HALF or QTR read caught in the north band register. The
  window former takes ``act_rd_data`` into its staging only at the edge
  after the final merge of a read, or at a reset edge, and after every
  reset it reads again the first word that a tap needs. The unmutated RTL
  also keeps a read's word in the final merge register after some short
  resets, without harm for the same reason.
- ``cva_act_banks.v:378``, ``north_loaded`` cleared instead of set by the
  core reset. The north band register then skips its clearing load at the
  first edge after the release. The reset has set ``pair_loaded``, which
  sets ``north_loaded`` again at that edge, so the register is cleared at
  the second edge instead, from pair registers cleared at the first. The
  final merge register loads at neither edge, because ``band_stage4`` is 0
  and the reset is over, and a read issued after the release reaches the
  band registers at the fifth edge at the earliest.

  We searched for a short core reset that kills either mutant, with a copy
  of the RTL for each. The logic's reset edges were placed from two edges
  before to six edges after the edge where the banks take an isolated HALF
  read, an isolated QTR read and a HALF read in a mixed HALF and QTR run of
  an h4a strip (217,148, 222,305 and 217,187 edges after ``cost_first``).
  Each moment was tried as a pin pulse between two ``clk`` edges and as a
  pulse across one edge with ``test_mode`` at 1, and every cut strip was
  followed by a reload and a full extreme strip. All 54 pulses passed on
  the RTL and on both mutants. Probes in a copy of the bench, kept out of
  the repository, saw the word in the north band or the final merge
  register differ from the unmutated RTL after 11 pulses with
  ``north_stage3`` set and 12 with ``north_loaded`` cleared. Every word
  taken into staging and every tap sent to the array still matched the
  unmutated RTL. On a copy without the clearing cycle the same runs failed
  at four of the 18 pulses at the first read, from beat 0 of the strip
  after the pulse. No short core reset can kill these two mutants, so none
  was added to the bench.

Two mutants of the release draw over all modules and one in control logic
change no output, and the check replaced them once its proofs showed that.
One of them, ``cva_sequencer.v:215``, ``count2 < half_rows`` stuck at 1 in
``ready[2]``, needs a proof close to the check's time limit. The term is
redundant: ``need2`` is ``2 * count2 + 2``, so while ``count2`` is at
least ``half_rows`` (``2 * strip_quads``) the other term asks for at least
``4 * strip_quads + 2`` rows of L1, and ``count1`` never exceeds
``full_rows`` (``4 * strip_quads``). No test can catch the mutant.

The check gives that proof (a reachability proof on the mutant's logic
beside the RTL's) 16 s of CPU time, and ``patience`` does not lengthen it:
a run at commit ``43b7043`` with ``patience = 6`` showed the same limit in
the proof's command line. Where the proof finished, its own report gave
9.4 to 12.5 s (release runs of ``370bf21``, the record run of revision A
and three runs of the check alone at ``43b7043``). Run by hand on the
logic that the check wrote, on an idle host, it took 9.7 and 11.7 s of CPU
in all, and 13.1 to 14.6 s each with fifteen copies at once. On a busier host it runs out: it ended with no verdict in two local runs
of ``make ci`` at ``fa1b3dd`` and ``05760ef``, which took 600 and 950 s
where an earlier one took 476 s, and in revision B's record run at
``43b7043``, which ran beside revision A's routing and DRC checks. The check then counted the mutant as a survivor,
25 of 30, and failed. It finished in both record runs of release 1.1
(commit ``0768754``) and in both runs of its release call (commit
``a5a2a4b``), and on the patched RTL in the record runs of A1 and B1
(commit ``81dbfe2``) and both runs of release 1.2's release call (commit
``6c45f56``), each at seven parallel checks on an otherwise idle host.
The design is not changed for a mutant, so this
check's verdict depends on the load of the host while that proof runs.
``make ci`` runs the bench alone, after the flow steps, and the landings'
CI runs passed it.

An instrumented copy of the bench, kept out of the repository, saw at most
one word in the IN and in the HALF queue and an empty skid in every run.

Coverage
~~~~~~~~

The nine runs reach 99.0% of the RTL's lines (1,040 of 1,051) and 98.5%
of its branches (517 of 525), against 90% each.

These lines remain unreached, and no port traffic reaches them:

- The skid of ``cva_slab_writer.v`` (lines 103, 114, 115, 120 and 123) and
  the arm of line 185 for a word that waits in the packer, because the IN
  queue never refuses a word (see the first survivor above).
- ``cva_sequencer.v:278``, a strip that ends while its last job is still
  out. With ``agg_ready`` at 1 the end of the strip and the last job's done
  reach the sequencer at the same edge, two edges after the last beat is
  taken (edges 488,571 and 488,573 of an earlier ``core_reset`` run, seen
  with the instrumented copy). A stalled sink only moves the end of the
  strip later.

The ``test_mode`` paths of ``cva_reset_sync.v`` are now reached by the
``test_mode`` run.

Own checks outside sign-off
---------------------------

Four short checks cover what the sign-off command does not: a scan shift
through every chain, a four-state run of the RTL after reset, a report of
the clock tree and a check of the spare cells. Each ends with a PASS or FAIL line and a non-zero exit
on failure.

================ ================================================== ==========
target           checks                                             run time
================ ================================================== ==========
``scan-sim``     every chain of the placed netlist shifts a known   2 s
                 stream in exactly its length, with its inversion
``xstate``       no control output is unknown from reset on         under 1 s
``clock-report`` insertion delay, skew, port registers and SRAM     8 s
                 clock lead at SS and FF
``check-spares`` each revision's spare cells against their plan:    30 s
                 presence, cell, place, ties, clocks, open outputs,
                 reach; revision B's against revision A's
================ ================================================== ==========

Spare cell check
~~~~~~~~~~~~~~~~

``make check-spares`` runs ``scripts/check_spares.tcl`` on the final
database of each revision; ``doc/physical.rst`` (Checks) lists what it
holds. On the layouts of ``runs/events-1.rst`` it passed on both: 74
clusters, 740 spare cells and 148 tie cells, 101.4 um2, every logic cell
within 34.9 um of a cluster and every cell of the dense units within
15.4 um, and revision B's 888 entries equal to revision A's.

``make check-spares-faults`` gives the check three bad databases written
from revision A's final one by ``scripts/spare_faults.tcl``. The database
refuses to move a FIRM cell or to rewire a dont_touch cell or net, so the
script releases the victim (``spare_c001_nand2``) for each edit and holds it
again before writing. On commit ``a052c57``, and again in the release run
of release 1.1 (commit ``a5a2a4b``), the check failed on each, as it
must:

=============================== ================================================
bad input                       lines that failed
=============================== ================================================
``spare_c001_nand2`` removed    every planned spare is in the database (1
                                missing); the reach, since cluster 1 is no
                                longer complete (logic 86.7 um from a complete
                                cluster)
``spare_c001_nand2`` moved by   every spare at its planned place and
ten sites (0.54 um)             orientation (44.010 against 43.470 um)
``spare_c001_nand2/A`` joined   every tied spare input is on a tie net of its
to a functional net             own cluster (``_050874_``)
=============================== ================================================

The views' spare list is compared with the DEF by ``make check-views``,
which reads the DEF on its own rather than the database. With one entry of
a copy of the list moved to x = 1.000 um, that comparison reported the
difference (``spare_c001_aoi22``: DEF 43,794, list 1,000 database units).

Scan shift
~~~~~~~~~~

``make scan-sim`` simulates ``build/flow/3_place.v`` with the cell models
and the SRAM and clock gate models of ``tb/models/``. The testbench holds
``test_mode`` and ``scan_en`` at 1 and runs both clocks at 100 MHz. Every
chain gets its own stream of 64 alternating bits, a single one in 64 zeros
and then a 16-bit LFSR, for the longest chain's length plus 256 edges. The
walking one and the LFSR make a chain that is one flop short or long fail,
which alternating bits alone would not.

``scripts/scan_chains.py`` reads the chain lengths from
``build/flow/scan_chains.txt`` and fails unless every flop listed there is a
scan flop of the netlist and every scan flop is on exactly one chain. The
lengths go to the testbench as plusargs.

After edge e, ``scan_out[n]`` must show the bit shifted in at edge e - L of
a chain of L flops. Every SDFH cell drives the next SI from its QN, so the
bit is inverted when L is odd. The run starts from X, so a chain with a
broken SI shows an unknown ``scan_out``.

====== ====== ======== ======== ========== ======
chain  length inverted compared mismatches result
====== ====== ======== ======== ========== ======
0 to 5 1,716  no       257      0          pass
6      1,711  yes      262      0          pass
7      89     yes      1,884    0          pass
====== ====== ======== ======== ========== ======

The same run passes on a netlist written from ``build/flow/4_cts.odb``,
with the clock tree in place and the chain file of the placement.

We showed it fail twice. With the SI pin of ``u_window.stage1[0]`` (flop 800
of chain 3) left open in a copy of the netlist, chain 3 missed all 257
compares with ``scan_out[3]`` unknown from edge 1,716. With the lengths of
chains 0 and 7 given one off, both chains failed (chain 7 only from edge
153, after the alternating bits).

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make xstate`` runs ``tb/xstate_tb.sv`` on the RTL from X. Both reset pins
fall 100 ps after time zero, before the first ``clk`` edge, and are
released after 16 edges. A pin that starts low would give the synchronizers
no falling edge, and they would clear one edge late. From the sixth edge
after the pins fall to the end of the run, these outputs are checked at
every falling edge of their clock:

- ``clk``: ``cost_ready``, ``wload_ready``, ``agg_valid``, ``agg_first``,
  ``agg_last`` and ``scan_out``
- ``axi_clk``: ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
  ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``
  and ``irq``

After release the bench reads ID, writes and reads back IRQ_ENABLE and
STRIP_CONFIG, reads STATUS, and writes and reads an unmapped address, which
must answer SLVERR. The run covers 100 ``clk`` and 50 ``axi_clk`` cycles.

The check passes on the current RTL, and on the RTL before the assertion
pipeline, where the accesses end sooner and the run covers 96 and 48
cycles. With the pins low from time zero it failed on the current RTL: the
AXI readies, valids and responses were unknown at the ``axi_clk`` falling
edge of the sixth ``clk`` edge, one ``axi_clk`` edge before their reset.

It failed on an earlier RTL, where ``s_axi_bresp`` was unknown for 15
``axi_clk`` cycles and ``s_axi_rresp`` for 11, from reset until the first
write and read response, because neither register was reset. With both
cleared by the port reset in a copy of ``cva_axi_regs.v``, the run passed.
We also showed it fail on a copy of ``cva_out_stage.v`` whose first and last
flags lose their reset: ``agg_first`` and ``agg_last`` were unknown in all
96 cycles.

Clock tree report
~~~~~~~~~~~~~~~~~

``make clock-report`` reads ``build/flow/4_cts.odb`` (or ``CLOCK_DB``) with
the functional SDC and the tree taken as built, at SS and FF, on parasitics
estimated from placement. Arrivals are midway between early and late, as
sign-off takes them. For each clock it reports:

- the insertion delay of the registers (least, mean and most arrival) and
  their skew, with SRAM and clock gate pins left out
- the registers on port paths, which must lie within 30 ps of their clock's
  mean arrival at both corners
- for each SRAM, the lead of its clock pin over the flops that drive its
  inputs. The mean lead at FF must be within ``sram_lead_tolerance`` of
  ``sram_clock_lead`` in ``flow/settings.tcl``, and no driver may be clocked
  ahead of the SRAM at either corner.

It also fails when a clock port still drives anything but a buffer, so a
database without a tree is refused, and when a clock has no registers, no
port registers or an SRAM without drivers. The port registers and SRAM
drivers are found from timing paths, independently of the tree stage's own
measurement, and both give the same figures on the current tree.

On the current tree every target is met:

======== ====== ======== ======== ======== ======= ====================
clock    corner least    mean     most     skew    port registers
======== ====== ======== ======== ======== ======= ====================
clk      SS     306.3 ps 316.5 ps 329.6 ps 23.3 ps 278, -7.0 to +9.6 ps
clk      FF     181.4 ps 190.0 ps 201.7 ps 20.3 ps 278, -6.0 to +11.7 ps
axi_clk  SS     315.6 ps 315.9 ps 316.4 ps 0.8 ps  71, -0.3 to +0.4 ps
axi_clk  FF     190.0 ps 190.2 ps 190.7 ps 0.8 ps  71, -0.2 to +0.3 ps
======== ====== ======== ======== ======== ======= ====================

The mean SRAM lead is 38.9 to 55.7 ps at FF and 78.8 to 91.3 ps at SS. The
least lead over any driver is 35.8 ps at FF (``half_ram0``).

We showed it fail three ways. On the placed database without a tree it
stopped at the tree check. On a tree from the stock tree builder, without
the SRAM branch, every SRAM missed its lead (mean lead at FF from -21.7 to
+14.2 ps). With the clock pin of ``u_writer.cost_ready`` moved to the net
behind the root buffer in a copy, that register read -349 ps from the mean
at SS and the port check failed.

IRQ_PENDING (revisions A1 and B1)
---------------------------------

Revisions A1 and B1 add the read-only register IRQ_PENDING at 0x01C. The
RTL and the bench of revisions A and B stay as they are. The change is two
patches in ``eco/irq_pending/``, ``rtl.patch`` on ``rtl/cva_axi_regs.v``
and ``tb.patch`` on ``tb/pisanite_cva_tb.sv``, which ``make irq-sources``
applies to copies under ``build/irq_pending/`` and which must apply
without offset or fuzz. ``eco/irq_pending/design.json`` names the patched
files and adds the run ``irq_pending``; ``signoff/pisanite_cva_a1.toml``
and ``pisanite_cva_b1.toml`` read it.

The patched bench changes ``registers`` and adds ``irq_pending``:

- ``registers`` reads IRQ_PENDING as 0 with OKAY after reset. 0x01C leaves
  its list of unmapped addresses, and 0x020, 0x400 and 0xFFC stay SLVERR
  for reads and writes, which change nothing.
- ``irq_pending`` sets each of the four sticky bits with its IRQ_ENABLE
  bit at 1 (the bit pending, ``irq`` at 1) and at 0 (STATUS shows it,
  IRQ_PENDING and ``irq`` at 0, until the enable is written), and clears
  it by W1C. LOAD_ERROR and START_IGNORED come from a short load and a
  START with QUADS 0, FRAME_ERROR and DONE from two strips of four rows,
  one enabled and one masked.
- The read at the edge where an event sets a bit: no port marks that edge
  but ``irq``, so the read is swept over LOAD_ERROR and START_IGNORED one
  ``axi_clk`` cycle a round. Every read must return 0 or the bit, the
  rounds must switch from 0 to the bit exactly once, and the switch must
  fall where ``irq`` rises.
- The read at the edge where a W1C write clears a bit, in the way of the
  existing read-and-write case: the read taken at the write's edge returns
  the bit and later reads return 0. A sweep of a W1C write, an event and a
  read at one edge shows the event winning.
- After ``axi_rst_n`` alone, IRQ_PENDING and IRQ_ENABLE read 0, and a
  LOAD_ERROR raised during that reset shows in STATUS alone. After
  ``rst_n`` alone the pending bits stay.
- The first read after each reset: after the register reset it is taken at
  the first edge where ``s_axi_arready`` is 1 (13 ``clk`` edges after the
  release), after the core reset within 4 edges.
- Writes to 0x01C and 0x01F (all ones, zeros, a strobed byte) answer OKAY
  and change neither IRQ_ENABLE, STATUS, STRIP_CONFIG nor IRQ_PENDING.
  0x01D, 0x01E and 0x01F read IRQ_PENDING, and bits 0 and 5 to 31 read 0
  while BUSY, WEIGHTS_LOADED or CORE_IN_RESET are 1.

One assertion runs at every ``axi_clk`` edge of every run of the patched
bench. It reads the ports and the bench's own reset window alone, so that
it runs on netlists. A read returns the register state of the edge where
its response rises, and ``irq`` shows that same state up to that edge, so
at the first edge where the response of a read of word 7 is valid, its
bits 4 to 1 must be non-zero exactly when ``irq`` was 1 at the edge
before. It is off from the first low edge of ``axi_rst_n`` until five edges
after its release, because the port reset clears ``irq`` one edge before
the sticky bits. ``irq_pending`` evaluates it 74 times and fails below 20.
A copy of the bench that delayed ``irq`` by one ``axi_clk`` cycle failed it
three times, and failed the sweeps.

Results on the patched RTL:

=========================================== ===================================================
run                                         result
=========================================== ===================================================
``make sim-irq``, four-state simulator      8 runs pass; ``irq_pending`` 3.3 s of wall time,
                                            508,000 ``clk`` edges
sign-off of the function checks on A1's     lock, design (14), bench (12), coverage (3) and
configuration (``--only``)                  mutants (2) pass; ``row_cycles`` 61,873
coverage and mutants                        at the sign-off bars; mutants 26 of 30 and 20 of
                                            20, the same four survivors as release 1.1
whole sign-off runs of A1 and B1            bench, gatesim (16), coverage, mutants, equiv and
(record)                                    rtl pass in both
whole sign-off runs of A1 and B1            the same pass in both, at the release bars; mutants
(release call, commit ``6c45f56``)          26 of 30 and 20 of 20 (``runs/release-1.2.rst``)
whole sign-off runs of A1 and B1 on the     bench, gatesim (20), coverage, mutants, rtl and
new layouts (record, commit ``3c77bf2``)    equiv against the spliced reference (12,106 of
                                            12,106 registers) pass in both; mutants 26 of 30
                                            and 20 of 20 (``runs/events-1.rst``)
=========================================== ===================================================

The mutant draw over the patched RTL left the same four survivors as
release 1.1 (below), so no new survivor needed a test.

Bad inputs, each with ``make check-irq-bench-faults``, which CI runs:

- The patched bench on the frozen RTL fails ``registers`` ("read of 01c
  answered 10, 00 expected"). Run in full, it also fails ``irq_pending``
  (141 failed checks) and passes the other six runs.
- The frozen bench on the patched RTL fails ``registers`` ("read of 01c
  answered 00, 10 expected", and the same for the write). The other six
  runs pass.

Sign-off's ``rtl`` check compares the final netlists of A1 and B1 with
the patched RTL, and its ``equiv`` check with a reference netlist,
``build/irq_pending/reference/pisanite_cva.v``. The patched layouts keep
revision A's synthesized multipliers, which a new synthesis of the patched
RTL builds in another form, and against such a netlist ``equiv`` left the
289 ``u_mac.product`` registers undecided. The reference is therefore
spliced by ``scripts/splice_cones.py`` (``make irq-synth``): revision A's
synthesized netlist, with the next-state cones (every input pin but the
clock) of the 94 registers of ``u_regs``, the only logic that the patch
changes, taken from the patched RTL's synthesis. It copies 284 cells and
removes the 227 cells of A's that are left without a load. It reads pin
directions from the Liberty views, and stops without writing a netlist if
the register pattern matches nothing, if the two netlists differ in their
registers, macros or a register's clock, or if a copied cone reaches a net
that the base lacks.

- ``make equivalence-irq`` proves the reference equal to the patched RTL
  with the equivalence step, as ``make equivalence`` does revision A's
  netlist and the frozen RTL, with A's synthesis stages as hints:
  "EQUIVALENT", with ``scan_en`` at 0.
- ``make check-splice-faults`` gives the splice a pattern that matches no
  register, and a patched netlist with ``u_regs.s_axi_rdata[1]`` removed.
  Each stopped with its own error and wrote no netlist.
- ``make equivalence-a1`` and ``equivalence-b1`` prove the final netlists
  of A1 and B1 equal to the patched RTL with the equivalence step, the scan
  outputs left out and the patched synthesis's stages as hints: "EQUIVALENT"
  for both. With revision A's stages as hints the same step gave no answer
  on both netlists after about nine minutes, with 89 registers of the RTL
  left without a partner.
- ``make check-equivalence-fault-a1`` runs the step on A1's netlist against
  the frozen RTL, where it must find a difference: it found one at
  ``s_axi_bresp[1]``. Given revision A's netlist instead
  (``EQUIV_FAULT_NETLIST``), which equals the frozen RTL, the check failed,
  as it must.

These ran on the layouts of the record runs at commit ``3c77bf2``
(``runs/events-1.rst``).

``make check-spares-a1`` and ``check-spares-b1`` run the spare check with
the change's gate list (``USED``): the 18 listed spares must be the only
ones in use, with every pin connected and dont_touch cleared, dont_touch
must be off exactly on the six tie nets that they left, every tie net keeps
a load, and the reach counts a cluster with a used spare as incomplete.
Both pass against their own lists and against the lists of A and B, with
every logic cell within 35.7 um of a complete cluster and every cell of the
dense units within 18.0 um. ``make check-spares-faults-eco`` gives the
check an unused spare with dont_touch cleared, the list without its last
spare and the list with an unused spare added. On the build of commit
``81dbfe2`` each failed on its own line, as it must: "every unused spare
gate and tie cell is dont_touch" (``spare_c001_nand2``), "the spares in use
are exactly the 17 that the change lists" (``spare_c019_xor2``) and "every
pin of a used spare is connected" (``spare_c001_nand2/Y``).

Found while writing the test, in the frozen RTL of every revision: the
first beat that an armed strip drops ahead of ``cost_first`` sets
FRAME_ERROR, and the beats dropped after it do not, even when software has
cleared it in between. The interface specification now says so. The test
uses one such beat per strip.

Weaknesses of the test:

- The assertion sees ``irq`` only where a read of IRQ_PENDING returns, and
  compares any bit, not which bit. The runs other than ``irq_pending``
  evaluate it once (``registers``) or not at all. The exact values are
  checked by the test's own reads.
- The sweeps find the event's edge by the rise of ``irq``. Read data and
  ``irq`` late by the same edge would pass them; only the single switch
  from 0 to the bit does not rest on ``irq``.
- DONE and FRAME_ERROR are not swept at their edge, since each costs a
  strip.
- The assertion is off in the reset window.

Weaknesses of the core event runs:

- Latency is seen through ``irq``, which is registered from STATUS. The
  STATUS bit's own latency is only implied.
- On the current RTL every W1C of ``event_bursts`` lands on an edge with
  an event, which wins, so ``irq`` stays 1 through each burst. The runs
  check that the bit survives the clear, not that it falls and comes back.
- A delay of the events by two more edges is caught only by
  ``reset_events``. DONE latency with no reset nearby, START_IGNORED
  around a reset, and seeds other than 1 are not run.

The 1.2 GHz grade
-----------------

The grade runs revision A's RTL and bench as they stand:
``design_1200.json`` names the same RTL files, bench and plusargs as
``design.json``, with ``clk`` at 0.833 ns and ``axi_clk`` at 1.666 ns.
Sign-off adds ``+period_ns=0.833`` to each run, and the bench takes both
clock periods from it.

The bench places some reset events at fixed times in ns after a ``clk``
edge, and two of them fall on the other side of an edge at 0.833 ns:

- The third race trial cut by a core reset (``race_cut_trial(-2, 0.88,
  0.75)``) drops ``rst_n`` 0.88 ns after a rising edge: 29 ps before the
  next edge at 0.909 ns, 47 ps after it at 0.833 ns. The reset then takes
  effect one edge later than the trial was written for.
- The short core reset of ``short_reset_round`` (0.55 to 0.85 ns after a
  rising edge) lies within one period at 0.909 ns and spans the next edge
  at 0.833 ns, so that edge samples ``rst_n`` low.

The bench passes both ways and checks the same outcomes, but at 0.833 ns
these two runs no longer test a reset that falls just before an edge or a
pulse that no edge samples. Revision A's runs at 0.909 ns, on the same
RTL, keep those alignments, so the grade's RTL is covered for them by
revision A's sign-off (every run of ``signoff/pisanite_cva.toml``).

Results at 0.833 ns, from the grade's record run beside revision A's
(``runs/events-1.rst``):

=============================== ============================= =============================
figure                          grade, 0.833 ns               revision A, 0.909 ns
=============================== ============================= =============================
bench runs                      13 of 13 items pass           13 of 13
cycles per slab row             61,873                        61,873
lines                           98.96%                        99.0%
branches                        98.48%                        98.5%
mutants                         26 of 30, control 20 of 20    26 of 30, control 20 of 20
survivors                       the same four                 cva_slab_writer.v:125,
                                                              cva_act_banks.v:125, :378 (two)
=============================== ============================= =============================

No case and no mutant catch was lost at 0.833 ns. The grade's own checks
(``make own-checks-g1200``) run the scan shift through all 8 chains of the
grade's routed netlist, the four-state reset check on the RTL, and the
clock report on the grade's routed database with its own constraints.

Not covered
-----------

- A schedule record for any strip but the workload's. The other runs
  compare STRIP_CYCLES with the edges they count themselves, so a change
  that moves jobs only under gaps, back-pressure or resets is seen by no
  check unless it also moves the workload strip.
- Strips of 12 to 20 rows and taller than 24 rows (QUADS 3 to 5 and 7 to
  30). A strip of 28 rows would take about 13 s of the 40 s budget.
- The saturation of STRIP_CYCLES, which needs 2^32 cycles.
- A core reset with ``test_mode`` at 1 while a strip runs. The pulse
  across one edge in ``test_mode`` lands in a load, where no bank read is
  in flight.
- Short core resets in strips of eight rows or more. An h8b strip sends its
  first output beat about 410,000 edges after ``cost_first``, against about
  215,000 for a strip of four rows, and two such strips do not fit the time
  that the runs may take.
- Scan capture (``scan_en`` at 0 with ``test_mode`` at 1) and fault
  coverage. Only shift is simulated.
- Hold on the shift paths. The cells have no delay here, and the scan
  shift mode of sign-off times them.
- The routed netlist in CI. ``make signoff`` gives the routed netlists of
  both revisions to the scan shift run with ``SCAN_NETLIST``, and the
  routed databases to the clock report with ``CLOCK_DB``. The clock report
  times them on wires estimated from placement, not on the extracted
  wires.
- Stream traffic in the four-state reset check. Only register accesses are
  made after reset there.
- The output of three of the five races. Those strips are cut by a core
  reset after 64 beats, and only the order, the bounds and the load's
  status are checked there.
- A core reset in an input row while output beats are in flight. In a strip
  of four rows the input ends long before the first output row.

