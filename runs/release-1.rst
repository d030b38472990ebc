Release 1.0
===========

The release run rebuilt both revisions from a fresh clone of commit
``370bf21`` with an empty build folder, in one call:

::

    make signoff

Revision A went to GDS first (synthesis to GDS in 5 minutes on 8 threads).
Then make ran the two revisions side by side: revision A's own checks, its
views and their read-back, and ``signoff run -j 7 --release`` on
``signoff/pisanite_cva.toml``, beside revision B's ECO, pin check, own
checks, views and read-back, and ``signoff run -j 7 --release`` on
``signoff/pisanite_cva_revb.toml``. The call took 2 h 31 min (9,054 s, from 11:59 to 14:30 UTC) on a
machine of 15 cores and 47 GB. SRAM timing, power and IR drop rest on the
typical-only macro views and are estimates.

Verdicts
--------

::

    [A] SIGNOFF PASS pisanite_cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [A] revision A own checks and sign-off: exit 0
    [B] SIGNOFF PASS pisanite_cva_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    [B] revision B own checks and sign-off: exit 0
    release end Sun Dec 20 14:30:26 UTC 2026 rc=0 wall=9054 s

Figures
-------

From the two runs' reports, with the goals and limits they were judged by:

=================================== ======================= ======================= ====================
figure                              revision A              revision B              goal or limit
=================================== ======================= ======================= ====================
setup slack, SS                     +21.3 ps                +19.8 ps                0 or more
hold slack, FF                      +13.7 ps                +13.7 ps                0 or more
die area                            110,298 um2             110,298 um2             at most 110,300 um2
die                                 405.27 x 272.16 um      405.27 x 272.16 um
synthesized cells                   44,635                  44,635                  about 50,000
placed cells                        56,679                  56,745
port registers from the mean        20.6 ps                 20.7 ps                 at most 30 ps
register skew                       34.0 ps                 34.0 ps
clock slew                          27.2 ps                 27.2 ps                 at most 60 ps
IR drop, VDD and VSS                1.59%, 1.39%            1.59%, 1.39%            at most 3%
power, workload at TT               184.5 mW                184.5 mW
signal wire, vias                   1.064 m, 636,678        1.075 m, 638,305
router violations, DRC, LVS         0, pass, pass           0, pass, pass
row cycles                          61,873                  61,873                  at most 92,000
coverage, lines and branches        99.0%, 98.5%            99.0%, 98.5%            90% each
mutants, all and control            26 of 30, 20 of 20      26 of 30, 20 of 20      85%, 70%
cells added or moved by the ECO     n/a                     0.42% (66, 173)         at most 3%
frozen logic, clock tree, outline   n/a                     0 changes each
=================================== ======================= ======================= ====================

The worst setup path of both is ``cost_data[23]`` into its port register,
and the worst hold path at FF runs from the activation band merge into a
scan input of the window former's staging. Revision B's worst output is ``agg_data[10]``
at +49.9 ps against its 455 ps budget.

Own checks
----------

::

    [A] PASS  starting utilization 51.9% (44635 netlist cells, 6844 um2), target 52%
    [A] SLVT share 2.1%, limit 35%          (placed design)
    [A] SLVT share 2.6%, limit 35%          (final design)
    [A] SCAN PASS: 8 chains, 1972 edges
    [A] XSTATE PASS
    [A] RESET SYNC PASS: 44 trials, 160 checks
    [A] CLOCK REPORT PASS
    [A] VIEWS PASS
    [B] REVB CHECK PASS
    [B] SCAN PASS: 8 chains, 1972 edges
    [B] CLOCK REPORT PASS
    [B] VIEWS PASS

The views read-back compared 684 items for each revision
(``runs/views-1.rst``).

A first attempt
---------------

The first release call of this commit ran beside ``make record``, which
renews ``runs/signoff.csv`` with two more whole sign-off runs. Each run
held up to 13 GB, and with four at once the machine's 47 GB ran out: the
kernel stopped revision A's release run 25 minutes in and revision B's
record run after 2 hours. The release call was started again alone, on a
fresh clone, and the record was renewed later (see below).

The record
----------

The sign-off command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"), so the release run compared its figures with
``runs/signoff.csv`` instead. That record was written by the whole runs at
``07cfe6b``, whose layouts the flow rebuilds at this commit: the release
build's ``6_final.def`` equals, byte for byte, that of a separate build of
the same flow inputs. The release run's ``record`` check found
every one of its figures equal to the recorded one, die area included, for
both revisions. ``make record`` renews the record in two
whole runs of its own. It must not run beside ``make signoff``.

The record runs
---------------

``make record`` then ran alone at commit ``43b7043``, whose RTL, flow and
constraints are those of ``370bf21``, on the build that ``make final`` and
``make revb`` found up to date: two whole runs side by side, each
``signoff run -j 3 --record``, from 15:38 to 18:56 UTC. Both wrote their
figures to ``runs/signoff.csv``, and the file came out byte for byte equal
to the committed one. Their verdicts:

::

    [A] N/A   record       14 figures were written to runs/signoff.csv, not compared
    [A] SIGNOFF PASS pisanite_cva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [B] FAIL  mutants      1 of 2 items passed, 11443 s
    [B]         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    [B]         note: survivor 20 (all): rtl/cva_sequencer.v:208: 'count2 < half_rows' stuck at 1, in the logic of u_seq.ready
    [B] N/A   record       15 figures were written to runs/signoff.csv, not compared
    [B] SIGNOFF FAIL pisanite_cva_revb (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

Revision B failed the mutant check alone. Its proof that mutant 20 changes
no output ended with no verdict at the check's limit of 16 s of CPU
time, while revision A's routing and DRC checks ran beside it; in the
release runs and in revision A's record run the same proof finished in
9.4 to 12.5 s. ``doc/verification.rst`` (Mutants) has the measurements.
Every other check of both runs passed.
