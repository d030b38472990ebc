1.2 GHz grade, runs 2 and 3: a port buffer at every pin, and the ECO stage's setup target
==========================================================================================

Run 2: port buffers beside the pins
-----------------------------------

Cause (``runs/g1200-1.rst``): the grade's views read back with two
differences, both on ``wload_valid``. Its model's setup at 40 ps of input
transition was 2.74 ps (SS) and 2.77 ps (FF) less than the block's own
timing. A sweep of the transitions on the clock and the data pin at SS
put the whole gap in the data-transition column:

============================= ============ ============ ======
``clk`` / ``wload_valid``     model        timing       gap
============================= ============ ============ ======
0 ps / 0 ps                   -84.68       -84.67       0.0
40 ps / 0 ps                  -94.66       -94.66       0.0
0 ps / 40 ps                  -69.50       -66.76       2.74
40 ps / 40 ps                 -79.48       -76.74       2.74
============================= ============ ============ ======

On the timing's path the gap is the wire from the pin to the first cell:
its delay grows from 6.76 to 9.50 ps when the pin's transition goes from 0
to 40 ps, and the model holds it fixed. That wire is 72 um long (12.7 fF):
repair at placement had buffered ``wload_valid`` with a BUFx4 at the mouth
of the north pin channel, and the clock tree stage, which puts a buffer
beside the pin of every input that drives anything but buffers, left the
port alone. Every other north input has its port buffer beside its pin
(``wload_data[0]``, ``wload_last``, ``s_axi_awvalid``: 2.3 um away), and
their models agree within 0.03 ps.

Fix (commit ``6900e4e``): where the settings give ``port_buffer_reach``
(10 um in ``flow/grade_1200.tcl``), an input whose buffers all stand
farther from its pin than that gets a port buffer beside the pin as well.
Revision A has no such setting, and its clock tree database came out
byte-identical with the changed script.

Run: ``make g1200-final g1200-path-classes views-g1200 check-views-g1200``.
The clock tree stage buffered 176 inputs, against 162: ``wload_valid`` and
13 more. The views read back: VIEWS PASS, ``wload_valid``'s setup at 40 ps
within 0.02 ps at SS and FF. The flow's final setup fell to +10.1 ps:

::

    cost_last -> hold19460 -> port_buffer15596 -> hold17376 -> rebuffer13850 -> u_writer.cost_last_q
    the last buffer drives 8.7 fF at a 72 ps slew, and the flop's setup time is 44.2 ps (18.7 ps on
    cost_data[24] in run 1); hold +23.2 ps

Requantization followed at +13.7 ps.

Run 3: the ECO stage's setup target
-----------------------------------

Cause: the ECO stage repaired setup to 0 ps on extracted wires, and
sign-off read the west port paths 3.3 ps below the flow on the same
database in run 1 (+15.6 against +18.9 ps). Paths that the flow leaves at
+10 ps are thus too close.

Fix (commit ``3c8e356``): ``eco_setup_margin`` 15 ps in the grade's
settings, against revision A's 0.

Run: the same command. The hold trim took out 65 hold buffers (64, then
1), the ECO stage changed 195 cells and routed 452 nets again with no
violation left, and the views read back (VIEWS PASS).

================================ ============== ============== ==============
figure (flow, extracted)         run 1          run 2          run 3
================================ ============== ============== ==============
setup WNS at SS                  +17.6          +10.1          +17.6
west port registers, worst       +18.9          +10.1          +17.8
requantization, worst            +17.6          +13.7          +17.6
multipliers, worst               +27.4          +25.1          +25.1
accumulator, worst               +22.4          +29.8          +29.8
hold at FF                       +12.3          +13.7          +13.7
inputs buffered at the pin       162            176            176
views read back                  2 differences  pass           pass
cells                            58,926         not counted    58,999
SLVT share                       4.1%           not counted    4.8%
cell area (um2)                  8,969.9        not counted    8,972.2
================================ ============== ============== ==============

Clock tree of run 3: ``clk`` at SS 284.5 to 325.8 ps (mean 303.7, skew
41.3 ps), port flops within 16.8 ps of the mean; ``axi_clk`` within 0.9 ps
of its own mean. The first global route ended with 98 gcell edges over by
103 tracks, all with free tracks, and 78 edges over by 83 tracks after
repair; detailed routing left no violation.

Run 3's database is the one recorded: ``make record-1200`` at commit
``3c8e356`` (``runs/release-1.3.rst``).
