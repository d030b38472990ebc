# pisanite-cva

pisanite-cva is the cost-volume aggregation tile of a stereo depth SoC. It
runs a seven-layer, two-level 3D convolutional hourglass over strips of the
quarter-resolution cost volume on one 8 x 4 INT8 MAC array, with seventeen
256x256 and one 256x128 SRAM macros, in ASAP7 at 1.1 GHz. The cost volume
enters on the west edge, the aggregated volume leaves on the east edge, and
weights and AXI4-Lite control come in on the north edge. Revision B, which
moves the aggregated-volume port to the south edge by ECO on revision A's
routed database, is not started.

![Placed design](runs/3_place.png)

The picture is the placed revision A: the weight and half-scale banks in
the north band, the input and encoder banks in the south band, the logic
between them, and the macro-free span at the east end of the south edge
that revision B's pins will use.

## Status

The design is not signed off. It has been placed, not routed, and no whole
sign-off run has been made. Figures come from commit `2caac76` unless a
row says otherwise.

| target | goal | measured | from |
|---|---|---|---|
| clock | 0.909 ns at SS, 5% OCV, 30 ps uncertainty | placed WNS +68 ps, TNS 0, ideal clocks | `make place`, record `runs/placement-1.rst` |
| hold | no negative slack at SS and FF | -4.9 ps with ideal clocks; no clock tree yet | `make place` |
| throughput | at most 92,000 cycles per slab row | 61,873 | bench workload run, `FIGURE row_cycles` |
| cells | about 50,000 (limit 100,000, synthesis at most 1.5 times) | 44,635 synthesized, 53,426 placed without taps | `make synth`, `make check` |
| SLVT share | at most 35% of cells | 2.0% | `make check` |
| utilization | 52% at the start | 51.9% at the floorplan, 53.6% placed | `make place`, `make check` |
| port budgets | cost 591 ps, AXI 818 ps, agg and wload 364 ps (B 455 ps) | early sign-off of the constraints passes; built against 455 ps | `make early` |
| IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS at every level | lock, design, bench and mutants pass; the rest not run | `make bench`, `make early` |
| revision B | at most 3% of cells added or moved | not started | |

Open items and their figures stand in `signoff/pending` once the first
whole sign-off run has been made.

## Building

`make` rebuilds everything from the committed files: synthesis, floorplan,
placement, the floorplan checks, equivalence of the synthesized netlist and
the layout picture. Each stage is redone when the content of its inputs
changes. The test command is

    make ci

which runs the reference model, the bench with its mutants through the
sign-off command, the flow through placement with its checks, equivalence
of the placed netlist to the RTL, and the early sign-off of the placed
design. It prints `ci: N passed, N failed`.

Other targets:

| target | does |
|---|---|
| `make model` | reference model self-checks, then regenerates `tests/cases/` |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan flops, placement and chains into `build/flow/` |
| `make check` | floorplan, scan and cell-mix checks of the placed design |
| `make eqcheck` | equivalence of a netlist to the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make bench` | `signoff run --only lock,design,bench,mutants` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD for pictures, Verilator
for the bench, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, Python 3 with NumPy and ImageMagick. Nothing in the
repository outside `tools/` names the four project tools directly.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the Verilog RTL, one module a file |
| `tb/` | the self-checking testbench and the simulation models of the macros and the clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan and placement scripts and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, physical design, model, verification and review notes |
| `runs/` | run table and records |
| `tools/` | everything tool-specific |
