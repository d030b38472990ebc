Release 1.4: every configuration of the mended build
====================================================

Release 1.4 signs off the five configurations of the build that mends the
event crossing and holds the tile to its 1% share of the static drop
(``events-1.rst``): revisions A, B, A1 and B1 and the 1.2 GHz grade, on the
layouts that ``make`` builds from commit ``a26acaa`` on. The release run is
one call of ``make signoff`` at commit ``7e99010``.

The call
--------

``make signoff`` builds every layout and holds A's, B's, A1's and B1's
final databases and DEF to ``runs/digests_ab.sha256`` and
``runs/digests_a1b1.sha256`` (``make check-base``). It then proves A1's
and B1's spliced reference netlist and runs its bad inputs
(``make eco-reference-proofs``), builds the grade, and runs the five
configurations side by side, each with its own checks, its views and their
read-back, and ``signoff run -j 3 --release`` on its configuration. Every
step runs when one before it fails, and any failed step fails the call.

Two earlier calls of the same target did not give a verdict:

- At commit ``2410782`` the sign-off runs of A1 and B1 found no patched
  bench (``there is no file build/irq_pending/tb/pisanite_cva_tb.sv``):
  the call built the patched RTL through the layouts, but not the bench.
  Commit ``7e99010`` builds the patched sources and the spliced reference
  in the call, and ``signoff-a1`` and ``signoff-b1`` name them as
  prerequisites. The call was stopped.
- A second call at ``7e99010`` was stopped after 2 hours, when a swap file
  added beside it filled the disk: the timing checks of A, A1 and the grade
  then ended with empty logs (``openroad exited with 1: no output``). The
  build folders were removed and the call started again with 79 GB free.

The release run
---------------

A fresh clone of commit ``7e99010``, standing beside the project as a
checkout does so that the lock was compared, with an empty build folder,
on a machine of 15 cores and 47 GB with 40 GB of swap. A CI run
(``.ci/run``, below) ran beside its first 8 minutes at the lowest
priority; nothing else ran. ::

    release start 2026-12-22T20:45:35Z 7e99010
    ...
    whole sign-off: exit 0
    release end 2026-12-22T22:53:15Z exit 0 wall 7660 s

Synthesis, the layouts of A, B, A1 and B1, ``check-base`` (8 files OK) and
the reference proofs took 10 minutes (to 20:55 UTC); the grade's build
and the own checks followed, and the five sign-off runs ran from 21:01 to
22:50 (A) and 22:53 UTC (B1). Memory in use was near 44 GB, with up to
30 GB in swap, when read during the sign-off runs.

Verdicts
~~~~~~~~

::

    [A] SIGNOFF PASS pisanite_cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [A] revision A own checks and sign-off: exit 0
    [B] SIGNOFF PASS pisanite_cva_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B] revision B own checks and sign-off: exit 0
    [A1] SIGNOFF PASS pisanite_cva_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [A1] revision A1 own checks and sign-off: exit 0
    [B1] SIGNOFF PASS pisanite_cva_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B1] revision B1 own checks and sign-off: exit 0
    [G] SIGNOFF PASS pisanite_cva_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [G] 1.2 GHz grade own checks and sign-off: exit 0

Each run was a release run (``--release``: both modes and the TT corner,
setup and hold at or above 0 ps, IR drop within 3% per rail). Each
``record`` check compared its figures with ``runs/signoff.csv`` and passed
(16 of 16 for A and the grade, 17 of 17 for B, A1 and B1): every recorded
figure came out equal to the record runs' (``events-1.rst``). The goals
passed in every run, among them ``ir_drop_pct`` at most 1, and for A1 and
B1 no cell added, removed, moved or resized and at most 41 nets rerouted.

Reference proofs of A1 and B1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    [A1 B1] splice on no_match failed, as it should: splice_cones: pattern u_none.* matches no register
    [A1 B1] splice on lost_register failed, as it should: splice_cones: registers or macros differ: ...
    [A1 B1] build/a1/6_final.v against the frozen RTL: a difference was found, as it should be
    [A1 B1] reference proofs of A1 and B1: exit 0

``equivalence-irq``, ``equivalence-a1`` and ``equivalence-b1`` each ended
"EQUIVALENT" with the certificate accepted. Given revision A's netlist in
place of A1's, the step ``check-equivalence-fault-a1`` failed and
``make eco-reference-proofs`` exited 1 after running every step (commit
``2410782``, before the call).

Own checks
~~~~~~~~~~

- A: floorplan all passed; SLVT 2.3% placed, 2.9% final; SCAN PASS (8
  chains, 1,972 edges); XSTATE PASS; RESET SYNC PASS (44 trials, 160
  checks); CLOCK REPORT PASS; SPARES PASS (74 clusters, 34.8 um and 15.4
  um); the spare check failed on its removed, moved and joined spares, as
  it should; VIEWS PASS.
- B: REVB CHECK PASS; SCAN PASS; CLOCK REPORT PASS; SPARES PASS against
  its own and A's lists; VIEWS PASS.
- A1: SLVT 2.9%; SCAN PASS; XSTATE PASS on the patched RTL; CLOCK REPORT
  PASS; SPARES PASS against its own and A's lists (34.8 um, dense units
  19.4 um); the spare check failed on its three bad inputs and the digest
  check on A1's layout in A's place and a changed A1 DEF, as they should;
  VIEWS PASS.
- B1: SLVT 2.9%; SCAN PASS; CLOCK REPORT PASS; SPARES PASS against its own
  and B's lists; VIEWS PASS.
- The grade: floorplan all passed; SLVT 3.5% placed, 3.9% final; SCAN
  PASS; XSTATE PASS; CLOCK REPORT PASS; SPARES PASS (72 clusters, 33.7 um
  and 15.7 um); pictures and path classes; VIEWS PASS.

Figures
~~~~~~~

From the five runs' reports:

======================== =========== =========== =========== =========== ===========
figure                   A           B           A1          B1          grade
======================== =========== =========== =========== =========== ===========
setup at SS              +25.9 ps    +23.1 ps    +26.4 ps    +27.4 ps    +23.8 ps
hold at FF               +13.5 ps    +13.5 ps    +13.5 ps    +13.5 ps    +12.0 ps
IR drop, VDD             0.71%       0.71%       0.71%       0.71%       0.76%
power at TT, workload    185.08 mW   185.09 mW   185.08 mW   185.09 mW   202.48 mW
synthesized cells        46,004      46,004      46,061      46,061      45,571
signal wire              1,062,141   1,070,550   1,062,800   1,071,202   1,073,434
                         um          um          um          um          um
mutants, all and control 26 of 30,   the same    the same    the same    the same
                         20 of 20
ECO or change            n/a         0.30% of    41 nets     41 nets     n/a
                                     cells       rerouted    rerouted
======================== =========== =========== =========== =========== ===========

A1's and B1's synthesized count is that of the spliced reference. SRAM
timing, power and IR drop rest on the typical-only macro views and are
estimates.

Digests
~~~~~~~

``make check-base`` in the call found the final ``.odb`` and ``.def`` of
A, B, A1 and B1 equal to ``runs/digests_ab.sha256`` and
``runs/digests_a1b1.sha256``. The grade's files of this build:

=========================================== ==================================================================
file                                        SHA-256
=========================================== ==================================================================
``build/g1200/synth/pisanite_cva.v``        ``f26dd3478b1bf9840b51de5b09edecbd597e65366221e8b934a1e6fa5d6332d9``
``build/g1200/6_final.odb``                 ``f5e2792b96e2c889e978c8927d1eb85954b766fed17be486ec5f93d5195b23a0``
``build/g1200/6_final.def``                 ``b9a38fa7033bfdfb2af9d929b59d55c0195f7c7b605def9b6c192fcaa17f53ad``
=========================================== ==================================================================

CI
--

``.ci/run`` on a fresh clone of ``7e99010``, with an empty HOME and no
environment but PATH, at the lowest priority beside the first minutes of
the release run: ``ci: 14 passed, 0 failed``, 486 s.

Not run
-------

- The release calls of parts alone (``make signoff-eco``,
  ``make signoff-1200``) were not run at ``7e99010``; ``make signoff``
  covers every configuration that they cover.
