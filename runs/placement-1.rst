Placement of the first netlists
===============================

Each run below is floorplan and placement with ``make place`` at 8
threads, read at SS with ideal clocks.

Activation read path
--------------------

The first placement (netlist of ``c1ba0ce``) missed by 320 ps before any
repair. Every failing path ran from an ENC macro's output through the
group's 6:1 word select into the group select register:

::

    u_act.bank[1].macro_stage2[*] -> u_act.bank[1].selected[*]
    about 350 ps in the buffer tree that fans the decoded select out to 256 bits

The six ENC macros span 245 um of the south band, and the four HALF macros
sit at both ends of the north band, 400 um apart. A group select register
cannot be beside its group. We split the read path by the floorplan's
macro pairs, which share a pin channel: a 2:1 pair register (e+3), a band
register (e+4) and a final north-or-south register (e+5), one stage
longer than before (``4011dd9``).

That left the band select's own fan-out as the worst path (-100 ps):

::

    u_act.band_select[0].south_select[0] -> u_act.band_select[0].south_data[6]
    16 buffers from the select flop, then OA331 into the flop: 924 ps against 824 ps

A pair or band register that was not read now loads zero in the next
cycle, so the band and final stages are plain ORs without a select
(``28019a8``). The activation banks left the list of failing paths, and the
worst path moved to the requantization product (-88 ps, a 40-bit sum of
four partial products).

Repair at placement
-------------------

The placement stage had no timing repair. We added setup repair with a
20 ps margin after the first detailed placement (``04a6ef5``). Repair took
apart the scan enable tree, which case analysis leaves untimed (one net of
269 loads), so a second electrical repair with a fanout limit of 64 now
rebuilds it (widest net 54).

================================ =========== =========== ===========
figure                           ``c1ba0ce`` ``28019a8`` ``04a6ef5``
================================ =========== =========== ===========
WNS (ps)                         -320        -88         +68
TNS (ps)                         -8,970      -822        0
global route overflow (copy)     163         n/a         249
cells placed (no taps)           51,239      n/a         53,426
SLVT share                       2.8%        n/a         2.0%
================================ =========== =========== ===========

The global route on a copy of the last placement reports 249 tracks of
overflow, 208 of them on M6, with no area of the die over 100% and +71 ps
of slack from global-route parasitics. The clock tree, routing and hold
repair have not run yet, so hold (-4.9 ps with ideal clocks) is open.

Channel blockages
-----------------

The soft blockages over the macro channels came from a comparison at
global route, on an earlier netlist (43,878 cells):

=============================== ==================== ==================
figure                          channels open        soft blockages
=============================== ==================== ==================
worst setup slack, placed       -183 ps              -260 ps
total overflow                  9,465 tracks, 336    222 tracks, none
                                edges short          short
die above 100% of capacity      0.9%                 0.0%
worst setup slack, global route -818 ps              -223 ps
total negative slack, route     -64.1 ns             -4.06 ns
wire length                     1.282 m              1.313 m
=============================== ==================== ==================
