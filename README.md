# pisanite-cva

pisanite-cva is the cost-volume aggregation tile of a stereo depth SoC. It
runs a seven-layer, two-level 3D convolutional hourglass over strips of the
quarter-resolution cost volume on one 8 x 4 INT8 MAC array, with seventeen
256x256 and one 256x128 SRAM macros, in ASAP7 at 1.1 GHz. The cost volume
enters on the west edge, the aggregated volume leaves on the east edge, and
weights and AXI4-Lite control come in on the north edge. Revision B, which
moves the aggregated-volume port to the south edge by ECO on revision A's
routed database, is not started.

![Routed design](runs/6_final.png)

The picture is the routed revision A: the weight and half-scale banks in
the north band, the input and encoder banks in the south band, the logic
between them, and the macro-free span at the east end of the south edge
that revision B's pins will use.

## Status

The design is not signed off. Revision A has reached GDS, and a whole
sign-off run has been started on it (flow at commit `eddeb55`, RTL at
`f9dc859`). Its two misses (unread AXI inputs, and a GDS merge that put
flipped cells off their sites) are fixed and pass on their own, and
`runs/signoff-1.rst` lists which of its checks had finished. Revision B is
not started.

The RTL is frozen at commit `f9dc859`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

| target | goal | measured | from |
|---|---|---|---|
| setup | 0.909 ns at SS, 5% OCV, 30 ps uncertainty | +23.0 ps (func, SS) | sign-off slack on the routed design, `runs/route-1.rst` |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +13.2 ps (FF) | sign-off slack |
| clocks | port registers within 30 ps of the mean | 16 ps; skew 28 ps; SRAM lead 38 to 57 ps at FF | sign-off clocks, `make clock-report` |
| throughput | at most 92,000 cycles per slab row | 61,873 | bench workload run, `FIGURE row_cycles` |
| cells | about 50,000 (limit 100,000, synthesis at most 1.5 times) | 44,830 synthesized, 56,377 placed without taps and fill | sign-off size, `make cell-mix-final` |
| SLVT share | at most 35% of cells | 1.8% | `make cell-mix-final` |
| utilization | 52% at the start | 51.9% at the floorplan | `make place` |
| routing | no violation | 0 router markers, global overflow 25 tracks; sign-off routing passes | `make final`, whole sign-off run |
| function | bench, gate-level runs, equivalence | bench, gatesim, equiv, rtl and crossings pass | whole sign-off run |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% lines, 98.5% branches; 26 of 30 and 20 of 20 | whole sign-off run |
| IR drop | at most 3% per rail | not yet judged: the whole run had passed power but not reached IR | whole sign-off run |
| LVS | every pin and port on its net | passes, 7 of 7 items, on the GDS from the fixed merge | `signoff run --only drc,lvs` |
| DRC | no error beyond a stock block's | passes, 3 of 3 items, on the GDS from the fixed merge | `signoff run --only drc,lvs` |
| revision B | at most 3% of cells added or moved | not started | |

## Building

`make` rebuilds everything from the committed files: synthesis, floorplan,
placement, the floorplan checks, equivalence of the synthesized netlist,
clock tree, routing, fill, the GDS, the pictures and the hand-off views. Each stage is redone
when the content of its inputs changes. The test command is

    make ci

which runs the reference model, the bench with coverage and mutants
through the sign-off command, the flow through placement with its checks,
equivalence of the placed netlist to the RTL, the scan shift and
four-state simulations, and the early sign-off of the placed design. It
prints `ci: N passed, N failed`.

Other targets:

| target | does |
|---|---|
| `make model` | reference model self-checks, then regenerates `tests/cases/` |
| `make sim` | every bench run in the simulator, outside sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan flops, placement and chains into `build/flow/` |
| `make final` | clock tree, routing, ECO stage, fill, final database, GDS and picture |
| `make check` | floorplan, scan and cell-mix checks of the placed design |
| `make scan-sim`, `make xstate`, `make clock-report` | scan shift through every chain, four-state reset check, clock tree report |
| `make eqcheck` | equivalence of a netlist to the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | the whole flow to GDS, the own checks on the final layout, and the whole sign-off run |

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
| `flow/` | floorplan, power grid, scan and placement scripts and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, physical design, model, verification and review notes |
| `runs/` | run table and records |
| `tools/` | everything tool-specific |
