Reference model
===============

The reference model is a bit-exact Python description of the seven-layer
hourglass as the specification defines it. It computes whole strips in
64-bit NumPy integers, asserts that every accumulator fits in 24 bits, and
writes the test cases that the testbench reads. It says nothing about
cycles. The tap walk, the bank queues, the ports and the resets are left to
the testbench.

=========================== ==================================================
file                        content
=========================== ==================================================
``model/cva_model.py``      layers, requantization, weight and beat formats,
                            job order and ring occupancy, bank images, sizing
``model/check_model.py``    self-checks of the model
``model/gen_cases.py``      weight sets, inputs and the case files
``tests/cases/``            the generated cases, with their own README
=========================== ==================================================

Running
-------

``make model`` runs::

    python3 model/check_model.py && python3 model/gen_cases.py

Both scripts exit with 1 on any failure, and the generator writes nothing
unless every case passes its own activity checks. The pair runs in about
12 s. The figures below are printed by ``python3 model/check_model.py``.

Layers
------

Every layer is one gather over 27 taps. For each axis the model builds a
table of the input index that tap k reads for output index o, with -1 for
a zero. A convolution reads ``i = s*o + k - 1``. A transposed layer reads
``i = (o + 1 - k)/2`` where that is an integer, which is the gather form of
``o = 2*i + k - 1``. The requantization follows the specification step by
step, with the ties flagged so that the generator can count them.

The order of the taps does not change an exact sum, so the model does not
follow the array's walk within a job.

Self-checks
-----------

We check the model against independent code and make each check fail once
on a deliberate fault:

- Convolutions of stride 1 and 2 and the transposed layer, on 36 small
  random volumes, are compared with plain nested loops over Python
  integers. The transposed loop is written in scatter form, so it shares no
  index arithmetic with the model. A transposed layer aligned on
  ``o = 2*i + k`` must fail this comparison, and it does on all 960 values.
- All seven layers at their own channel counts, with requantization and
  skip add, are compared with the same loops followed by exact rounding of
  a ``Fraction`` (2,336 outputs).
- Requantization is compared with exact rounding on 26,003 operands:
  random ones, S = 0, the 24-bit limits at S = 31, and 4,000 exact ties
  (about 2,300 on even and 2,300 on odd quotients). Round half up must
  differ, and it does on every tie with an even quotient.
- Every weight and scale of a random set is looked up in the load beats
  at the word and bit that the specification gives, and read back through
  the five weight macro images. Cost beats are spot-checked in the same
  way.
- The ring slots must be disjoint and inside their macros, and voxels are
  checked at word ``8*x + d/lanes`` and their lane after a row write. A map
  that places L6 on L3's slots must fail.
- The job order is simulated for every H from 4 to 120 in steps of 4 (see
  below).
- The bank-level simulation must reproduce the plain model (see below).
- The sizing figures must equal the specification's tables.

Layer order and occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer is modelled job by job. At each job boundary it takes the
deepest layer from L7 down to L2 whose next row has its input rows, and
otherwise the next L1 row. The input writer fills an IN slot as soon as
the slot's previous row is released, which is the earliest that the port
could deliver it. A row is live from the start of the job that writes it
until the end of the last job that reads it. Every write to a slot whose
previous row still has a reader raises an error.

No strip height from 4 to 120 raises one. From H = 16 on the peaks are the
same for every height:

================ ==== ==== ==== ==== ==== ==== ====
ring             IN   L1   L2   L3   L6   L4   L5
================ ==== ==== ==== ==== ==== ==== ====
slots            4    13   4    8    2    4    4
peak, H = 4      4    4    2    2    2    1    1
peak, H = 8      4    8    3    4    2    2    2
peak, H = 12     4    11   3    5    2    3    2
peak, H >= 16    4    13   3    5    2    3    2
================ ==== ==== ==== ==== ==== ==== ====

The steady order ``L1 L1 L2 L3 L1 L1 L2 L3 L4 L5 L6 L7 L7 L6 L7 L7``
starts at job 24 and repeats 27 times at H = 120. With any job-written
ring one slot below its peak the check fails at H = 24, for example
"L1 row 13 goes to slot 1, but row 1 is still read by L7 row 1". The IN
ring is not tested this way, because with three slots the order still
runs and the writer only waits for each L1 job to finish.

Note that the thirteenth L1 row depends on the standard alignment. With the
transposed layers shifted by one voxel the L1 peak falls to 10, which the
occupancy check also reports as a mismatch with the specification.

Bank-level simulation
~~~~~~~~~~~~~~~~~~~~~

The bank-level run keeps byte images of the eighteen macros. It loads the
weight beats into the weight macros and decodes every weight and scale
from there, ignoring scale bits 31 to 21. It then runs the job order.
Input rows are written into the IN slots, each job reads its input and
skip rows back from the slot addresses (word, lane and channel position),
and its output row is written to its own slot. The rows are compared with
the plain model in every layer for the four cases and for two more strips
(H = 12 with set B and H = 48 with set A), and they match exactly. With L6
mapped onto L3's last two slots, 37,196 values differ.

Sizing
------

The weight words follow one packing for any number n of output-channel
columns: each (layer, output group, tap, input group) holds 8 x n weights,
and the load is rounded up to whole 256-bit words. Array cycles count the
steps of the walk over a strip, 27 taps for a convolution and the taps
of matching parity for a transposed layer, divided by H.

======= ============ =========== ================== ==============
columns weight words with scales array cycles a row WGT (1,280)
======= ============ =========== ================== ==============
3       1,276        1,288       90,720             over
4       1,134        1,146       60,480             fits
5       1,418        1,430       60,480             over
======= ============ =========== ================== ==============

At 4 columns the cycles a slab row are:

====== ====== ====== ====== ====== ====== ====== ====== ======
L1     L2     L3     L4     L5     L6     L7     skip   total
====== ====== ====== ====== ====== ====== ====== ====== ======
27,648 6,912  13,824 1,728  1,728  1,728  6,912  1,280  61,760
====== ====== ====== ====== ====== ====== ====== ====== ======

Test cases
----------

======== ==== ========== ================= ====================
case     H    weight set input and output  weight load
======== ==== ========== ================= ====================
workload 24   A          12,288 beats each 4,584 beats
h4a      4    A          2,048 beats each  4,584 beats
h8b      8    B          4,096 beats each  4,584 beats
extreme  4    C          2,048 beats each  4,584 beats
======== ==== ========== ================= ====================

The scales of each set are fitted layer by layer to one input volume
(set A to the workload, B to h8b, C to the extreme case), so that every
layer keeps a spread of outputs. The generator fails if a layer of any case
has less than 20% of its outputs between 1 and 126 or fewer than 32
distinct values. For the extreme case it also requires visible ties with
even and odd quotients, rounded values above 127 and below -128, channels
with S = 0 and S = 31, and accumulators beyond 2^21 of both signs. The
activity of every case is tabled in ``tests/cases/README.rst``.

Limits
------

- L1 reaches its own limit of 216 products of 2^14 (3.54 million) in the
  extreme case. The 16-channel layers stay below 1.9 million, because an
  H = 4 strip has two half-scale rows and one quarter-scale row and their
  inputs are seldom all at 127. The 24-bit bound of 7.08 million is
  asserted on every accumulator but not approached.
- Ties occur in the extreme case only. The random cases have none that
  decide an output.
- The model does not check cycle counts. The 61,760 cycles above assume
  full use of the array, and ``FIGURE row_cycles`` from the testbench is
  the measured figure.
