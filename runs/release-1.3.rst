Release 1.3: the 1.2 GHz grade of revision A
============================================

Release 1.3 adds ``pisanite_cva_1200``, revision A's RTL, bench, pins and
outline implemented for a 1.2 GHz core clock and a 600 MHz AXI clock. The
trial and the runs that closed it are in ``g1200-trial.rst``,
``g1200-1.rst`` and ``g1200-2.rst``.

Record run
----------

``make record-1200`` at commit ``3c8e356``, in the working checkout, on
the grade's database of run 3 (``g1200-2.rst``), alone on the machine
but for a stray second sign-off run of the grade for its first 25 minutes
and a CI run for 22 minutes in its second hour: ``signoff run -j 10
--record signoff/pisanite_cva_1200.toml``, 17:23 to 19:50 UTC (143 min).
It wrote the grade's rows of ``runs/signoff.csv`` (commit ``948a7d3``):

::

    [G] SIGNOFF PASS pisanite_cva_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade beside revision A
---------------------------

The grade's figures are those of the record run; revision A's those of
release 1.1's release run (commit ``a5a2a4b``, ``release-1.1.rst``), which
release 1.2's call rebuilt unchanged. Worst paths by class are the flow's
own reading of each final database on extracted wires
(``make path-classes``, ``make g1200-path-classes``), each against its own
constraints.

=============================== ====================================== ======================================
figure                          grade, 0.833 ns                        revision A, 0.909 ns
=============================== ====================================== ======================================
setup at SS (sign-off)          +17.9 ps, ``cost_data[57]``            +12.8 ps, ``cost_data[19]``
hold at FF (sign-off)           +13.8 ps                               +13.7 ps
hold at SS and TT (sign-off)    +36.8 ps, +22.0 ps                     n/a in this table
west port registers             +17.8 ps, 5 cells                      +19.7 ps, 5 cells
requantization                  +17.6 ps, 12 cells                     +52.4 ps, 21 cells
multipliers                     +25.1 ps, 14 cells                     +51.9 ps, 15 cells
accumulator                     +29.8 ps, 15 cells                     +55.5 ps, 15 cells
sequencer                       +42.6 ps                               +65.2 ps
window former                   +83.4 ps                               +106.5 ps
weight port                     +89.1 ps (334 ps budget)               +60.7 ps (455 ps budget)
activation banks                +89.5 ps                               +123.4 ps
east port outputs               +106.7 ps (334 ps budget)              +77.6 ps (455 ps budget)
weight banks                    +108.1 ps                              +148.2 ps
AXI, register file              over 150 ps                            over 150 ps
SRAM reads, weight bus          over 150 ps                            over 150 ps
Vt mix, final                   RVT 49,282, LVT 6,886, SLVT 2,831      RVT 49,578, LVT 6,014, SLVT 1,527
SLVT share, final               4.8%                                   2.7%
synthesized cells               45,598                                 44,635
placed cells                    58,999                                 57,119
cell area                       8,972.2 um2                            8,800.6 um2
power at TT, workload           202.69 mW                              184.71 mW
clock, leakage power            5.97 mW, 2.37 mW                       5.34 mW, 2.35 mW
macro power                     177.88 mW (6.6 and 4.4 mW a macro)     about 162.5 mW (6 and 4 mW)
IR drop                         VDD 1.75%, VSS 1.52%                   VDD 1.59%, VSS 1.39%
register skew, clock slew       37.7 ps, 27.5 ps                       39.9 ps, 26.5 ps
port registers from the mean    14.5 ps (func, SS; plan 30 ps)         20.1 ps
wire, vias                      1,066,824 um, 652,364                  1,054,600 um, n/a in this table
routing, DRC, LVS               0 violations; pass; pass               0 violations; pass; pass
coverage                        98.96% lines, 98.48% branches          99.0%, 98.5%
mutants                         26 of 30, control 20 of 20             26 of 30, control 20 of 20
cycles per slab row             61,873                                 61,873
time per slab row               51.5 us                                56.2 us
=============================== ====================================== ======================================

The outline (die 110,298 um2), pins, macros, power grid, scan (8 chains)
and routing layers are revision A's. The grade's settings file
(``flow/grade_1200.tcl``) holds its three differences in the flow: the
ECO stage's hold trim, a port buffer beside every input pin, and the ECO
stage's setup target of 15 ps; its constraints are
``constraints/func_1200.sdc``. No macro moved.

Digests of the recorded database
--------------------------------

A build of commit ``3c8e356`` gave (the record run's inputs):

=========================================== ==================================================================
file                                        SHA-256
=========================================== ==================================================================
``build/g1200/synth/pisanite_cva.v``        ``e2c30866f928c1f9f30bb72bbe628445efa0c49a1e4dbb12ef03a125938a98ea``
``build/g1200/6_final.odb``                 ``35966d2a7c0276e728e948d785fa4e0fde06bbd0e105e46ecedcb75777cdf465``
``build/g1200/6_final.def``                 ``ff23b9122d76e60f6c980985746af6b0880e862906645e80df1104f1b229d405``
=========================================== ==================================================================

Rehearsal of the call without the sign-off run
----------------------------------------------

On a fresh clone of commit ``948a7d3`` with an empty build folder, the
steps of ``make signoff-1200`` before its ``signoff run`` (``make -j 2
check-base g1200-final``, ``make check-base-fault``, ``make
own-checks-g1200``) took 20 min 51 s, 19:50 to 20:11 UTC:

- A's and B's final ``.odb`` and ``.def`` equal to release 1.1's digests,
  A1's and B1's to release 1.2's: 8 of 8 OK. The digest check failed on A1's
  layout in A's place and on a changed A1 DEF, on exactly those three
  files.
- The grade's synthesized netlist, final database and DEF came out equal
  to the recorded build's digests above, built beside A's rebuild.
- Own checks of the grade: floorplan and cell mix at placement, cell mix on
  the final DEF (SLVT 4.8%), SCAN PASS (8 chains, 1,972 edges), XSTATE
  PASS, CLOCK REPORT PASS, SPARES PASS (71 clusters, against the grade's
  own plan), VIEWS PASS (686 items).

The release run
---------------

Not run yet. The release call is one ``make signoff-1200`` on a fresh
clone with an empty build folder, standing where a checkout stands so
that the lock is compared, with nothing else on the machine. The record
run took 143 minutes on its own, and the call adds the rebuild of A, B,
A1 and B1 beside the grade's build and the grade's own checks.
