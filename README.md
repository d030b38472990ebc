# pisanite-cva

pisanite-cva is the cost-volume aggregation tile of a stereo depth SoC. It
runs a seven-layer, two-level 3D convolutional hourglass over strips of the
quarter-resolution cost volume on one 8 x 4 INT8 MAC array, with seventeen
256x256 and one 256x128 SRAM macros, in ASAP7 at 1.1 GHz. The cost volume
enters on the west edge, the aggregated volume leaves on the east edge, and
weights and AXI4-Lite control come in on the north edge.

Five configurations are built from one RTL and signed off:

| configuration | what it is | sign-off configuration |
|---|---|---|
| revision A | the tile at 1.1 GHz | `signoff/pisanite_cva.toml` |
| revision B | A with the aggregated-volume port moved to the east end of the south edge, by an ECO script on A's routed database | `signoff/pisanite_cva_revb.toml` |
| revisions A1, B1 | A and B with the read-only register IRQ_PENDING, made in metal and vias alone on their final databases | `signoff/pisanite_cva_a1.toml`, `pisanite_cva_b1.toml` |
| 1.2 GHz grade | A implemented again for a 1.2 GHz core clock, with the same pins and outline | `signoff/pisanite_cva_1200.toml` |

![Routed design](runs/6_final.png)

The picture is the routed revision A: the weight and half-scale banks in
the north band, the input and encoder banks in the south band, the logic
between them, and the macro-free span at the east end of the south edge
that revision B's pins use (`runs/6_final_revb.png`; A1's used spares in
`runs/6_final_spares_a1.png`, the grade in `runs/6_final_g1200.png`).

## Status

**Signed off: all five configurations of this build, as release 1.5.**
Its release run was one `make signoff` on a fresh clone of commit
`854fe38` with an empty build folder (`runs/release-1.5.rst`). It rebuilt
every layout from the RTL, found A's, B's, A1's and B1's final databases
and DEF equal to `runs/digests_ab.sha256` and `runs/digests_a1b1.sha256`
(`make check-base`), proved A1's and B1's spliced reference netlist equal
to their RTL with its bad inputs failing as they must
(`make eco-reference-proofs`; `doc/verification.rst`, IRQ_PENDING), and
ran the five configurations side by side, each with its own checks and
`signoff run --release`. It exited 0 after 8,191 s:

    [A] SIGNOFF PASS pisanite_cva: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    [B] SIGNOFF PASS pisanite_cva_revb: 31 passed; not applicable: antenna, rebuilt, levels
    [A1] SIGNOFF PASS pisanite_cva_a1: 31 passed; not applicable: antenna, rebuilt, levels
    [B1] SIGNOFF PASS pisanite_cva_b1: 31 passed; not applicable: antenna, rebuilt, levels
    [G] SIGNOFF PASS pisanite_cva_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each run's faults check planted `tests/faults/dp_busy_and.patch`, a
`dp_busy` that leaves out the packer's output valids and moves only the
schedule, and the workload run failed on it at its schedule record
(`doc/verification.rst`, Schedule).

The own checks of every configuration passed in the same call: floorplan
and cell mix, scan shift through all 8 chains, the four-state run, the
reset synchronizer test, the clock report, the spare checks and their bad
inputs, the digest check and its bad inputs, and the views read back
(VIEWS PASS for all five). Each run's record check found its figures equal
to those of the record runs (`runs/events-1.rst`), which wrote
`runs/signoff.csv`. `.ci/run` on a fresh clone of `854fe38`, with an empty
HOME and no environment but PATH, printed `ci: 14 passed, 0 failed` in
647 s. Later commits change documents only.

Targets, from the release run of release 1.5 (equal to release 1.4's, on
the same layouts):

| target | goal | A | B | A1 | B1 | 1.2 GHz grade | from |
|---|---|---|---|---|---|---|---|
| setup | the clock at SS, 5% OCV, 30 ps uncertainty (0.909 ns; grade 0.833 ns) | +25.9 ps | +23.1 ps | +26.4 ps | +27.4 ps | +23.8 ps | sign-off slack |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +13.5 ps (FF) | +13.5 ps (FF) | +13.5 ps (FF) | +13.5 ps (FF) | +12.0 ps (FF, scan shift) | sign-off slack |
| port budgets | `cost_*` 591, `s_axi_*` 818, `agg_*` and `wload_*` 364 ps (B, B1: 455; grade: 542, 750, 334) | met | met | met | met | met | sign-off slack and sdc |
| clocks | port registers within 30 ps of the mean | 15.7 ps; skew 29.8 ps; slew 27.4 ps | 15.6 ps; 29.8 ps; 27.4 ps | 15.7 ps; 29.8 ps; 27.4 ps | 15.6 ps; 29.8 ps; 27.4 ps | 16.9 ps; 32.5 ps; 33.9 ps | sign-off clocks, `make clock-report` |
| throughput | at most 92,000 cycles per slab row | 61,873 | 61,873 | 61,873 | 61,873 | 61,873 (51.5 us a row) | bench workload run |
| outline | die area at most 110,300 um2 | 110,298 um2 | the same | the same | the same | the same | sign-off goals |
| cells | about 50,000 (limit 100,000) | 46,004 synthesized, 59,998 placed | 60,027 placed | 46,061 in the reference, 59,998 placed | 60,027 placed | 45,571, 59,237 | sign-off size and placement |
| SLVT share | at most 35% of cells | 2.9% | 2.9% | 2.9% | 2.9% | 3.9% | cell-mix check on the final DEF |
| routing | no violation, signals on M1 to M7 | 0 violations, 1,062,141 um | 0, 1,070,550 um | 0, 1,062,800 um | 0, 1,071,202 um | 0, 1,073,434 um | sign-off routing |
| function | bench (9 runs, 10 with IRQ_PENDING), gate-level runs, equivalence | pass | pass | pass (equiv against the spliced reference) | pass | pass | sign-off bench, gatesim, equiv, rtl, crossings |
| planted fault | the workload run fails on `dp_busy` without the packer's output valids, at its schedule record | caught | caught | caught | caught | caught | sign-off faults |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.0%, 98.5%; 26 of 30, 20 of 20 | the same | 99.0%, 98.5%; 26 of 30, 20 of 20 | the same | the same | sign-off coverage and mutants |
| IR drop | the tile's 1% of the 3% per rail | VDD 0.71%, VSS 0.63% | 0.71%, 0.63% | 0.71%, 0.63% | 0.71%, 0.63% | 0.76%, 0.63% | sign-off ir and goals |
| power | workload at TT | 185.08 mW (macros 162.45) | 185.09 mW | 185.08 mW | 185.09 mW | 202.48 mW (macros 177.89) | sign-off power |
| LVS, DRC | every pin on its net; no error beyond a stock block's | pass | pass | pass | pass | pass | sign-off lvs and drc |
| revision B ECO | at most 3% of cells added or moved; clock tree and macros fixed | | 0.30% (29 added, 153 moved); frozen passes | | | | sign-off frozen and goals, `make check-revb` |
| metal-only change | no cell added, removed, moved or resized; at most the 41 changed nets rerouted; V4 to M9 held | | | 0, 0, 0, 0; 41 rerouted; frozen passes | 0, 0, 0, 0; 41; frozen passes | | sign-off frozen and goals |
| spare cells | every logic cell within 40 um of a complete cluster, the dense units within 20 um | 74 clusters; 34.8 um, 15.4 um | the same | 17 used; 34.8 um, 19.4 um | 17 used; 34.8 um, 19.4 um | 72 clusters; 33.7 um, 15.7 um | `make check-spares*` |
| hand-off views | read back equal to the routed design | VIEWS PASS, 686 items | VIEWS PASS | VIEWS PASS | VIEWS PASS | VIEWS PASS | `make check-views*` |

Estimates. SRAM timing, power and IR drop rest on the typical-only macro
views and the specification's macro power (6.6 and 4.4 mW a macro in the
grade), as `doc/integration.rst` lists.

Open:

- Four mutants survive (26 of 30 caught, the same four as before), and the
  mutant proof's verdict depends on the host's load
  (`doc/verification.rst`, Mutants).
- The core event runs see latency through `irq`, every W1C of
  `event_bursts` lands on an edge with an event, and DONE latency with no
  reset nearby is not run (`doc/verification.rst`, Core events).
- The metal-only change leaves the dense units 19.4 um from a complete
  cluster, within the 20 um reach but with little to spare.
- At 0.833 ns two reset alignments of the bench move across a clock edge;
  the grade's RTL is A's, whose runs keep them (`doc/verification.rst`,
  The 1.2 GHz grade).
- The schedule is recorded for the workload strip alone, as this RTL's
  cycles rather than a figure of the specification; a change that moves
  jobs only under gaps, back-pressure or resets reaches no record
  (`doc/verification.rst`, Schedule and Not covered).
- `signoff/pending` is empty.

## Releases

Each release was signed off on its own layouts by its release run; each
commit rebuilds its layouts, and its run record gives the release run and
its figures. Release 1.5 is this build.

| release | commit | what it signed off | record |
|---|---|---|---|
| 1.0 | `370bf21` | revisions A and B | `runs/release-1.rst` |
| 1.1 | `a5a2a4b` | A and B with spare cells | `runs/release-1.1.rst`, `runs/release-1.1.sha256` |
| 1.2 | `6c45f56` | A1 and B1, IRQ_PENDING in metal and vias on 1.1's databases | `runs/release-1.2.rst`, `runs/release-1.2.sha256` |
| 1.3 | not released | the 1.2 GHz grade, recorded at `3c8e356`; its release run did not run, and the grade is released with 1.4 | `runs/release-1.3.rst` |
| 1.4 | `7e99010` | A, B, A1, B1 and the 1.2 GHz grade with the event crossing mended and the tile's 1% share of the static drop, in one `make signoff` | `runs/release-1.4.rst` |
| 1.5 | `854fe38` | release 1.4's five configurations on the same layouts, with the workload run's schedule record and a planted fault in every faults check | `runs/release-1.5.rst` |


## Building

`make` rebuilds everything from the committed files: synthesis, floorplan,
placement, the floorplan checks, equivalence of the synthesized netlist,
clock tree, routing, fill, the GDS, the pictures, revision B, the spare
cell checks and the hand-off views of both revisions, read back, revisions
A1 and B1 with their reference netlist and its proof against the patched RTL, and the 1.2 GHz grade with its pictures, path classes, spare
check and views (its views are read back by the sign-off targets). Each
stage is redone when the content of its inputs changes. The test command
is

    make ci

which runs the reference model, the bench with coverage, mutants and the
planted faults of `tests/faults/` through the sign-off command, the flow
through placement with its checks, equivalence of the placed netlist to
the RTL, the scan shift, four-state and reset synchronizer simulations,
the early sign-off of the placed design, the patched bench of revisions
A1 and B1 on their patched RTL (in the simulator, under the sign-off
command, and each bench on the other RTL, where it must fail), and the
1.2 GHz grade's lock, design and bench checks at 0.833 ns. It prints `ci: N passed, N failed`.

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
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants,faults` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC (`views-a`, `views-b` for one revision) |
| `make check-views` | reads each revision's views back and compares them with its routed design, the spare list with the DEF |
| `make check-spares` | each revision's spare cells against the placement stage's plan, revision B's against revision A's |
| `make check-spares-faults` | the spare check on three bad copies of revision A's database, each of which it must fail |
| `make spare-picture` | revision A's final layout with the spare clusters ringed, `build/flow/6_final_spares.png` |
| `make record`, `record-a`, `record-b` | renew the rows of A and B in `runs/signoff.csv` in whole sign-off runs of their own; never beside `make signoff` |
| `make signoff` | the release call of every configuration: every layout built and held to its recorded digests (`make check-base`), A1's and B1's reference proofs with their bad inputs (`make eco-reference-proofs`), then all five side by side, each with its own checks (spare checks included), its views read back and `signoff run --release` at three parallel checks; 8,191 s in release 1.5's run, and it fails when any step fails |
| `make irq-sources`, `make sim-irq`, `make check-irq-bench-faults` | the patched RTL and bench of A1 and B1 under `build/irq_pending/`, every bench run of `eco/irq_pending/design.json` on them, and each bench on the other RTL |
| `make irq-synth`, `make equivalence-irq`, `make check-splice-faults` | the patched RTL synthesized, and A1's and B1's reference netlist spliced from it (`scripts/splice_cones.py`: revision A's netlist with the register file's next-state cones of the patched synthesis) into `build/irq_pending/reference/`; the reference proved equal to the patched RTL; the splice on two bad inputs, where it must stop |
| `make equivalence-a1`, `equivalence-b1`, `check-equivalence-fault-a1` | A1's and B1's final netlists proved equal to the patched RTL; A1's against the frozen RTL, where a difference must be found |
| `make eco-reference-proofs` | all five steps above from `equivalence-irq` on, each run even when one before it fails |
| `make a1`, `make b1` | the metal-only change on revision A's or B's final layout into `build/a1/` or `build/b1/`, with GDS and the spare picture (`eco/irq_pending/gates.tcl`; `gates_1_2.tcl` is release 1.2's gate list, outside the build, which runs at commit `6c45f56`) |
| `make check-spares-a1`, `check-spares-b1`, `check-spares-faults-eco` | the spare check with the change's gate list, and on three bad inputs |
| `make views-a1`, `views-b1`, `check-views-a1`, `check-views-b1` | hand-off views of A1 and B1, read back |
| `make check-base`, `make check-base-fault` | A's, B's, A1's and B1's final databases and DEF against the digests of the recorded build (`runs/digests_ab.sha256`, `runs/digests_a1b1.sha256`), and the check on A1's layout in A's place and a changed A1 DEF, which it must fail on exactly those three files |
| `make signoff-eco` | the release call of A1 and B1: A and B rebuilt and checked against their recorded digests, the reference netlist spliced and proved equal to the patched RTL, the splice's bad inputs, A1's and B1's netlists proved equal to the patched RTL and A1's bad input, then A1 and B1 side by side with their own checks, views and `signoff run --release` at seven parallel checks each |
| `make record-eco` | renews the rows of A1 and B1 in `runs/signoff.csv` |
| `make g1200`, `make g1200-STAGE` | the 1.2 GHz grade into `build/g1200/`: revision A's stages with the grade's constraints and settings (STAGE is any of synth, floorplan, place, cts, global-route, route, eco, final, picture, check, cell-mix-final, spare-picture, congestion-picture, path-classes) |
| `make own-checks-g1200` | the grade's own checks: floorplan and cell mix, cell mix on the final DEF, scan shift through all chains, four-state run, clock report, spare check, pictures, path classes, views and their read-back |
| `make views-g1200`, `check-views-g1200`, `check-spares-g1200` | the grade's hand-off views in `build/views/grade_1200/`, read back; its spares against its own plan |
| `make signoff-1200` | the release call of the grade: A, B, A1 and B1 rebuilt and checked against their recorded digests while the grade is built, the digest check's bad inputs, then the grade's own checks and `signoff run --release` alone |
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
| `tests/faults/` | faults that sign-off's faults check plants in a copy of the project, each with the bench run that must fail on it |
| `constraints/` | SDC by mode, and the 1.2 GHz grade's own (`func_1200.sdc`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts and their settings, and the grade's settings file (`grade_1200.tcl`) |
| `eco/` | revision B's ECO script on revision A's routed database, and the metal-only change of revisions A1 and B1 (`eco/irq_pending/`, with release 1.2's gate list kept beside the current one) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of A, B, A1, B1 and the grade, and the locked limits |
| `design.json`, `design_1200.json` | the design files of revision A and of the grade (same RTL and bench, their clocks) |
| `doc/` | specification, interface, microarchitecture, physical design, model, verification and review notes |
| `runs/` | run table and records, the figure record `signoff.csv`, the digests of the recorded layouts and of earlier releases, and the layout pictures |
| `tools/` | everything tool-specific |
