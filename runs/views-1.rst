Hand-off views read back
========================

We read the hand-off views of both revisions back and compared them with
the routed designs they were written from, for the layouts built at commit
``d9ea820``. The record was made by ``make check-views``, which runs
``scripts/check_views.py`` with the layout tool on 4 threads and times
each corner in a session of its own with ``scripts/views_timing.tcl``. It
ended with ``VIEWS PASS`` after 1,368 compared items, in about five
minutes. The release run (commit ``370bf21``, ``runs/release-1.rst``)
rebuilt the same layouts, byte for byte, and its read-back of each
revision again printed ``VIEWS PASS`` after 684 items. The figures below
are from the first run.

What was compared
-----------------

For each revision, against ``build/flow`` (A) or ``build/revb`` (B):

- The netlist, SPEF and GDS of the views are byte for byte those of the
  layout.
- LEF: the macro size equals the DEF's die (405.270 x 272.160 um), and all
  335 pins of the DEF are in the LEF with the same use, layer, edge and
  shape centre, to the database unit. No pin is missing or extra. The
  supply pins are compared shape by shape (19 M9 straps for VDD and 18
  for VSS).
- ``agg_*`` pins: in revision A all 68 lie on the east edge on M4 within
  the logic band (y = 86.16 to 186.0 um, taken from the macro rows of the
  DEF). In revision B all 68 lie on the south edge on M5 within x = 370.3
  to 396.0 um.
- Liberty at SS, TT and FF: every port of the netlist's top module is in
  the model with the same direction and bus range, and no other. Only
  ``clk`` and ``axi_clk`` are marked as clocks, and the three corners hold
  the same 333 pins.
- Timing at SS and FF, for 13 inputs and 11 outputs spread over the four
  interfaces, against the layout tool's timing of the routed database with
  the same SPEF and the views SDC.

Timed ports:

=========== =================================================== =====================================================
interface   inputs                                              outputs
=========== =================================================== =====================================================
``cost``    ``cost_valid``, ``cost_data[0]``,                   ``cost_ready``
            ``cost_data[63]``, ``cost_last``
``agg``     ``agg_ready``                                       ``agg_valid``, ``agg_data[0]``, ``agg_data[63]``,
                                                                ``agg_last``
``wload``   ``wload_valid``, ``wload_data[0]``,                 ``wload_ready``
            ``wload_data[63]``, ``wload_last``
``s_axi``   ``s_axi_awvalid``, ``s_axi_wdata[0]``,              ``s_axi_awready``, ``s_axi_rdata[0]``,
            ``s_axi_araddr[11]``, ``s_axi_rready``              ``s_axi_rdata[31]``, ``s_axi_rvalid``, ``irq``
=========== =================================================== =====================================================

The ``cost`` and ``wload`` interfaces have one output each and ``agg`` one
input, so those are all there is.

How the model relates to the timing
-----------------------------------

We worked the relation out on a small hand-made block with the same port
names, placed, routed and extracted, and then confirmed it on the real
layouts. The timing session reads the views SDC as the view session did,
and then sets input and output delays of 0 on each port under test.

- Setup of an input equals the data delay from the port plus the library
  setup time less the capture clock's latency, with the SDC's 5% derate.
  Clock uncertainty is not in the model, so the setup figure from a report
  is its data arrival less (required time less the capture edge, the
  uncertainty and the reconvergence pessimism). Hold is the mirror of it.
- Clock-to-output is the arrival at the port from the launch edge, clock
  tree included, without derate. The integrating design derates the
  model's delay arcs as it does its own cells.
- The setup and hold tables run over the clock and data transitions at the
  ports. Their first index is 0, which the views SDC gives, since it has no
  driving cell. We compared at 0 and at 40 ps on both pins, the next index
  that every table holds.
- The clock-to-output tables run over the whole output net. The model gives
  each output pin the capacitance of its net inside the block (0.21 to
  16.2 fF here) and starts the load index there, and the integrating design
  adds that pin capacitance to its own load. An index therefore stands for
  an external load of the index less the net's own. We compared at every
  load index of each table, and the pin capacitance with the net in the
  layout.

The tolerance is 2 ps on every time figure and 0.01 fF on capacitance. At
index 0 the model and the timing agree to 0.2 ps on setup and hold and to
0.8 ps on clock-to-output.

Figures
-------

Revision A, worst of rise and fall, transitions 0, clock-to-output late at
the first load index (no external load), in ps:

=================== ================= ========= ========= ========= =========
port                figure            SS model  SS timing FF model  FF timing
=================== ================= ========= ========= ========= =========
``cost_valid``      setup             -83.17    -83.17    -71.68    -71.68
``cost_valid``      hold              176.10    176.10    124.45    124.45
``cost_data[63]``   setup             -53.92    -53.92    -65.54    -65.54
``cost_data[63]``   hold              139.18    139.18    116.84    116.84
``agg_ready``       setup             -12.43    -12.43    -45.66    -45.66
``agg_ready``       hold              115.32    115.32    95.22     95.22
``wload_valid``     setup             -128.34   -128.34   -74.21    -74.21
``wload_valid``     hold              226.46    226.46    126.41    126.41
``s_axi_awvalid``   setup             -16.00    -16.00    -38.38    -38.38
``s_axi_awvalid``   hold              192.49    192.49    128.15    128.15
``s_axi_wdata[0]``  setup             -103.87   -103.87   -86.97    -86.97
``s_axi_wdata[0]``  hold              218.64    218.64    143.35    143.35
``cost_ready``      clock-to-output   427.47    426.88    248.17    247.93
``agg_valid``       clock-to-output   546.56    545.88    318.15    317.68
``agg_data[63]``    clock-to-output   530.16    529.62    311.96    311.40
``wload_ready``     clock-to-output   515.27    515.08    292.53    292.27
``s_axi_rdata[0]``  clock-to-output   502.92    502.92    281.13    280.76
``irq``             clock-to-output   496.57    496.57    275.27    275.10
=================== ================= ========= ========= ========= =========

Revision B, the ports that its ECO moved:

=================== ================= ========= ========= ========= =========
port                figure            SS model  SS timing FF model  FF timing
=================== ================= ========= ========= ========= =========
``agg_ready``       setup             31.35     31.35     -16.35    -16.35
``agg_ready``       hold              63.40     63.40     69.24     69.24
``agg_valid``       clock-to-output   596.72    596.01    354.82    354.21
``agg_data[0]``     clock-to-output   614.88    614.16    357.45    356.83
``agg_data[63]``    clock-to-output   572.69    571.97    341.99    341.37
=================== ================= ========= ========= ========= =========

The moved pins show in the model as they do in the layout: ``agg_ready``
needs 44 ps more setup at SS and ``agg_valid`` leaves 50 ps later.

What differed
-------------

No item was outside its tolerance, in either revision. The largest gap is in
setup at a data transition of 40 ps, where the model reads up to 1.93 ps
less than the timing on inputs with long input wires:

::

    ok    rev b timing fast setup wload_valid to clk at 40 ps: rise lib -74.29 sta -72.36, fall lib -77.50 sta -75.58
    ok    rev a timing slow setup wload_valid to clk at 40 ps: rise lib -129.49 sta -127.59, fall lib -146.01 sta -144.11

A sweep of ``wload_valid`` at SS put it in the model's data-transition
column only. The clock-transition column matched exactly at 40 and 80 ps,
while every data transition from 20 to 160 ps read 1.6 to 1.9 ps less
setup than the timing. The model is that much optimistic for inputs driven
slowly, which is under the tolerance but close to it.

The model's clock-to-output carries no OCV derate. With the views SDC's
derate, ``agg_valid`` leaves at 573.2 ps at SS, against 545.9 ps without
it and 546.6 ps in the model. That is right only if the integrating design
derates the block's delay arcs, which the integration notes now ask for.

Failing inputs
--------------

A copy of revision A's views with ``cost_valid`` moved up by 0.144 um in
the LEF and the first setup value of ``cost_valid`` at SS changed from
-83.17 to -73.17 ps failed, compared against the timing of the run above:

::

    DIFF  rev a lef pin cost_valid signal def M4 west (0.042, 142.236), lef M4 west (0.042, 142.380)
    DIFF  rev a timing slow setup cost_valid to clk at 0 ps: rise lib -73.17 sta -83.17, fall lib -92.45 sta -92.45
    VIEWS FAIL: 2 differences

An empty views folder failed with one line for each missing file, and a
cut-off Liberty file stops the revision with a line that names the file
and line.

Not compared
------------

- Timing at TT, and the timing of inputs and outputs other than the 24
  above. The TT model's pins were compared.
- Transitions above 40 ps and loads between indices, where the model
  interpolates.
- The models' clock tree arcs (insertion delay of ``clk`` and ``axi_clk``),
  pulse width checks, input pin capacitance and limits.
- The views' own SDC (``pisanite_cva.sdc``), beyond its presence.
- The GDS beyond its identity with the layout's, and the LEF's
  obstructions.
