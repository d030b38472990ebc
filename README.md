# pisanite-cva

pisanite-cva is the cost-volume aggregation tile of a stereo depth SoC. It
runs a seven-layer, two-level 3D convolutional hourglass over strips of the
quarter-resolution cost volume on one 8 x 4 INT8 MAC array, with seventeen
256x256 and one 256x128 SRAM macros, in ASAP7 at 1.1 GHz. The cost volume
enters on the west edge, the aggregated volume leaves on the east edge, and
weights and AXI4-Lite control come in on the north edge. Revision B moves
the aggregated-volume port to the east end of the south edge by an ECO
script on revision A's routed database, with the same RTL.

![Routed design](runs/6_final.png)

The picture is the routed revision A: the weight and half-scale banks in
the north band, the input and encoder banks in the south band, the logic
between them, and the macro-free span at the east end of the south edge
that revision B's pins use (`runs/6_final_revb.png`).

## Release 1.0

Release 1.0 of both revisions is signed off at the release bars. On a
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
it. The figures below are from that run.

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

Estimates. SRAM timing, power and IR drop rest on the typical-only macro
views and the specification's macro power, as `doc/integration.rst` lists.

Open:

- The figure record (`runs/signoff.csv`) was written again by
  `make record` at `43b7043`, whose design and layouts are those of the
  release run, and is unchanged. Revision A's record run gave
  SIGNOFF PASS (28 passed). Revision B's gave SIGNOFF FAIL on the mutant
  check alone (25 of 30, see below), with every figure written and equal
  to the record. The sign-off command refuses to record in a release run.
- Four mutants survive, with reasons in `doc/verification.rst`. No short
  core reset kills the two at `cva_act_banks.v:378`.
- The mutant check's verdict depends on the host's load. Its proof that
  one mutant (`cva_sequencer.v:208`, `count2 < half_rows` stuck at 1)
  changes no output takes 9.7 to 11.7 s of CPU on an idle host, under a
  fixed limit of 16 s that `patience` does not lengthen. On a busier
  host it ran out three times: in two local runs of `make ci`
  (`fa1b3dd`, `05760ef`) and in revision B's record run at `43b7043`,
  beside revision A's. The check then counted the mutant as a survivor, 25 of 30,
  and failed. It finished in both release runs, revision A's record run,
  the landings' CI runs and every run of the check alone. The term is
  redundant, so no test can catch the mutant, and the design is not
  changed for a mutant (`doc/verification.rst`, Mutants).
- `signoff/pending` is empty.

The RTL was frozen at commit `f9dc859`. Two changes followed, each for a
case of the second design review with its failing test: the reset
synchronizer samples the assertion through two more flops (`01debc1`), and
the cost port waits for a complete weight set (`67cef9a`). An RTL change
still needs a reason from a report, a review or a failing test, named in
its commit.

## Building

`make` rebuilds everything from the committed files: synthesis, floorplan,
placement, the floorplan checks, equivalence of the synthesized netlist,
clock tree, routing, fill, the GDS, the pictures, revision B and the
hand-off views of both revisions, read back. Each stage is redone
when the content of its inputs changes. The test command is

    make ci

which runs the reference model, the bench with coverage and mutants
through the sign-off command, the flow through placement with its checks,
equivalence of the placed netlist to the RTL, the scan shift, four-state
and reset synchronizer simulations, and the early sign-off of the placed
design. It prints `ci: N passed, N failed`.

Other targets:

| target | does |
|---|---|
| `make model` | reference model self-checks, then regenerates `tests/cases/` |
| `make sim` | every bench run in the simulator, outside sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan flops, placement and chains into `build/flow/` |
| `make final` | clock tree, routing, ECO stage, fill, final database, GDS and picture |
| `make check` | floorplan, scan and cell-mix checks of the placed design |
| `make scan-sim`, `make xstate`, `make reset-sim`, `make clock-report` | scan shift through every chain, four-state reset check, reset synchronizer test, clock tree report |
| `make revb`, `make check-revb` | revision B's ECO on the final layout into `build/revb/`, and its pin check |
| `make equivalence` | equivalence of a netlist to the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC (`views-a`, `views-b` for one revision) |
| `make check-views` | reads each revision's views back and compares them with its routed design |
| `make signoff` | the release run: revision A to GDS, then both revisions side by side, each with its own checks, its views read back and `signoff run --release` |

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
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts and their settings |
| `eco/` | revision B's ECO script on revision A's routed database |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, physical design, model, verification and review notes |
| `runs/` | run table and records |
| `tools/` | everything tool-specific |
