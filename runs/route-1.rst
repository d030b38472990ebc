Clock tree and routing of revision A
====================================

Each run below starts from the placed design of the netlist at ``4271d03``
(44,617 cells, 53,570 placed with the repair buffers, 10,882 taps) and runs
the clock tree, global and detailed routing, the ECO stage, the fill and the
GDS merge with ``make final`` on 8 threads. The flow times the slow (SS) and
fast (FF) corners together. Sign-off figures come from
``signoff run signoff/pisanite_cva.toml`` with one group at a time. SRAM
timing rests on the typical-only macro views and is an estimate.

SRAM branch
-----------

The first tree hung each macro clock pin on a net of the register tree,
picked by its estimated arrival at FF. Each macro clock pin is 25 fF, and
the picks that came closest were the upper nets of the tree, the root net
among them. The extra load slowed the whole register tree:

::

    clock clk slow: mean 462.2 ps at the flops
    u_wgt.wgt_ram2.u_macro lead 340.9 ps at SS, 243.8 ps at FF
    hold before repair: -144.4 ps at u_wgt.wgt_word[93] (W1 register)

A lead of 244 ps is longer than the macro's clock to output, so the SRAM
read paths failed hold, and hold repair added 5,701 buffers. A second
attempt gave each pair a buffer in its channel, fed from a tree net. No
tree buffer near the corners of the die was early enough for that (the
``in_ram`` pair sits at x = 43 um, and the nearest buffers with room for the
branch's delay were 150 um away).

The macros now get a balanced tree of their own, tapped from the clock port
net ahead of the register tree's root buffer. A delay buffer at its root
sets the mean lead, and the register tree is left as it was built.

================================ =================== ===================
figure                           pins on tree nets   SRAM tree of its own
================================ =================== ===================
``clk`` mean arrival, SS         462 ps              317 ps
SRAM lead at FF                  35 to 244 ps        40 to 60 ps
hold buffers at the tree stage   5,733               2,188
worst setup slack after repair   -0.1 ps             +39 ps
================================ =================== ===================

Macro spacing
-------------

The first detailed route ended with 25 markers, all of them between
obstructions of neighbouring macro pairs (for example ``in_ram1`` and
``enc_ram0`` on M1 to M4 at x = 83.63 um), and the router's own check found
3,066 more between those obstructions and the M4 supply pins of the next
macro. The pairs stood 14 nm apart after snapping to sites, and wide metal
on M1 to M4 needs 72 nm. The floorplan now keeps 72 nm between pairs
(``f871953``), and the next detailed route closed with no marker.

Global route
------------

With the stock 25% of every layer held back, the global route after the
tree overflowed by 1,400 tracks, 989 of them on M6, in the rows of gcells
just inside the logic band where the buses of both macro bands turn. M6
was 30% used over the die. Holding back 15% on M6 and M7 left 19 tracks,
all on edges that still have free tracks, and detailed routing closed in
about 15 s with no violation.

========================== ============ ================
figure                     25% on all   15% on M6, M7
========================== ============ ================
overflow (tracks)          1,400        19
on M6 (tracks)             989          6
die above 100%             0.1%         1.3%
worst setup slack          +32 ps       +32 ps
========================== ============ ================

First sign-off
--------------

``--only slack,electrical,clocks`` on the first routed design failed two
items:

::

    fail port_buffers: 32 ports meet logic with no buffer or pad between:
        s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2], ... and 27 more
    fail hold/scan_shift/SS: -0.058281 ns, scan_in[1] to
        u_act.bank[0].queue_part[1].data[1][14]$_DFFE_PP_/SI; 8 of 40992 endpoints miss
    fail hold/scan_shift/TT: -0.046565 ns
    fail hold/scan_shift/FF: -0.042719 ns

The flow timed only ``func``, where case analysis holds ``scan_en`` and
``scan_in`` at 0, so nothing repaired hold from those pins. Their input
delay in ``scan_shift`` counts from the mean clock arrival, so a flop next
to the pin needs about 60 ps of delay at SS. The stages from the clock tree
on now time both modes, each at SS and FF, and repair across all four. The
inputs that drove logic directly were the AXI4-Lite inputs and the test
pins, which placement repair had left alone. The clock tree stage now puts
a buffer beside every input pin that drives anything but a buffer (152
ports).

Final design
------------

The design after both fixes (``25eb2f4``) passed every sign-off group that
was run on it: ``slack`` (45 items), ``electrical`` (13), ``clocks`` (16),
``routing`` (6), ``placement`` (4), ``macros`` (11) and ``grid`` (7). The
timing groups took 52 minutes on three jobs.

=============================== ============== ================
figure                          first route    both fixes
=============================== ============== ================
setup slack, func SS            +38.3 ps       +32.3 ps
hold slack, func SS             +23.0 ps       +36.7 ps
hold slack, func TT             +11.8 ps       +22.5 ps
hold slack, func FF             +7.6 ps        +13.5 ps
hold slack, scan_shift SS       -58.3 ps       +36.7 ps
hold slack, scan_shift FF       -42.7 ps       +13.5 ps
inputs without a buffer         32             0
global route overflow (tracks)  46             19
detailed router markers         0              0
hold buffers                    3,755          3,242
standard-cell area (no taps)    8,744 um2      8,764 um2
=============================== ============== ================

The ``clocks`` check passed with 27.7 ps of skew between registers joined
by a path, port flops within 16.4 ps of the mean arrival and 26.9 ps of
clock slew at TT. ``placement``, ``macros`` and ``grid`` passed as well
(4, 11 and 7 items). Sign-off's routing check found no router marker,
open, short or wire outside the die, with 1.044 m of signal wire (312 mm
of it on M6) and 626,526 vias. Detailed routing took 28 s on 8 threads,
and ``make final`` took about 10 minutes from synthesis to GDS, most of it
in the GDS merge of 1.62 million filler cells. ``6_final.png`` in this folder
shows the final layout, with the fill in grey and the supply nets hidden.

Not run or unchecked
--------------------

- Sign-off's ``drc`` and ``lvs`` on the GDS, ``antenna``, ``power`` and
  ``ir`` were not run in this record.
- The figures are those of the netlist at ``4271d03``. The netlist of
  ``f9dc859`` went through the same flow (``eddeb55``) with no router
  marker, and sign-off's ``slack`` and ``electrical`` passed on it (setup
  +23.0 ps at SS, hold +13.2 ps at FF). Its ``clocks``, ``routing``,
  ``placement``, ``macros`` and ``grid`` groups were not run.
- The fill has no decap cells, because decap added after routing can
  break spacing to wires and no limit asks for it.
- The lead falls short of 50 ps at FF for some macros (34 to 51 ps) on
  extracted wires, because extraction speeds the register tree a little
  more than the SRAM branch. The margin at the SRAM inputs is covered by
  hold repair, which sign-off confirms.
