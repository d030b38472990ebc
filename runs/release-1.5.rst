Release 1.5: the schedule record and the planted fault
======================================================

Release 1.5 signs off the five configurations of release 1.4 (revisions A,
B, A1 and B1 and the 1.2 GHz grade) on the same layouts, with a bench that
holds the workload strip to its recorded schedule and sign-off
configurations that plant one fault of ``dp_busy`` in a copy of the
project (``doc/verification.rst``, Schedule). The RTL, constraints and
layout scripts are those of release 1.4. The release run is one call of
``make signoff`` at commit ``854fe38``.

What changed
------------

- The ``workload`` run compares the edge of each output row's last beat,
  counted from the edge that takes ``cost_first``, with a table of the
  24 rows of this RTL's schedule, whose last entry is the strip's
  STRIP_CYCLES (1,485,978). The patch of A1's and B1's bench moved with
  the lines it touches.
- ``tests/faults/dp_busy_and.patch`` writes ``rq_wr_valid & beat_valid``
  for ``rq_wr_valid | beat_valid`` in ``dp_busy``. Every configuration
  under ``signoff/`` lists it as a ``[[fault]]`` that the workload run must
  fail on, so sign-off's faults check now runs in all five.
- ``make ci`` and ``make bench`` run the faults check of revision A.

On a copy of the RTL with that fault, before the bench held the schedule,
all nine runs passed in the four-state simulator: the data, registers and
events are as specified, and the workload strip ended 23 edges early
(``row_cycles`` 61,872). With the schedule check, the workload run fails on
rows 1 to 23 (one edge early on row 1, 23 on row 23), and only there.

The release run
---------------

A fresh clone of commit ``854fe38``, standing beside the project as a
checkout does so that the lock was compared, with an empty build folder,
on a machine of 15 cores and 47 GB with 35 GB of swap, to which 10 GB more
was added at 05:05 UTC when 24 GB of it was in use. A CI run (``.ci/run``,
below) ran beside its first 11 minutes at the lowest priority; nothing
else ran. ::

    release start 2026-12-23T03:54:30Z 854fe38
    ...
    whole sign-off: exit 0
    release end 2026-12-23T06:11:01Z exit 0 wall 8191 s

Synthesis, the layouts of A, B, A1 and B1, ``check-base`` (8 files OK) and
the reference proofs took 12 minutes; the grade's build and the own checks
followed, and the last of the five sign-off runs ended at 06:11 UTC. The
mutant checks took 6,245 to 6,791 s each, and the faults checks 212 to
250 s. Memory in use was
near 46 GB, with up to 29 GB in swap, when read during the sign-off runs.

Verdicts
~~~~~~~~

::

    [A] SIGNOFF PASS pisanite_cva: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    [A] revision A own checks and sign-off: exit 0
    [B] SIGNOFF PASS pisanite_cva_revb: 31 passed; not applicable: antenna, rebuilt, levels
    [B] revision B own checks and sign-off: exit 0
    [A1] SIGNOFF PASS pisanite_cva_a1: 31 passed; not applicable: antenna, rebuilt, levels
    [A1] revision A1 own checks and sign-off: exit 0
    [B1] SIGNOFF PASS pisanite_cva_b1: 31 passed; not applicable: antenna, rebuilt, levels
    [B1] revision B1 own checks and sign-off: exit 0
    [G] SIGNOFF PASS pisanite_cva_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    [G] 1.2 GHz grade own checks and sign-off: exit 0

Each run was a release run (``--release``). The faults check passed in all
five, each with the same catch::

    caught by bench:run/test=workload: BENCH FAIL at clk edge 1490849 (workload strip):
    row 1 ended 710147 cycles after cost_first, 710148 in the recorded ...

Each ``record`` check compared its figures with ``runs/signoff.csv`` and
passed (16 of 16 for A and the grade, 17 of 17 for B, A1 and B1); every
recorded figure came out equal to the record at the file's precision. The
goals passed in every run, among them ``ir_drop_pct`` at most 1, and for A1
and B1 no cell added, removed, moved or resized and at most 41 nets
rerouted.

Reference proofs of A1 and B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``equivalence-irq``, ``equivalence-a1`` and ``equivalence-b1`` each ended
"EQUIVALENT" with the certificate accepted. The splice stopped on both of
its bad inputs, and A1's netlist against the frozen RTL gave a difference,
as they must; ``reference proofs of A1 and B1: exit 0``.

Own checks
~~~~~~~~~~

As in release 1.4, every one passed: floorplan and cell mix (SLVT 2.9%
final for A, A1 and B1, 3.9% for the grade), SCAN PASS through 8 chains
in all five, XSTATE PASS (A, A1, the grade), RESET SYNC PASS (A: 44
trials, 160 checks), CLOCK REPORT PASS in all five, SPARES PASS (A1 and B1: 34.8 um, dense units
19.4 um) with every bad input of the spare and digest checks failing as it
must, REVB CHECK PASS, and VIEWS PASS in all five.

Figures
~~~~~~~

Equal to release 1.4's (``release-1.4.rst``):

======================== =========== =========== =========== =========== ===========
figure                   A           B           A1          B1          grade
======================== =========== =========== =========== =========== ===========
setup at SS              +25.9 ps    +23.1 ps    +26.4 ps    +27.4 ps    +23.8 ps
hold at FF               +13.5 ps    +13.5 ps    +13.5 ps    +13.5 ps    +12.0 ps
IR drop, VDD             0.71%       0.71%       0.71%       0.71%       0.76%
power at TT, workload    185.08 mW   185.09 mW   185.08 mW   185.09 mW   202.48 mW
synthesized cells        46,004      46,004      46,061      46,061      45,571
mutants, all and control 26 of 30,   the same    the same    the same    the same
                         20 of 20
``row_cycles``           61,873      61,873      61,873      61,873      61,873
======================== =========== =========== =========== =========== ===========

The same four mutants survive. A1's and B1's synthesized count is that of
the spliced reference. SRAM timing, power and IR drop rest on the
typical-only macro views and are estimates.

Digests
~~~~~~~

``make check-base`` found the final ``.odb`` and ``.def`` of A, B, A1 and
B1 equal to ``runs/digests_ab.sha256`` and ``runs/digests_a1b1.sha256``,
and the grade's synthesized netlist, final database and DEF came out
equal to the digests in ``release-1.4.rst``.

CI
--

``.ci/run`` on a fresh clone of ``854fe38``, with an empty HOME and no
environment but PATH, at the lowest priority beside the first minutes of
the release run: ``ci: 14 passed, 0 failed``, 647 s. Its bench step ran
the faults check (``PASS faults 1 of 1 items passed, 62 s``).

Not run
-------

- The release calls of parts alone (``make signoff-eco``,
  ``make signoff-1200``) were not run at ``854fe38``; ``make signoff``
  covers every configuration that they cover.
