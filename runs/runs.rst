Runs
====

Every run is at 0.909 ns, timed at the SS corner (0.63 V, 100 C) with 5%
OCV and 30 ps setup uncertainty, ideal clocks before the clock tree. Area
is standard-cell area without taps. Hold is the worst hold slack with ideal
clocks. Overflow is the global router's total congestion on a copy of the
placed database. SRAM timing rests on the typical-only macro views and is
an estimate.

Rows of the 1.2 GHz grade are at 0.833 ns with its own constraints; an
ECO stage row is the flow's own extracted timing after that stage, and
the sign-off timing row the timing reports of a ``signoff run --only``
stopped before its verdict.

From the clock tree on, clocks are propagated and hold is the worst over
SS and FF. Rows marked sign-off come from ``signoff run`` on the final DEF
and GDS, and rows marked release from ``signoff run --release``, with both modes (``func`` and ``scan_shift``) and the TT corner as
well. Overflow is then that of the flow's own global route after repair,
and DRC is the count of the detailed router's markers.

========================= ============ =============== ======== ========= ======== ========== ===== ===========
run                       commit       stage           WNS ps   TNS ps    hold ps  overflow   DRC   area um2
========================= ============ =============== ======== ========= ======== ========== ===== ===========
first placement           ``c1ba0ce``  placement       -320     -8,970    n/a      163        n/a   n/a
pair read registers       ``4011dd9``  placement       -100     n/a       n/a      n/a        n/a   n/a
OR merge of reads         ``28019a8``  placement       -88      -822      -4.9     n/a        n/a   n/a
repair at placement       ``04a6ef5``  placement       +68      0         -4.9     249        n/a   8,400
SRAM pins on tree nets    trial        clock tree      -0.1     -0.1      +5.1     n/a        n/a   n/a
SRAM tree of its own      ``ec4df25``  clock tree      +39      0         +15.0    n/a        n/a   8,616
first route               ``f871953``  sign-off        +38.3    0         -58.3    46         0     8,744
both modes, port buffers  ``25eb2f4``  sign-off        +32.3    0         +13.5    19         0     8,764
netlist of ``f9dc859``    ``eddeb55``  sign-off        +23.0    0         +13.2    25         0     8,707
whole run, SIGNOFF PASS   ``fc02b5a``  sign-off        +23.0    0         +13.2    25         0     8,707
review changes            ``07cfe6b``  sign-off        +21.3    0         +13.7    60         0     8,737
revision B ECO            ``07cfe6b``  sign-off        +19.8    0         +13.7    n/a        0     8,753
release 1.0, revision A   ``370bf21``  release         +21.3    0         +13.7    60         0     8,737
release 1.0, revision B   ``370bf21``  release         +19.8    0         +13.7    n/a        0     8,753
record, revision A        ``43b7043``  sign-off        +21.3    0         +13.7    60         0     8,737
record, revision B        ``43b7043``  sign-off        +19.8    0         +13.7    n/a        0     8,753
spares, record 1.1, A     ``0768754``  sign-off        +12.8    0         +13.7    42         0     8,801
spares, record 1.1, B     ``0768754``  sign-off        +13.8    0         +13.7    n/a        0     8,814
release 1.1, revision A   ``a5a2a4b``  release         +12.8    0         +13.7    42         0     8,801
release 1.1, revision B   ``a5a2a4b``  release         +13.8    0         +13.7    n/a        0     8,814
IRQ_PENDING, record, A1   ``81dbfe2``  sign-off        +15.5    0         +13.8    n/a        0     8,801
IRQ_PENDING, record, B1   ``81dbfe2``  sign-off        +16.7    0         +13.7    n/a        0     8,814
release 1.2, revision A1  ``6c45f56``  release         +15.5    0         +13.8    n/a        0     8,801
release 1.2, revision B1  ``6c45f56``  release         +16.7    0         +13.7    n/a        0     8,814
1.2 GHz trial             ``98a33c0``  ECO stage       +0.3     0         +12.3    59         0     8,974
1.2 GHz, hold trim        ``ecbc8ec``  ECO stage       +17.6    0         +12.3    59         0     8,970
1.2 GHz, hold trim        ``ecbc8ec``  sign-off timing +15.6    0         +13.8    59         0     8,970
1.2 GHz, port buffers     ``6900e4e``  ECO stage       +10.1    0         +13.7    n/a        0     n/a
1.2 GHz, ECO target 15 ps ``3c8e356``  ECO stage       +17.6    0         +13.7    83         0     8,972
events, record, A         ``a26acaa``  sign-off        +25.9    0         +13.5    62         0     8,993
events, record, B         ``a26acaa``  sign-off        +23.1    0         +13.5    n/a        0     9,003
events, record, grade     ``a26acaa``  sign-off        +23.8    0         +12.0    81         0     8,983
events, record, A1        ``a26acaa``  sign-off        +26.4    0         +13.5    n/a        0     8,993
events, record, B1        ``a26acaa``  sign-off        +27.4    0         +13.5    n/a        0     9,003
spliced reference, A1     ``3c77bf2``  sign-off        +26.4    0         +13.5    n/a        0     8,993
spliced reference, B1     ``3c77bf2``  sign-off        +27.4    0         +13.5    n/a        0     9,003
release call, A1          ``9d85511``  release         +26.4    0         +13.5    n/a        0     8,993
release call, B1          ``9d85511``  release         +27.4    0         +13.5    n/a        0     9,003
release 1.4, A            ``7e99010``  release         +25.9    0         +13.5    62         0     8,993
release 1.4, B            ``7e99010``  release         +23.1    0         +13.5    n/a        0     9,003
release 1.4, A1           ``7e99010``  release         +26.4    0         +13.5    n/a        0     8,993
release 1.4, B1           ``7e99010``  release         +27.4    0         +13.5    n/a        0     9,003
release 1.4, grade        ``7e99010``  release         +23.8    0         +12.0    81         0     8,983
release 1.5, A            ``854fe38``  release         +25.9    0         +13.5    62         0     8,993
release 1.5, B            ``854fe38``  release         +23.1    0         +13.5    n/a        0     9,003
release 1.5, A1           ``854fe38``  release         +26.4    0         +13.5    n/a        0     8,993
release 1.5, B1           ``854fe38``  release         +27.4    0         +13.5    n/a        0     9,003
release 1.5, grade        ``854fe38``  release         +23.8    0         +12.0    81         0     8,983
========================= ============ =============== ======== ========= ======== ========== ===== ===========

Records:

- ``synthesis-1.rst``: first synthesis, cell count and the column count.
- ``placement-1.rst``: the activation read path and repair at placement.
- ``route-1.rst``: the SRAM clock branch, macro spacing, global route
  capacity, and the hold and port buffer misses of the first sign-off.
- ``signoff-1.rst``: the first whole sign-off run, its unread inputs and
  the GDS cell placement.
- ``signoff-2.rst``: the whole sign-off run of revision A that passed.
- ``signoff-3.rst``: revisions A and B after the review changes, and the
  gate-level runs at power-on.
- ``revb-1.rst``: revision B's ECO and its cell count.
- ``views-1.rst``: the hand-off views of both revisions read back.
- ``release-1.rst``: the release run of both revisions at the release bars,
  and the record runs that wrote ``runs/signoff.csv`` again.
- ``release-1.1.rst``: release 1.1 with the spare cells: the record runs
  that renewed ``runs/signoff.csv``, a first call that was stopped, and the
  release run of both revisions with the base of the next metal-only
  change.
- ``eco-1.rst``: revisions A1 and B1, IRQ_PENDING in metal and vias: the
  choice of clusters, the build's figures and bad inputs, and the database
  that the DEF alone could not give back.
- ``release-1.2.rst``: release 1.2: the record runs of A1 and B1, and the
  release run that rebuilt A and B unchanged and signed off A1 and B1,
  with the bases of the next metal-only change.
- ``g1200-trial.rst``: the 1.2 GHz grade's trial, revision A's flow at
  0.833 ns read by path class after the clock tree, on global routes and
  after routing, with its congestion map and picture.
- ``g1200-1.rst``: the grade's hold trim on the west port paths, and the
  sign-off reading and own checks of its database.
- ``g1200-2.rst``: the grade's port buffers beside every pin, which made
  the views read back, and the ECO stage's setup target.
- ``release-1.3.rst``: the 1.2 GHz grade's record run and the rehearsal
  of its release call, whose release run did not run.
- ``events-1.rst``: the event crossing mended, the static drop held to the
  tile's 1%, every configuration laid out again, and the faults met on the
  way (the spare plan at a macro gap, the reset synchronizer's select, the
  port buffers); the record runs of all five configurations, and A1's
  and B1's again with a spliced reference netlist, and their release
  call.
- ``release-1.4.rst``: release 1.4, every configuration of the mended
  build signed off in one ``make signoff``, and the two calls before it
  that gave no verdict.
- ``release-1.5.rst``: release 1.5, release 1.4's layouts signed off again
  in one ``make signoff`` with the workload run's schedule record and the
  planted fault of ``dp_busy`` in every configuration's faults check.
