IRQ_PENDING in metal and vias
=============================

These runs build revisions A1 and B1 from the release 1.1 layouts of A
and B (``make a1 b1``) and check them before the record runs. Each build
took about two minutes on 8 threads: the connect step about 40 s, holding
63,209 nets as special wiring 14 s, the route 13 s and the finish step a
minute.

First choice of clusters
------------------------

The first gate list took clusters 27, 46 and 45, the three nearest after
the two that were to stay complete. Sign-off's logic checks passed on that
build (``--only frozen,equiv,structure,routing,goals``: structure 7 of 7,
equiv 6 of 6, frozen 13 of 13, routing 6 of 6), but the spare check with
used spares counted as used failed the reach of the dense units:

::

    FAIL  all 56303 logic cells within 40 um of a complete cluster (farthest 35.7 um), the dense units
          within 20 um (farthest 20.9 um) {u_requant.pack_word\[120\]$_DFFE_PP_ at (283.7, 149.7), 20.9 um} ...

Cluster 46 was the only complete cluster within 20 um of those flops. An
estimate of the reach from the cell places, for every set of three among
the sixteen nearest clusters, left clusters 27, 45 and 19 as the nearest
set that keeps the farthest logic cell at 35.7 um and the dense units
within 20 um. The gate list now takes them.

Build of commit ``81dbfe2``
---------------------------

================================= ======================= =======================
figure                            A1                      B1
================================= ======================= =======================
spares used, nets changed         18, 42                  18, 42
changed nets' layers at the start M1 to M5, V1 to V4      M1 to M5, V1 to V4
held layers                       V5, M6, V6, M7, V7, M8, the same
                                  V8, M9
route of the changed nets         0 violations, 1,155 um  0 violations, 1,153 um
                                  (831 on M5, 300 on M4),
                                  656 vias
setup at SS, own extraction       +19.5 ps (whole design) +14.9 ps (whole design)
setup into ``s_axi_rdata[4:1]``   +183.7 ps               +183.9 ps
hold into ``s_axi_rdata[4:1]``    +79.5 ps                +75.0 ps
hold at FF, own extraction        +13.9 ps                +13.9 ps
equivalence to the patched RTL    EQUIVALENT              EQUIVALENT
spare check                       SPARES PASS (own list,  SPARES PASS (own list,
                                  and A's)                and B's)
farthest logic cell from a        35.7 um; dense units    35.7 um; dense units
complete cluster                  18.0 um                 18.0 um
scan shift of the final netlist   SCAN PASS, 8 chains     SCAN PASS, 8 chains
views read back                   686 items, VIEWS PASS   686 items, VIEWS PASS
SLVT share, final                 2.7%
================================= ======================= =======================

The setup and hold figures are those of the change's own report
(``finish.log``), with the kit's extraction rules and no OCV. The worst
paths of the whole design are those of release 1.1; the worst into the
patched flops runs from ``out_rows[4]`` (``clk``) through cluster 19's XOR2
to ``s_axi_rdata[4]``, a 909 ps path, with 171 ps of slew at the XOR2's
output on 10.5 fF. The four-state reset check passed on the patched RTL.

The bad inputs failed as they must:

- ``make equivalence`` of A1's netlist against the frozen RTL:
  NOT-EQUIVALENT.
- ``make check-spares-faults-eco``: the database with dont_touch cleared on
  ``spare_c001_nand2`` failed "every unused spare gate and tie cell is
  dont_touch"; the list without ``spare_c019_xor2`` failed "the spares in
  use are exactly the 17 that the change lists" (and three lines more); the
  list with ``spare_c001_nand2`` added failed "every pin of a used spare is
  connected" (and three lines more).
- ``make check-base-fault``: A1's database and DEF in place of A's failed
  the digest check of release 1.1. ``make check-base`` passed on the
  record build.

Database read back from the DEF
-------------------------------

The first finish step read the spliced DEF into a new database and gave
every cell and net back its placement status and dont_touch. Sign-off
reads the DEF and GDS, which were right, but the clock report of A1 failed
on that database:

::

    FAIL: clk at slow: 198 port registers beyond 30.0 ps of the mean
    FAIL: u_act.enc_ram2.u_macro at fast: mean lead 17.9 ps, planned 50.0 ps within 20.0 ps
    CLOCK REPORT FAIL: 8 failures

Revision A's own DEF read into a new database gave the same clock
arrivals (362 ps at ``s_axi_rdata[1]``, against 313 ps from A's database),
so the loss is the DEF's, not the change's. Restoring the block's
properties and all 1.1 million routing guides from the start database did
not close it. The finish step now writes the spliced wiring, a step at a
time, into the connected database, which keeps everything else of the
start, and requires the DEF written from it to equal the spliced DEF. The
DEF, and so the GDS, came out byte for byte equal to the first build's,
and the clock report passed on the new database.
