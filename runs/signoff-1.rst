First whole sign-off of revision A
==================================

The routed design of flow commit ``eddeb55`` (RTL at ``f9dc859``) was
copied out of ``build/flow`` and judged by a whole run of
``signoff run signoff/pisanite_cva.toml -D layout=build/snapshot_a``. SRAM
timing rests on the typical-only macro views and is an estimate. The lines
of the run that had been printed when this record was written:

::

    PASS  size         2 of 2 items passed        note: 44830 of the 100000 cells planned
    FAIL  structure    5 of 6 items passed        fail unread_input: 34 unread inputs
    PASS  design, bench, coverage, equiv, crossings, rtl, gatesim, mutants
    PASS  grid, placement, macros
    FAIL  lvs          1 of 3 items passed        fail gds/cells: 1698398 cells differ
    FAIL  drc          2 of 33 items passed       fail gds/cells, ACTIVE.S.2A, ACTIVE.LUP.1
    PASS  electrical   13 of 13 items passed
    PASS  parasitics, corners
    PASS  slack        45 of 45 items passed

Unread inputs
-------------

The 34 unread inputs are AXI4-Lite address bits 1 and 0 and the write data
and strobe bits above the register fields. The interface ignores them, so
they are listed under ``[[allow]]`` with that reason. A second run,
``--only structure``, then passed 7 of 7 items.

Cell placement in the GDS
-------------------------

Every cell was off its place in the GDS. The merge read the DEF with the
technology LEF alone, so a flipped cell (FS) had no size to be placed by
and landed one row height too low (``FILLER_101_2147`` at y = 29.43 um in
place of 29.70 um). The ACTIVE spacing and latch-up markers of the deck
followed from the overlapping rows. The merge now reads the cell and macro
LEFs and takes the cell layouts through their FOREIGN names (``b93eb0b``).
With the GDS written again from the same DEF, ``--only drc,lvs`` passed lvs
with 7 of 7 items (metal and vias traced to every pin; no device is
extracted on ASAP7) and drc with 3 of 3 items.

Figures
-------

The slack figures come from ``--only slack,electrical`` on the same layout,
whose slack, corners and electrical checks the whole run also passed.

============================== ==============
figure                         value
============================== ==============
setup slack, func, SS          +23.0 ps
hold slack, FF                 +13.2 ps
clock skew                     28 ps
port registers from the mean   16 ps
cells synthesized              44,830
coverage, lines and branches   99.0%, 98.5%
mutants caught                 26 of 30, 20 of 20
============================== ==============

Later lines of the whole run passed routing (6 of 6), power (4 of 4),
clocks, sdc, constrained and exceptions. Not finished when this record was
written: ir, goals, record and the project checks, so the run has no
verdict yet and ``runs/signoff.csv`` is not written.
