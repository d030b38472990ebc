# pisanite-cva

pisanite-cva is the cost-volume aggregation tile of a stereo depth SoC. It
runs a seven-layer, two-level 3D convolutional hourglass over strips of the
quarter-resolution cost volume on one 8 x 4 INT8 MAC array, with seventeen
256x256 and one 256x128 SRAM macros, in ASAP7 at 1.1 GHz. The cost volume
enters on the west edge, the aggregated volume leaves on the east edge, and
weights and AXI4-Lite control come in on the north edge. Revision B moves
the aggregated-volume port to the east end of the south edge by an ECO
script on revision A's routed database, with the same RTL. Revisions A1
and B1 add the register IRQ_PENDING to A and B in metal and vias alone.
The 1.2 GHz grade (`pisanite_cva_1200`) is revision A implemented again
for a 1.2 GHz core clock, with the same RTL, pins and outline.

![Routed design](runs/6_final.png)

The picture is the routed revision A: the weight and half-scale banks in
the north band, the input and encoder banks in the south band, the logic
between them, and the macro-free span at the east end of the south edge
that revision B's pins use (`runs/6_final_revb.png`).

## Release 1.3 (in progress)

Release 1.3 adds a second speed grade of revision A, `pisanite_cva_1200`:
revision A's RTL, bench, pins, outline, macros, power grid, scan and spare
rules, implemented for a 1.2 GHz core clock (`clk` 0.833 ns) and a
600 MHz AXI clock (`axi_clk` 1.666 ns, divided by two from the same
source), so that the SoC can put it in A's slot where its clock source
runs faster. Every neighbour runs from that source, and the port budgets
are the requirements' shares of the shorter periods: `cost_*` 542 ps,
`s_axi_*` and `irq` 750 ps, `agg_*` and `wload_*` 334 ps
(`doc/interface.rst`, 1.2 GHz grade). A, B, A1 and B1 stay as released.

![Routed 1.2 GHz grade](runs/6_final_g1200.png)

The picture is the grade's final layout (`make g1200`): the macros, pins
and bands of revision A, with the grade's own placement and routing.

- `signoff/pisanite_cva_1200.toml` signs the grade off under its locked
  limits (`signoff/pisanite_cva_1200.limits.toml`), with its design file
  `design_1200.json` (A's RTL and the locked bench, at 0.833 ns) and its
  constraints `constraints/func_1200.sdc`. The bench runs unchanged at
  0.833 ns; `doc/verification.rst` (The 1.2 GHz grade) lists the two reset
  alignments that move there, which A's runs at 0.909 ns keep.
- `make g1200` runs revision A's stages and scripts into `build/g1200/`
  with the grade's settings file, `flow/grade_1200.tcl`, read after A's.
  It holds the grade's three differences in the flow, each from a path
  class of the trial (`runs/g1200-trial.rst`, `runs/g1200-1.rst`,
  `runs/g1200-2.rst`, `doc/physical.rst`, 1.2 GHz grade): the ECO stage
  takes out hold buffers that extracted timing shows a port path does not
  need, every input gets a buffer beside its pin, and the ECO stage aims
  for 15 ps of setup. No RTL changed and no macro moved.
- `make signoff-1200` is the grade's release call: it rebuilds A, B, A1
  and B1 and holds them to their releases' digests (`make check-base`,
  `runs/release-1.1.sha256` and `runs/release-1.2.sha256`), builds the
  grade, runs its own checks and views and signs it off alone.
  `make signoff` still signs off all five configurations in one call
  (about 7.5 hours).

Which run signs off which: A and B are signed off by release 1.1's release
run (commit `a5a2a4b`), A1 and B1 by release 1.2's (commit `6c45f56`); the
grade's release run, `make signoff-1200` on a fresh clone, has not run
yet. The record run of the grade, `make record-1200` at commit `3c8e356`,
gave SIGNOFF PASS and wrote its rows of `runs/signoff.csv`
(`runs/release-1.3.rst`):

    [G] SIGNOFF PASS pisanite_cva_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that record run, beside revision A's release figures:

| target | goal | grade, 0.833 ns | revision A, 0.909 ns | from |
|---|---|---|---|---|
| setup | the clock at SS, 5% OCV, 30 ps uncertainty | +17.9 ps (`cost_data[57]`) | +12.8 ps (`cost_data[19]`) | sign-off slack |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +13.8 ps (FF) | +13.7 ps (FF) | sign-off slack |
| port budgets | `cost_*` 542, `s_axi_*` 750, `agg_*` and `wload_*` 334 ps (A: 591, 818, 455) | met | met | sign-off slack |
| clocks | port registers within 30 ps of the mean | 14.5 ps; skew 37.7 ps; slew 27.5 ps | 20.1 ps; 39.9 ps; 26.5 ps | sign-off clocks, `make clock-report` |
| throughput | at most 92,000 cycles per slab row | 61,873 (51.5 us a row) | 61,873 (56.2 us) | bench workload run |
| outline | die area at most 110,300 um2 | 110,298 um2 | the same | sign-off goals |
| cells | about 50,000 (limit 100,000) | 45,598 synthesized, 58,999 placed | 44,635, 57,119 | sign-off size and placement |
| SLVT share | at most 35% of cells | 4.8% final (RVT 49,282, LVT 6,886, SLVT 2,831) | 2.7% | cell-mix check |
| routing | no violation, signals on M1 to M7 | 0 violations, 1,066,824 um | 0 violations | sign-off routing |
| function | bench, gate-level runs, equivalence to A's RTL | bench 11 of 11, gatesim, equiv, rtl, crossings pass | pass | sign-off |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.0%, 98.5%; 26 of 30 and 20 of 20 | the same | sign-off coverage and mutants |
| IR drop | at most 3% per rail, macro power scaled to 1.2 GHz | VDD 1.75%, VSS 1.52% | 1.59%, 1.39% | sign-off ir |
| power | workload at TT | 202.69 mW (clock 5.97, leakage 2.37) | 184.71 mW | sign-off power |
| LVS, DRC | every pin on its net; no error beyond a stock block's | pass | pass | sign-off lvs and drc |
| spare cells | the same plan and reach rules | 71 clusters, SPARES PASS | 68 clusters | `make check-spares-g1200` |
| hand-off views | read back equal to the routed design | VIEWS PASS, 686 items | VIEWS PASS | `make check-views-g1200` |
| A, B, A1, B1 unchanged | final `.odb` and `.def` equal to their releases' | 8 of 8 digests OK on a fresh clone of `948a7d3`, the grade's database equal to the record's | | `make check-base` |

The hand-off views of the grade are written by `make views-g1200` into
`build/views/grade_1200/`: GDS, LEF, Liberty at SS, TT and FF, the routed
netlist, SPEF, SDC and the spare list (`doc/integration.rst`, 1.2 GHz
grade).

Estimates. SRAM timing, power and IR drop rest on the typical-only macro
views and the limits' macro power (6.6 and 4.4 mW a macro at 1.2 GHz).

Open:

- The grade's release run: one `make signoff-1200` on a fresh clone, alone
  on the machine. Until it passes, the grade is recorded but not released.
- The four surviving mutants of revision A survive at 0.833 ns too, and
  the mutant proof's verdict depends on the host's load (Release 1.1).
- At 0.833 ns two reset alignments of the locked bench move across a
  clock edge; the grade's RTL is A's, whose runs keep them
  (`doc/verification.rst`, The 1.2 GHz grade).
- The spare plan gave 71 clusters on the grade's placement against A's
  68, by the same rules.
- `signoff/pending` is empty.

## Release 1.2

Release 1.2 adds the read-only register IRQ_PENDING at 0x01C, which shows
in one read which enabled event holds `irq` high (bits 4 to 1: STATUS AND
IRQ_ENABLE). It is made in metal and vias alone, with the spare cells of
release 1.1, on each revision's release 1.1 final database, and gives two
new revisions: A1 (revision A with the change) and B1 (revision B with
the change). A and B stay as they are: their RTL, bench and scripts do not
change, and `make final` and `make revb` rebuild release 1.1 byte for byte.
Software tells the revisions apart by a read of 0x01C, which answers OKAY
in A1 and B1 and SLVERR in A and B (`doc/interface.rst`, Revisions).

![Used spares of revision A1](runs/6_final_spares_a1.png)

The picture is revision A1's final layout with the spare clusters ringed
and the 18 used spares boxed in red, in clusters 27, 45 and 19 south of the
register file (`make a1`).

- `eco/irq_pending/` holds the RTL patch, the bench patch, the design file
  of the patched sources, the gate list (`gates.tcl`) and the database
  script (`eco.tcl`). `make` applies the patches to copies under
  `build/irq_pending/` and writes `build/a1/` and `build/b1/`.
- The change connects 18 spares and moves two existing inputs, and routes
  only its 42 changed nets, on M2 to M5, in a copy of the layout where
  every other net is held as special wiring. It changes M1 to M5 and V1 to
  V4; layers V5 to M9 are held. `doc/physical.rst` (Metal-only change)
  gives the patch table and the reach that remains: 65 of 68 clusters
  complete, every logic cell still within 35.7 um of a complete cluster.
- `signoff/pisanite_cva_a1.toml` and `pisanite_cva_b1.toml` sign off A1
  and B1 with the same limits, a `[frozen]` table that holds the base
  layers, ports, pins, outline, clock tree and the held layers against the
  revision's own release 1.1 database, and goals of no cell added, removed,
  moved or resized and at most 42 nets rerouted.
- `make signoff-eco` rebuilds A and B, checks their final databases and
  DEF against release 1.1's digests (`runs/release-1.1.sha256`) and signs
  off A1 and B1 side by side. `make signoff` signs off all four.

Release 1.2 is signed off at commit `6c45f56`. First, `make record-eco`
at commit `81dbfe2` renewed the figure record with the rows of A1 and B1
(`runs/signoff.csv`). Then, on a fresh clone of `6c45f56` with an empty
build folder, one call of `make signoff-eco` rebuilt A and B, found their
final `.odb` and `.def` equal to release 1.1's digests, made A1 and B1,
ran their own checks and views, and ran `signoff run --release` on each,
in 2 h 27 min (8,792 s, 12:07 to 14:34 UTC, `runs/release-1.2.rst`).
Both new revisions passed at the release bars:

    [A1] SIGNOFF PASS pisanite_cva_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [A1] revision A1 own checks and sign-off: exit 0
    [B1] SIGNOFF PASS pisanite_cva_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B1] revision B1 own checks and sign-off: exit 0

Each run's figures came out equal to the record. The figures below are
those of the release run; A and B are release 1.1's, whose layouts the
same call rebuilt unchanged.

| target | goal | revision A1 | revision B1 | from |
|---|---|---|---|---|
| setup | 0.909 ns at SS, 5% OCV, 30 ps uncertainty | +15.5 ps (A: +12.8) | +16.7 ps (B: +13.8) | sign-off slack |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +13.8 ps (FF) | +13.7 ps (FF) | sign-off slack |
| metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off goals |
| rerouted nets | at most the 42 changed nets | 42 | 42 | sign-off goals |
| frozen | base layers, ports, pins, outline, clock tree, V5 to M9 held against the revision's own 1.1 database | 13 of 13, 0 changes | 13 of 13, 0 changes | sign-off frozen |
| port budgets | `agg_*`, `wload_*` 364 ps (A1), 455 ps (B1); others as specified | met | met; `agg_data[53]` +50.7 ps | sign-off slack |
| clocks | port registers within 30 ps of the mean | 20.1 ps; skew 39.9 ps; slew 26.6 ps | the same | sign-off clocks, `make clock-report` |
| throughput | at most 92,000 cycles per slab row | 61,873 | 61,873 | bench workload run |
| outline | die area at most 110,300 um2 | 110,298 um2 | the same | sign-off goals |
| cells | about 50,000 (limit 100,000) | 44,949 synthesized (patched RTL), 57,119 placed | 57,156 placed | sign-off size and placement |
| SLVT share | at most 35% of cells | 2.7% final | 2.8% final | the cell-mix check on the final DEF, in the call |
| routing | no violation, signals on M1 to M7 | 0 router markers; routing passes | same | sign-off routing |
| function | bench, gate-level runs, equivalence | bench, gatesim, equiv, rtl, crossings pass on the patched RTL and layout | same | sign-off |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% lines, 98.5% branches; 26 of 30 and 20 of 20 | same | sign-off coverage and mutants |
| IR drop | at most 3% per rail | VDD 1.59%, VSS 1.39% | VDD 1.59%, VSS 1.39% | sign-off ir |
| power | workload at TT | 184.71 mW | 184.72 mW | sign-off power |
| LVS, DRC | every pin on its net; no error beyond a stock block's | pass | pass | sign-off lvs and drc |
| spare cells | used spares exactly the change's 18; others held; reach | SPARES PASS, 35.7 um | SPARES PASS, 35.7 um | `make check-spares-a1`, `-b1` |
| hand-off views | read back equal to the routed design | 686 items, VIEWS PASS | 686 items, VIEWS PASS | `make check-views-a1`, `-b1` |
| A and B unchanged | final `.odb` and `.def` equal to release 1.1's | 4 of 4 digests OK | | `make check-base` |

Base for the next metal-only change: commit `6c45f56`, with A1's
`build/a1/6_final.odb` and `6_final.gds` and B1's `build/b1/6_final.odb`
and `6_final.gds` as `make signoff-eco` (or `make a1` and `make b1`)
builds them. Each is the base of its own revision's next change;
`runs/release-1.2.rst` gives their digests in the release run and
`doc/integration.rst` (Base for the next metal-only change) how the
`frozen` check holds the change.

Estimates. SRAM timing, power and IR drop rest on the typical-only macro
views and the specification's macro power, as `doc/integration.rst` lists.

Open:

- The four surviving mutants of release 1.1 survive on the patched RTL
  too, and the mutant proof's verdict depends on the host's load (Release
  1.1, Open). It finished in both record runs and both runs of the release
  call.
- The patched bench's IRQ_PENDING assertion compares `irq` with the
  register only at the bench's reads of it, the event sweeps rely on the
  rise of `irq`, DONE and FRAME_ERROR are not swept at their edge, and the
  check is off in the reset window (`doc/verification.rst`, IRQ_PENDING).
- A1 and B1 read 2.7 and 2.9 ps more setup slack than A and B on
  `cost_data[19]`, a path the change does not touch; the cause is not
  found.
- The strip of rows 10 um wide at the east edge, out of reach of any
  cluster, stays as in release 1.1.
- `signoff/pending` is empty.

## Release 1.1

Release 1.1 adds a base of spare cells to both revisions, so that a fix
found after tapeout can be made in metal and vias alone. The RTL, the
outline and its die-area goal, the pins, the macro places and every
target stay as in release 1.0.

![Spare clusters](runs/6_final_spares.png)

The picture is revision A's final layout with its 68 spare clusters
ringed and numbered (`make spare-picture`). Each cluster is one row of ten
RVT spares (two inverters, a buffer, NAND2, NOR2, AOI22, OAI22, XOR2,
XNOR2 and a plain flop) and its own TIEHI and TIELO cells. The grid
follows the placed logic and is denser over the register file, the
sequencer, the requantizer, the output stage and the reset synchronizers;
`doc/physical.rst` (Spare cells) derives it. Revision B inherits revision
A's spares and inserts none.

| spare cells | figure | from |
|---|---|---|
| clusters | 68 (37 on the 45 um grid, 12 on the dense grid, 19 to complete the reach) | placement log |
| cells | 680 spares and 136 tie cells, 93.2 um2 | `make check-spares` |
| share of placed cells | 1.19% of 57,119 without taps and fill (1.43% with the ties) | `make check-spares` |
| reach | every logic cell within 35.7 um of a cluster (rule 40 um); the dense units within 15.1 um (rule 20 um) | `make check-spares` |
| utilization at the start | 51.9% of the logic (52% target), 51.98% with the spares | `make check` |
| clock sinks | 12,080 on `clk`, 68 more than release 1.0 | clock tree log |
| power at the workload, TT | 184.71 mW against 184.50 mW (+0.21 mW): clock 5.344 against 5.249 mW, leakage 2.347 mW against 2.347 mW | sign-off power, release runs of 1.1 and 1.0 |

`make check-spares` holds each revision's spares to their plan and
revision B's to revision A's, and `make check-spares-faults` shows it
failing on a removed, a moved and a joined spare
(`doc/verification.rst`, Spare cell check).

Release 1.1 is signed off at commit `a5a2a4b`. On a fresh clone of that
commit, with an empty build folder, one call of `make signoff` rebuilt
both revisions, ran the own checks and the views of each, and ran
`signoff run --release` on each, in 2 h 25 min (8,696 s, 04:02 to 06:27
UTC, `runs/release-1.1.rst`). Both revisions passed at the release bars:

    [A] SIGNOFF PASS pisanite_cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [A] revision A own checks and sign-off: exit 0
    [B] SIGNOFF PASS pisanite_cva_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B] revision B own checks and sign-off: exit 0

Before it, `make record` at commit `0768754` renewed the figure record
(`runs/signoff.csv`); the release run's final databases came out byte for
byte equal to that build's, and its figures equal to the record. The
figures below are those of the release run.

| target | goal | revision A | revision B | from |
|---|---|---|---|---|
| setup | 0.909 ns at SS, 5% OCV, 30 ps uncertainty | +12.8 ps | +13.8 ps | sign-off slack |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +13.7 ps (FF) | +13.7 ps (FF) | sign-off slack |
| port budgets | `agg_*`, `wload_*` 364 ps (A), 455 ps (B); others as specified | met, built against 455 ps | met | sign-off slack and sdc |
| clocks | port registers within 30 ps of the mean | 20.1 ps; skew 39.9 ps; SRAM lead 43 to 61 ps mean at FF | 20.1 ps; skew 39.9 ps | sign-off clocks, `make clock-report` |
| throughput | at most 92,000 cycles per slab row | 61,873 | 61,873 | bench workload run, `FIGURE row_cycles` |
| outline | die area at most 110,300 um2 | 110,298 um2 (405.27 x 272.16 um) | the same | sign-off goals |
| cells | about 50,000 (limit 100,000, synthesis at most 1.5 times) | 44,635 synthesized, 57,119 placed | 57,156 placed | sign-off size and placement |
| SLVT share | at most 35% of cells | 2.5% placed, 2.7% final | | `make check`, `make cell-mix-final` |
| utilization | 52% at the start | 51.9% at the floorplan | | `make check` |
| routing | no violation, signals on M1 to M7 | 0 router markers; routing passes | same | sign-off routing |
| function | bench, gate-level runs, equivalence | bench, gatesim, equiv, rtl, crossings pass | same | sign-off |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% lines, 98.5% branches; 26 of 30 and 20 of 20 | same | sign-off coverage and mutants |
| IR drop | at most 3% per rail | VDD 1.59%, VSS 1.39% | VDD 1.59%, VSS 1.39% | sign-off ir |
| power | workload at TT | 184.71 mW | 184.72 mW | sign-off power |
| LVS, DRC | every pin on its net; no error beyond a stock block's | pass | pass | sign-off lvs and drc |
| revision B ECO | at most 3% of cells added or moved; clock tree and macros fixed | | 0.36% (37 added, 169 moved); frozen passes | sign-off frozen and goals, `make check-revb` |
| spare cells | planned clusters kept, ties, clocks, reach | SPARES PASS | SPARES PASS, equal to A's | `make check-spares` |
| hand-off views | read back equal to the routed design | 686 items, VIEWS PASS, spare list equal to the DEF | 686 items, VIEWS PASS | `make check-views` |

The own checks above (floorplan, cell mix, scan shift on the routed
netlist, four-state and reset synchronizer runs, clock report, spare check
and its bad inputs, views read-back, revision B's pin check) ran in the
same call, on the same build as the sign-off runs.

Base for the next metal-only change: commit `a5a2a4b`, with revision A's
`build/flow/6_final.odb` and `6_final.gds` and revision B's
`build/revb/6_final.odb` and `6_final.gds` as `make signoff` (or
`make final` and `make revb`) builds them. Each revision is the base of
its own change; `runs/release-1.1.rst` gives their digests in the release
run and `doc/integration.rst` (Base for the next metal-only change) how
sign-off's `frozen` check holds the change.

Estimates. SRAM timing, power and IR drop rest on the typical-only macro
views and the specification's macro power, as `doc/integration.rst` lists.

Open:

- Four mutants survive, with reasons in `doc/verification.rst`. No short
  core reset kills the two at `cva_act_banks.v:378`.
- The mutant check's verdict depends on the host's load. Its proof that
  one mutant (`cva_sequencer.v:208`, `count2 < half_rows` stuck at 1)
  changes no output takes 9.7 to 11.7 s of CPU on an idle host, under a
  fixed limit of 16 s that `patience` does not lengthen. On a busier
  host it ran out three times (two local runs of `make ci` and one record
  run of release 1.0). It finished in both record runs of release 1.1
  and in both runs of its release call.
  The term is redundant, so no test can catch the mutant, and the design
  is not changed for a mutant (`doc/verification.rst`, Mutants).
- A strip of rows 10 um wide between the east edge and the north band is
  out of reach of any place that can take a cluster. No logic stands
  there; the spare check would fail if a later step put a cell there.
- `signoff/pending` is empty.

## Release 1.0

Release 1.0 is the base without spare cells; commit `370bf21` rebuilds it.
Both revisions were signed off at the release bars. On a
fresh clone of commit `370bf21`, with an empty build folder, one call of
`make signoff` rebuilt revision A to GDS, ran revision B's ECO, the own
checks, the hand-off views and their read-back of both, and
`signoff run --release` on both configurations, side by side at 7
parallel checks each, with synthesis and layout on 8 threads. It took
2 h 31 min on 15 cores and 47 GB, and printed:

    [A] SIGNOFF PASS pisanite_cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [B] SIGNOFF PASS pisanite_cva_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

`runs/release-1.rst` has the record. Each sign-off run holds up to 13 GB,
so `make signoff` needs about 32 GB and nothing else of that size beside
it. The figures below are from that run, kept as history.

| target | goal | revision A | revision B | from |
|---|---|---|---|---|
| setup | 0.909 ns at SS, 5% OCV, 30 ps uncertainty | +21.3 ps | +19.8 ps | sign-off slack |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +13.7 ps (FF) | +13.7 ps (FF) | sign-off slack |
| port budgets | `agg_*`, `wload_*` 364 ps (A), 455 ps (B); others as specified | met, built against 455 ps | met | sign-off slack and sdc |
| clocks | port registers within 30 ps of the mean | 20.6 ps; skew 34 ps; SRAM lead 43 to 60 ps mean at FF | 20.7 ps; skew 34 ps | sign-off clocks, `make clock-report` |
| throughput | at most 92,000 cycles per slab row | 61,873 | 61,873 | bench workload run, `FIGURE row_cycles` |
| outline | die area at most 110,300 um2 | 110,298 um2 (405.27 x 272.16 um) | the same | sign-off goals |
| cells | about 50,000 (limit 100,000, synthesis at most 1.5 times) | 44,635 synthesized, 56,679 placed | 56,745 placed | sign-off size and placement |
| SLVT share | at most 35% of cells | 2.6% | | `make cell-mix-final` |
| utilization | 52% at the start | 51.9% at the floorplan | | `make check` |
| routing | no violation, signals on M1 to M7 | 0 router markers; routing passes | same | sign-off routing |
| function | bench, gate-level runs, equivalence | bench, gatesim, equiv, rtl, crossings pass | same | sign-off |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% lines, 98.5% branches; 26 of 30 and 20 of 20 | same | sign-off coverage and mutants |
| IR drop | at most 3% per rail | VDD 1.59%, VSS 1.39% | VDD 1.59%, VSS 1.39% | sign-off ir |
| power | workload at TT | 184.5 mW | 184.5 mW | sign-off power |
| LVS, DRC | every pin on its net; no error beyond a stock block's | pass | pass | sign-off lvs and drc |
| revision B ECO | at most 3% of cells added or moved; clock tree and macros fixed | | 0.42% (66 added, 173 moved); frozen passes | sign-off frozen and goals, `make check-revb` |
| hand-off views | read back equal to the routed design | 684 items, VIEWS PASS | 684 items, VIEWS PASS | `make check-views` |

The RTL was frozen at commit `f9dc859`. Two changes followed, each for a
case of the second design review with its failing test: the reset
synchronizer samples the assertion through two more flops (`01debc1`), and
the cost port waits for a complete weight set (`67cef9a`). An RTL change
still needs a reason from a report, a review or a failing test, named in
its commit.

## Building

`make` rebuilds everything from the committed files: synthesis, floorplan,
placement, the floorplan checks, equivalence of the synthesized netlist,
clock tree, routing, fill, the GDS, the pictures, revision B, the spare
cell checks and the hand-off views of both revisions, read back, revisions
A1 and B1, and the 1.2 GHz grade with its pictures, path classes, spare
check and views (its views are read back by the sign-off targets). Each
stage is redone when the content of its inputs changes. The test command
is

    make ci

which runs the reference model, the bench with coverage and mutants
through the sign-off command, the flow through placement with its checks,
equivalence of the placed netlist to the RTL, the scan shift, four-state
and reset synchronizer simulations, the early sign-off of the placed
design, the patched bench of revisions A1 and B1 on their patched RTL
(in the simulator, under the sign-off command, and each bench on the other
RTL, where it must fail), and the 1.2 GHz grade's lock, design and bench
checks at 0.833 ns. It prints `ci: N passed, N failed`.

Other targets:

| target | does |
|---|---|
| `make model` | reference model self-checks, then regenerates `tests/cases/` |
| `make sim` | every bench run in the simulator, outside sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan flops, placement, chains and spare cells into `build/flow/` |
| `make final` | clock tree, routing, ECO stage, fill, final database, GDS and picture |
| `make check` | floorplan, scan and cell-mix checks of the placed design |
| `make scan-sim`, `make xstate`, `make reset-sim`, `make clock-report` | scan shift through every chain, four-state reset check, reset synchronizer test, clock tree report |
| `make revb`, `make check-revb` | revision B's ECO on the final layout into `build/revb/`, and its pin check |
| `make equivalence` | equivalence of a netlist to the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC (`views-a`, `views-b` for one revision) |
| `make check-views` | reads each revision's views back and compares them with its routed design, the spare list with the DEF |
| `make check-spares` | each revision's spare cells against the placement stage's plan, revision B's against revision A's |
| `make check-spares-faults` | the spare check on three bad copies of revision A's database, each of which it must fail |
| `make spare-picture` | revision A's final layout with the spare clusters ringed, `build/flow/6_final_spares.png` |
| `make record` | renews `runs/signoff.csv` in two whole sign-off runs of its own; never beside `make signoff` |
| `make signoff` | every configuration: revision A to GDS, then A and B side by side, each with its own checks (spare checks included), its views read back and `signoff run --release`; then A1 and B1 the same way; then the 1.2 GHz grade alone (about 7.5 hours in all) |
| `make irq-sources`, `make sim-irq`, `make check-irq-bench-faults` | the patched RTL and bench of A1 and B1 under `build/irq_pending/`, every bench run of `eco/irq_pending/design.json` on them, and each bench on the other RTL |
| `make a1`, `make b1` | the metal-only change on revision A's or B's final layout into `build/a1/` or `build/b1/`, with GDS and the spare picture |
| `make check-spares-a1`, `check-spares-b1`, `check-spares-faults-eco` | the spare check with the change's gate list, and on three bad inputs |
| `make views-a1`, `views-b1`, `check-views-a1`, `check-views-b1` | hand-off views of A1 and B1, read back |
| `make check-base`, `make check-base-fault` | A's and B's final databases and DEF against release 1.1's digests and A1's and B1's against release 1.2's, and the check on A1's layout in A's place and a changed A1 DEF, which it must fail on exactly those three files |
| `make signoff-eco` | the release run of release 1.2: A and B rebuilt and checked against release 1.1, then A1 and B1 side by side with their own checks, views and `signoff run --release` |
| `make record-eco` | renews the rows of A1 and B1 in `runs/signoff.csv` |
| `make g1200`, `make g1200-STAGE` | the 1.2 GHz grade into `build/g1200/`: revision A's stages with the grade's constraints and settings (STAGE is any of synth, floorplan, place, cts, global-route, route, eco, final, picture, check, cell-mix-final, spare-picture, congestion-picture, path-classes) |
| `make own-checks-g1200` | the grade's own checks: floorplan and cell mix, cell mix on the final DEF, scan shift through all chains, four-state run, clock report, spare check, pictures, path classes, views and their read-back |
| `make views-g1200`, `check-views-g1200`, `check-spares-g1200` | the grade's hand-off views in `build/views/grade_1200/`, read back; its spares against its own plan |
| `make signoff-1200` | the release call of release 1.3: A, B, A1 and B1 rebuilt and checked against their releases' digests while the grade is built, the digest check's bad inputs, then the grade's own checks and `signoff run --release` alone |
| `make record-1200` | renews the grade's rows in `runs/signoff.csv` in a whole run of its own |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD for pictures, Verilator
for the bench, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, Python 3 with NumPy and the KLayout module, and ImageMagick. Nothing in the
repository outside `tools/` names the four project tools directly.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the Verilog RTL, one module a file |
| `tb/` | the self-checking testbench and the simulation models of the macros and the clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `constraints/` | SDC by mode, and the 1.2 GHz grade's own (`func_1200.sdc`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts and their settings, and the grade's settings file (`grade_1200.tcl`) |
| `eco/` | revision B's ECO script on revision A's routed database, and the metal-only change of revisions A1 and B1 (`eco/irq_pending/`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of A, B, A1, B1 and the grade, and the locked limits |
| `design.json`, `design_1200.json` | the design files of revision A and of the grade (same RTL and bench, their clocks) |
| `doc/` | specification, interface, microarchitecture, physical design, model, verification and review notes |
| `runs/` | run table and records |
| `tools/` | everything tool-specific |
