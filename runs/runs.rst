Runs
====

Every run is at 0.909 ns, timed at the SS corner (0.63 V, 100 C) with 5%
OCV and 30 ps setup uncertainty, ideal clocks before the clock tree. Area
is standard-cell area without taps. Hold is the worst hold slack with ideal
clocks. Overflow is the global router's total congestion on a copy of the
placed database. SRAM timing rests on the typical-only macro views and is
an estimate.

========================= ============ =============== ======== ========= ======== ========== ===== ===========
run                       commit       stage           WNS ps   TNS ps    hold ps  overflow   DRC   area um2
========================= ============ =============== ======== ========= ======== ========== ===== ===========
first placement           ``c1ba0ce``  placement       -320     -8,970    n/a      163        n/a   n/a
pair read registers       ``4011dd9``  placement       -100     n/a       n/a      n/a        n/a   n/a
OR merge of reads         ``28019a8``  placement       -88      -822      -4.9     n/a        n/a   n/a
repair at placement       ``04a6ef5``  placement       +68      0         -4.9     249        n/a   8,400
========================= ============ =============== ======== ========= ======== ========== ===== ===========

Records:

- ``synthesis-1.rst``: first synthesis, cell count and the column count.
- ``placement-1.rst``: the activation read path and repair at placement.
