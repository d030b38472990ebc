Revision B ECO
==============

Each run below applies ``eco/revb.tcl`` to revision A's final database at
commit ``fcc7efd`` (RTL with the assertion pipeline and the weights-valid
rule). The script moves the 68 ``agg_*`` pins to the south edge, moves
their port buffers with them, repairs, legalizes the changed cells with the
rest locked and routes the touched nets again. Figures come from the flow's
own extraction with the kit's rules. Each run took about one minute on 8
threads.

Repair of the whole design
--------------------------

The first run let setup repair work as it does before detailed routing,
where it sizes all cells together for slack and area:

::

    Resized 3360 instances: 415 up, 0 up match, 369 down, 2576 VT
    revb: 1722 cells added or changed, 4873 nets to route again

One endpoint missed (``agg_valid`` at -10.1 ps), yet 1,722 cells changed,
3.0% of the placed cells and over the limit of the revision. The second and
third runs used a repair mode of the layout tool that changes a few cells
of the failing paths at a time. That mode is not in the common command set,
so the final run holds setup repair to sizing, pin swaps and buffers
instead, which the common ``repair_timing -sequence`` option gives.

Global routes against extracted wires
-------------------------------------

Held so, repair on global routes met setup, but the routed and extracted
design missed by 3.8 ps on one moved net:

::

    agg_data[12] (output)                 715.34  719.13   -3.80 (VIOLATED)
    _051155_/Y (OAI22x1_ASAP7_75t_SL)  21.6 fF  slew 235.4  delay 105.1

The output mux drives the whole wire from the output stage to the moved port
buffer at the south edge. The moved nets are timed on global routes during
the repair, and those read faster than the extracted wire. Setup repair now
keeps a 20 ps margin.

Result
------

======================== ========== ============ ============ ===========================
figure                   first run  few cells    few cells,   sizing, swaps and buffers,
                                                 20 ps        20 ps (final)
======================== ========== ============ ============ ===========================
cells added or changed   1,722      240          244          522
nets routed again        4,873      469          478          1,171
setup, extracted         +14.3 ps   -3.8 ps      +15.2 ps     +17.9 ps
hold, extracted          +14.2 ps   +14.2 ps     +14.2 ps     +14.2 ps
router violations        0          0            0            0
======================== ========== ============ ============ ===========================

In the final run the 522 cells are the 68 port buffers, 66 new buffers (10
from electrical repair and 56 hold buffers where the hold margin was short)
and 388 resized cells. The pins lie from x = 370.3 to 396.0 um, inside the
eastern third of the south edge and the span east of the south macro band,
and ``make check-revb`` passes. It failed, as it must, when given revision
A's layout as revision B. On the layout of the third run, sign-off's
``frozen`` check passed 3 of 3 items, with 0.28% of the placed cells added
or moved (``eco_changed_pct``; resized cells are not counted there).

The whole sign-off run of revision B on the final layout (commit
``07cfe6b``, ``runs/signoff-3.rst``) gave SIGNOFF PASS, with setup +19.8 ps,
hold +13.7 ps and 0.42% of the placed cells added or moved (66 added, 173
moved) against the limit of 3%.
