Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits and errors,
and the budgets. Each finding below was shown with a failing case, and the
plan was fixed before the specification was written. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Transposed convolutions aligned as ``o = 2i + k`` put half row 10
       (from full rows 19 to 21) on full row 21, one voxel off its skip,
       and the error grows to three quarter-scale steps on the L5 path. A
       model with the same definition would not see it.
     - high
     - The standard layer (kernel 3, stride 2, padding 1, output padding
       1, ``o = 2i + k - 1``). It needs thirteen live L1 rows at output
       row ``4k + 1``, so the thirteenth lives in two spare half slots of
       HALF.
     - The model's layers against textbook loops on small volumes; the
       model's occupancy assertions over whole strips; the workload strip
       (H = 24) runs through rows ``4k + 1`` in steady state.
   * - ``rst_n`` falls just after edge n. The synchronized reset asserts
       at once but ``cost_ready`` holds 1 until edge n + 1, where the
       source counts a beat that the writer drops in reset. On AXI a
       write accepted at that edge never gets its response.
     - high
     - Each domain's synchronized reset runs down a two-step pipeline.
       Handshake flops reset one edge before the logic behind them and
       release one edge after it.
     - Bench assertion that no port shows valid and ready at an edge where
       its logic is in reset, in the runs with each reset alone in
       mid-traffic.
   * - A core reset after weight beat 1,001 restarts the writer at word 0
       while the DMA resumes at beat 1,002, so every later weight lands
       250.5 words early and the scales are never written. A
       ``cost_first`` in mid-load starts a strip on half-old weights, and
       a reload at the last input beat overwrites weights that the drain
       still reads.
     - high
     - A ``wload_first`` port; after any reset beats are dropped until a
       first; a wrong count at ``wload_last`` sets LOAD_ERROR.
       ``wload_ready`` is 0 while a strip runs, and while one is armed
       with no load in progress. ``cost_ready`` is 0 during a load.
     - Bench runs with a core reset in mid-load, a strip offered in
       mid-load and a reload offered during the drain, each checked
       against the model.
   * - With synchronous reset everywhere, a clock gate's enable flop
       resets to 0 and closes the gate, so the flops behind it keep their
       power-up values through reset.
     - medium
     - Every clock gate's enable is ORed with its domain's reset.
     - Gate-level simulation from random and all-ones starts; the
       four-state simulation with no unknown control output after reset;
       a core reset while the array waits for an input row.
   * - A strip-done pulse one ``clk`` cycle long falls between two
       ``axi_clk`` edges on about half the strips, so DONE never sets. A
       start strobe one ``axi_clk`` cycle long is seen on two ``clk``
       edges and acts twice.
     - medium
     - Core events are request levels held until the register file
       acknowledges them. Commands are toggles that the core
       edge-detects once.
     - Bench runs that end strips on both ``clk`` phases against
       ``axi_clk``, with DONE and ``irq`` set exactly once, and a START
       that acts exactly once.
   * - The south band is eight macros and four channels wide (306 to 326
       um), while the eastern third of a 400 um edge starts at 267 um, so
       a keep-out written as "the eastern third" fails at the first
       floorplan. Freeing the whole third needs a 459 um core at 39%
       utilization.
     - medium
     - The reserved span is the macro-free end of the south edge, east of
       the last south channel (about 70 um), which lies inside the
       eastern third. Revision B's 68 pins need under 7 um at two-track
       spacing.
     - The floorplan check holds that span free of macros; revision B's
       pin check holds the pins inside the eastern third.
   * - The sizing argument rejected 3 columns on throughput, yet 90,720
       cycles is under 92,000 before overheads, and it packed 3 columns
       one group to a word but 5 across words.
     - medium
     - One packing rule for 3 to 5 columns. With scales, 3 columns need
       1,288 words against the 1,280 of five macros, and 5 columns need
       1,430 and save no cycle. Weight storage sets 4 columns.
     - The model's sizing report; the first synthesis's cell count in
       the run records.
   * - The throughput goal counted the decoder's drain as extra work.
     - low
     - Every layer computes all rows of a strip, so the drain adds
       nothing. Three strips of 120 rows in 33.3 ms allow 101,850 cycles
       a row, and the goal of 92,000 keeps 10%.
     - The workload's ``FIGURE row_cycles`` against the goal.

Second review
-------------

A second review of the plan worked five reset and start-up cases through
it. Three held and are listed below. Two did not hold. A strip and a
weight load cannot block each other, because ``cost_ready`` is 0 until a
strip is armed and an armed strip closes ``wload_ready`` before
``cost_ready`` opens. A reset of one domain makes no START, because the
core's copy of the START toggle follows it on every edge while either
domain is in reset. Both now have directed tests.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core reset alone cuts a weight load after about 2,000 beats, and
       the DMA sends the rest without ``wload_first``, which the tile
       drops. The memory now holds new and old words, and the next strip
       runs on them with no error, since WEIGHTS_LOADED was only a status
       bit.
     - high
     - ``cost_ready`` also needs WEIGHTS_LOADED, and an armed strip keeps
       ``wload_ready`` open until the weights are complete, so the strip
       waits for a full load.
     - ``core_reset`` (reset in mid-load with the source carrying on) and
       the bench's check at every edge that ``cost_ready`` is never 1
       without a complete weight set.
   * - ``rst_n`` falls a few picoseconds before a ``clk`` edge. The
       synchronizer's output rises at once and reaches the port reset
       gate and a single flop that drives every synchronous reset, so
       those flops can go metastable while the rest of the tile runs. The
       same holds for ``axi_rst_n``.
     - high
     - Two flops without asynchronous clear sample the synchronizer's
       output before any logic sees it. Ports still close one edge before
       the logic enters reset. Assertion and release each take two edges
       more.
     - ``make reset-sim`` (outputs change only at clock edges, for pins
       that fall anywhere in the period), and every bench run's reset
       window.
   * - A core reset in the middle of an input row, with a cost source
       that is not reset and resumes where it stopped. The specification
       did not say whether the tile resumes the strip or drops its rest.
     - low
     - The specification now states that the tile keeps no position
       across a core reset. After START, beats up to the next
       ``cost_first`` are dropped with FRAME_ERROR. The RTL already did
       this.
     - ``core_reset`` (reset in input row 1, source resuming at beat 704).

Review of the metal-only change
-------------------------------

The plan for IRQ_PENDING (release 1.2), made in metal and vias alone on
each revision's release 1.1 database, was worked through against the
register file's gates, the spare plan, the sign-off checks and the run
schedule. The gate-level terms (an OR at the data inputs of
``s_axi_rdata[4:1]``, and index 7 taken out of the SLVERR decodes of
``s_axi_rresp[1]`` and ``s_axi_bresp[1]``) were checked for every index,
for reads beside writes and for events beside W1C writes, and held. Each
row is a case that the plan as first drafted would have failed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. A spare's output pin is on M1 and open in the start layout.
       Wiring it adds a V1 via, and the frozen check counts a via as a
       shape on each layer from its bottom to its top, so holding M1
       fails for every spare used.
     - high
     - M1 and V1 are not held, since ``base_layers`` already holds the
       cells. The held set is V7, M8, V8 and M9 at least, and every other
       layer that the changed nets do not use in that revision's start
       layout.
     - The frozen check of A1 and B1 with the held set V5, M6, V6, M7,
       V7, M8, V8 and M9, derived in ``build/a1/base_layers.txt`` and
       ``build/b1/base_layers.txt``.
   * - E2. ``runs/signoff.csv`` has rows for ``pisanite_cva`` and
       ``pisanite_cva_revb`` only, so a release run of the new
       configurations cannot pass its record check. Only a whole run with
       ``--record`` writes the rows.
     - high
     - Whole runs of both new configurations with ``--record``
       (``make record-eco``), committed before the release call.
     - The record check in the release run of A1 and B1.
   * - E3. Lowering the top layer on a routed database stops at old
       guides (DRT-0155). Kept at M7, the router moves neighbours and
       clock trunks, so held upper layers change. Destroying a tapped
       net's wire removes whatever it had on upper layers.
     - high
     - The changed nets are routed in a scratch session from the patched
       DEF, with every other net held as special wiring
       (``scripts/eco_def.py hold``), within the metals that the changed
       nets used before (M2 to M5). Their wiring is then spliced into the
       patched DEF, and the splice fails if it reaches a held layer. The
       held set follows the listing of the changed nets' layers in the
       start layout.
     - ``nets_rerouted`` at most the 42 changed nets, and the frozen check
       with the held layers.
   * - E4. With only QN outputs on the flops and ten index bits for each
       channel, a two-input mapping needs about 34 two-input gates and 9
       inverters. A cluster has one gate of each two-input kind, and 2 or
       3 clusters lie within 20 um of the register file, so nine clusters
       would lose all their two-input cells, and a check that counts used
       cells as present would not see it.
     - medium
     - The patch taps the read decodes that synthesis already made, moves
       two existing inputs, uses AOI22 and OAI22 as four-input cells with
       their tied inputs kept, and XOR2 and XNOR2 as the OR of two
       exclusive terms: 18 spares in 3 clusters. The two nearest
       clusters stay complete, and the clusters are chosen so that every
       logic cell keeps a complete cluster within reach.
     - The patch table in the physical design notes (Metal-only change),
       and ``make check-spares-a1`` and ``check-spares-b1``, which count
       used spares as used.
   * - E5. Spare gates, tie cells and tie nets are dont_touch, and the
       database refuses to rewire a dont_touch cell or net, so the first
       disconnect from a tie net fails.
     - medium
     - The script clears dont_touch on exactly the used spares and the
       tie nets that they leave. The spare check exempts only the change's
       list and holds every other spare as before.
     - ``make check-spares-a1`` and ``check-spares-b1``, and
       ``make check-spares-faults-eco`` (an unused spare released, a used
       spare left off the list, an unused one put on it).

Each row's check passed in release 1.2's release run (one call of
``make signoff-eco`` at commit ``6c45f56``, ``runs/release-1.2.rst``): the
frozen check of A1 and B1 with the held set V5 to M9, 13 of 13 items each
(E1, E3); the record check, 17 of 17 items each, against the rows that
the record runs at commit ``81dbfe2`` wrote (E2); ``nets_rerouted`` 42 of
at most 42 in both (E3); ``make check-spares-a1`` and ``check-spares-b1``
against their own and the base's lists, with the reach counted on
complete clusters (E4, E5); and ``make check-spares-faults-eco``, whose
three bad inputs each failed (E5).

Review of the 1.2 GHz grade
---------------------------

The plan for a second speed grade of revision A at 1.2 GHz (release 1.3)
was read against the requirements, the locked limits of both grades,
revision A's released layouts and run records, and the sign-off command's
rules. Every period, budget, rounding and macro power figure was
recomputed and held: periods are rounded down and budgets up, and 6.6 and
4.4 mW lie above 6 and 4 mW scaled by 1200/1100. Each row is a case that
the plan as first drafted would have failed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. The plan named only the builder and the regression unit as
       faster. A 1.2 GHz source cannot give 550 MHz by an integer divider,
       so an AXI clock left at 550 MHz would have edges within 75.8 ps of
       the core's, and the register file, which has no synchronizers,
       would fail as timed synchronous. A builder whose output stage kept
       its 1.1 GHz delay would leave the west port 63 ps short while the
       542 ps limit showed only 14 ps.
     - high
     - The grade is a whole tile on a 1.2 GHz source: ``axi_clk`` at
       600 MHz, divided by two and synchronous as in A, every neighbour at
       1.2 GHz, and the port budgets the requirements' fractions (65%,
       45% of the AXI period, 40%). The interface specification states
       both as requirements on the SoC.
     - ``constraints/func_1200.sdc`` and the grade's sign-off at 0.833
       and 1.666 ns; the interface specification, section 1.2 GHz grade.
   * - G2. A trial judged at placement misreads the worst paths: with
       ideal clocks the port paths read better and the SRAM read paths
       about 95 ps worse than they are once the tree and the SRAM lead
       are built.
     - high
     - The trial runs through the clock tree and global route with
       propagated clocks, and is read by path class there and after
       routing.
     - ``runs/g1200-trial.rst``: the classes after the clock tree, on
       global routes and after routing. The SRAM read classes had over
       150 ps at every stage; the class that bound was the west port
       registers, by their hold buffers.
   * - G3. Sign-off runs revision A's bench at the grade's period, and the
       bench places its core reset at fixed offsets after a clock edge. At
       0.833 ns the third reset-cut trial (0.88 ns) drops ``rst_n`` 47 ps
       after the next edge instead of 29 ps before it, and the short reset
       pulse (0.55 to 0.85 ns) spans an edge. The bench still passes, but
       those alignments go untested at the grade's period.
     - medium
     - The grade runs revision A's bench unchanged. The grade
       keeps revision A's RTL, whose runs at 0.909 ns keep those
       alignments; the verification notes list the moved alignments; a
       catch or case lost at 0.833 ns is listed as a miss.
     - The grade's bench, coverage and mutant checks at 0.833 ns beside
       A's (``doc/verification.rst``, The 1.2 GHz grade).
   * - G4. An added pipeline stage cannot reach the likeliest failing
       paths (stream inputs land in flops with no logic ahead of them, the
       weight bus already uses its six cycles, a tap's accumulate is one
       cycle) and would change the sequencer's credits without the
       specification, the model and a review.
     - high
     - The grade keeps revision A's RTL exactly; port, SRAM and weight bus
       paths are closed physically. An RTL change would be a release of
       its own.
     - The equivalence of the grade's layout netlist with A's RTL, and the
       grade's run records by path class.
   * - G5. ``make signoff`` over five configurations takes 7.1 to 7.6
       hours in one call, too long for the release call of one grade.
     - medium
     - ``make signoff`` runs the five sign-off runs side by side, at
       three parallel checks each, after every layout is built and held
       to its digests: 7,660 s in one call in release 1.4's run
       (``runs/release-1.4.rst``) and 8,191 s in release 1.5's
       (``runs/release-1.5.rst``). The grade's
       own release call, ``make signoff-1200``, rebuilds A, B, A1 and B1,
       compares them with their released digests, and builds and signs off
       the grade alone.
     - The release run of the grade and the digest check inside it; the
       README says which run signed off which configuration.

Results so far: the grade's record run (``make record-1200`` at commit
``3c8e356``, ``runs/release-1.3.rst``) signed the grade off at 0.833 and
1.666 ns under its locked limits, 28 checks passed (G1); the trial's
record reads the classes after the clock tree, on global routes and after
routing (G2); the bench, coverage and mutant checks at 0.833 ns caught the
same 26 of 30 and 20 of 20 mutants as revision A, with 11 of 11 bench
items (G3); ``equiv`` and ``rtl`` passed on the grade's layout netlist
against revision A's RTL (G4). The grade of the current build was signed
off at the release bars by release 1.5's ``make signoff`` at commit
``854fe38`` (30 passed, ``runs/release-1.5.rst``), which held A, B, A1
and B1 to their digests in the same call (G5). ``make signoff-1200`` alone
has not run to its verdict.

Review of the event crossing and the supply share
-------------------------------------------------

The event crossing between the core and the register file was worked
through again, edge by edge, for events near a core reset and for events
of one kind that come back to back across a W1C clear, and the static
drop was read against the split of the specification's 3% between the
tile and the SoC grid. Each row is a case that the design before this
change failed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1. A strip's last aggregated beat, a bad one-beat load or a cost
       beat without ``cost_first`` is transferred at edge 1, 2 or 3 after
       ``rst_n`` falls. The core's logic reset at edge 4 clears the event
       flops and the request on its way to the register file, so DONE,
       LOAD_ERROR or FRAME_ERROR never reaches STATUS, and software that
       waits for DONE waits for ever.
     - high
     - The event flops take no core reset (their inputs are 0 in reset),
       DONE keeps the strip for the edge by which the reset can lead the
       registered ready, and the pending flops clear only while both
       resets are applied.
     - ``reset_events``: each of the three events at every edge from F-1
       to F+3 in both ``axi_clk`` phases, with ``irq`` within six edges.
   * - V2. Events of one kind on every ``clk`` edge, or on every second
       edge between ``axi_clk`` edges. The request stays 1 and the
       acknowledge stays 1, so a new event merges into one already
       delivered. After a W1C clear every later event is lost until the
       events pause.
     - medium
     - The register file takes every pending event at each ``axi_clk``
       edge outside its reset, and the core drops exactly what that edge
       took, from a phase flop of the register file and a copy of it on
       ``clk``.
     - ``event_bursts``: LOAD_ERROR and FRAME_ERROR on every edge and on
       every second edge in both phases, with a W1C in the middle.
   * - V3. The tile measured 1.59% on VDD against its 1% share of the
       3%, while every configuration checked only the whole 3%, so the SoC
       grid was given whatever the tile left.
     - medium
     - The specification states the split (1% for the tile, 2% for the
       SoC grid). Every configuration holds ``ir_drop_pct`` to 1 with a
       goal, and M8 and M9 run at a 10.8 um pitch, so that M8 feeds each
       M7 strap twice as often.
     - Sign-off ``ir`` and ``goals`` in every configuration.

Results: ``reset_events`` and ``event_bursts`` fail on the RTL before the
mend (17 and 8 failed checks) and pass on the current RTL in the
simulator and in every record run of ``runs/events-1.rst`` (V1, V2). The
record runs of A, B and the 1.2 GHz grade measured 0.71%, 0.71% and 0.76%
on VDD and 0.63% on VSS, and their ``ir_drop_pct`` goals passed (V3).
