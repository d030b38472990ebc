pisanite-cva specification
==========================

pisanite-cva is the cost-volume aggregation tile of the stereo depth SoC.
It runs a two-level 3D convolutional hourglass of seven layers over strips
of the quarter-resolution cost volume, on one INT8 MAC array of 8 input
channels by 4 output-channel columns, with eighteen SRAM macros. The target
is ASAP7 at 1.1 GHz (0.909 ns) at the SS corner, 0.63 V and 100 C. A
second speed grade of revision A, with the same RTL, runs at 1.2 GHz
(0.833 ns) for SoCs whose clock source runs faster.

The ports, registers and reset behaviour that a user of the tile sees are
given in the interface specification. The internal units, their pipelines
and the signals between them are given in the microarchitecture notes. The
floorplan, power grid and clock tree are derived in the physical design
notes.

Workload
--------

The SoC carries four tiles. The 640 x 480 frame at quarter resolution is
160 columns by 120 rows, cut into ten strips of 16 columns, and each tile
serves at most three strips per frame.

A strip is a volume of H rows (y), 16 columns (x) and 32 disparities (d),
with 8 channels of signed INT8 at each voxel. H is a multiple of 4 from 4
to 120, set before each strip. A slab row is the 16 x 32 = 512 voxels of
one y, one 64-bit beat each. Each strip is an independent volume with zero
padding at all six faces.

Network
-------

We use three scales. Full scale is 16 x 32 voxels a row and H rows, half
scale 8 x 16 and H/2 rows, quarter scale 4 x 8 and H/4 rows.

===== ========================== ================= =========== ==============
layer operation                  scale in, out     C in, out   skip added
===== ========================== ================= =========== ==============
L1    conv 3x3x3, stride 1       full, full        8, 8
L2    conv 3x3x3, stride 2       full, half        8, 16
L3    conv 3x3x3, stride 1       half, half        16, 16
L4    conv 3x3x3, stride 2       half, quarter     16, 16
L5    conv 3x3x3, stride 1       quarter, quarter  16, 16
L6    transposed conv, stride 2  quarter, half     16, 16      L3 output
L7    transposed conv, stride 2  half, full        16, 8       L1 output
===== ========================== ================= =========== ==============

The L7 output is the tile's output.

Every convolution has padding 1 in y, x and d. For an output index o, a
kernel index k (0, 1 or 2) and stride s, the input index is
``i = s*o + k - 1``. An input index outside the volume reads zero.

The transposed convolutions are the standard layer with kernel 3, stride 2,
padding 1 and output padding 1, so that the output is exactly twice the
input in each dimension. Input index i and kernel index k contribute to
output index ``o = 2*i + k - 1``. For an even o only k = 1 contributes
(i = o/2). For an odd o, k = 0 (i = (o+1)/2) and k = 2 (i = (o-1)/2)
contribute. An i at or beyond the input size reads zero. This alignment
keeps the upsampled volume centred on the skip that is added to it.

For output channel co of a layer, with weights ``W[co][ci][ky][kx][kd]``::

    acc[co][y][x][d] = sum over ci, ky, kx, kd of
                       W[co][ci][ky][kx][kd] * in[ci][yi][xi][di]

where (yi, xi, di) follows from (y, x, d) and (ky, kx, kd) by the rules
above, per dimension. Weights and activations are signed INT8, the products
are exact and the sum is held in 24 bits. The largest sum is 432 products
of at most 2^14, which is below 2^23, so the sum never wraps.

Requantization
~~~~~~~~~~~~~~

Each output channel of each layer has a 16-bit unsigned multiplier M and a
5-bit shift S. The 24-bit sum is requantized as follows:

#. ``p = acc * M``, exact (40 bits, signed).
#. For S = 0, ``q = p``. Otherwise ``q = floor(p / 2^S)`` and
   ``r = p - q * 2^S``. With ``h = 2^(S-1)``, q is incremented when
   ``r > h``, or when ``r = h`` and q is odd. This is round to nearest,
   ties to even.
#. q is saturated to the INT8 range, -128 to 127.
#. ReLU: negative values become 0.
#. L6 and L7 only: the skip value (0 to 127) is added, and the sum is
   saturated to 127.

Every stored activation after L1's input is therefore in 0 to 127.

Data formats
------------

A voxel's channels are packed with channel c in bits ``8c+7 .. 8c``. A
full-scale voxel has 8 channels (64 bits). Half- and quarter-scale voxels
have 16 channels (128 bits), split into input group 0 (channels 0 to 7,
bits 63 to 0) and input group 1 (channels 8 to 15, bits 127 to 64).

A row is stored in SRAM words in the order x major, d minor:

=========== ================ ================= ===================== ===========
scale       voxel bits       voxels per word   word of voxel (x, d)  lane
=========== ================ ================= ===================== ===========
full        64               4 (256-bit word)  ``8*x + d/4``         ``d mod 4``
half        128              2 (256-bit word)  ``8*x + d/2``         ``d mod 2``
quarter     128              1 (128-bit word)  ``8*x + d``           0
=========== ================ ================= ===================== ===========

Lane n of a word holds its voxel in bits ``(n+1)*V-1 .. n*V``, V being the
voxel width. A full-scale row is 128 words, a half-scale row 64 words and a
quarter-scale row 32 words of 128 bits.

Weights
~~~~~~~

The array takes one 256-bit weight word a cycle: 8 input channels by 4
output channels. With ``t = 9*ky + 3*kx + kd`` (0 to 26), output group g
(output channels 4g to 4g+3) and input group j (input channels 8j to 8j+7),
the word for layer L is at::

    address = base(L) + (g * 27 + t) * J(L) + j

where J(L) is the number of input groups (1 for L1 and L2, 2 otherwise).
Weight ``W[4g+col][8j+ic][ky][kx][kd]`` is in bits ``8*(8*col+ic)+7 ..
8*(8*col+ic)``. The transposed layers store all 27 taps in the same way.

===== ======== ================= ================ ===============
layer base     output groups G   words            scale words
===== ======== ================= ================ ===============
L1    0        2                 54               1134
L2    54       4                 108              1135, 1136
L3    162      4                 216              1137, 1138
L4    378      4                 216              1139, 1140
L5    594      4                 216              1141, 1142
L6    810      4                 216              1143, 1144
L7    1026     2                 108              1145
===== ======== ================= ================ ===============

The weights take 1,134 words and the scales 12, so a load is 1,146 words.
A scale word holds 8 channels of 32 bits. Channel n of the word (output
channel ``8w + n`` for the layer's w-th scale word) is in bits
``32n+31 .. 32n``, with M in bits 15 to 0 and S in bits 20 to 16 of that
field. Bits 31 to 21 are ignored.

Memories
--------

The tile has seventeen ``fakeram7_256x256`` macros (256 words of 256 bits)
and one ``fakeram_256x128`` (256 words of 128 bits), all single-port.

===== ================================ ============================ ===========
group macros                           holds                        live rows
===== ================================ ============================ ===========
IN    ``in_ram0``, ``in_ram1``         input rows, ring of 4        4
ENC   ``enc_ram0`` .. ``enc_ram5``     L1 rows 0 to 11 of a ring    12
                                       of 13
HALF  ``half_ram0`` .. ``half_ram3``   L2 ring of 4, L3 ring of 8,  2 + 3 + 5
                                       L6 ring of 2, slot 12 of     + 2
                                       the L1 ring
QTR   ``qtr_ram``                      L4 ring of 4, L5 ring of 4   3 + 2
WGT   ``wgt_ram0`` .. ``wgt_ram4``     weights and scales           1,146 words
===== ================================ ============================ ===========

Row n of a layer lives in slot ``n mod R`` of the layer's ring of R slots.
The slots map to macros and word addresses as follows (w is the word within
the row):

===== ======= ====================================================================
ring  slots   macro and address
===== ======= ====================================================================
IN    4       ``in_ram[s/2]``, ``128*(s mod 2) + w``
L1    13      s < 12: ``enc_ram[s/2]``, ``128*(s mod 2) + w``;
              s = 12: ``half_ram3``, ``128 + w``
L2    4       half slot ``k = s``
L3    8       half slot ``k = 4 + s``
L6    2       half slot ``k = 12 + s``
L4    4       ``qtr_ram``, ``32*s + w``
L5    4       ``qtr_ram``, ``128 + 32*s + w``
===== ======= ====================================================================

Half slot k is ``half_ram[k/4]`` at address ``64*(k mod 4) + w``. Half
slots 14 and 15 are the L1 row of slot 12.

Weight word a is in ``wgt_ram[a/256]`` at address ``a mod 256``.

Layer order
-----------

One array computes all seven layers, one row job at a time. A job computes
one output row of one layer. At each job boundary the sequencer picks the
deepest layer, from L7 down to L2, whose next row has all its input rows
complete. If none has, it runs the next L1 row, waiting for the input rows
that it needs. Row n of a layer needs these rows, each clipped to the last
row of its layer:

===== =====================================================
layer rows needed for output row n
===== =====================================================
L1    input rows up to n + 1
L2    L1 rows up to 2n + 1
L3    L2 rows up to n + 1
L4    L3 rows up to 2n + 1
L5    L4 rows up to n + 1
L6    L5 rows up to (n + 1)/2, rounded down; L3 row n
L7    L6 rows up to (n + 1)/2, rounded down; L1 row n
===== =====================================================

The order depends only on H, not on when inputs arrive. In steady state it
repeats every four input rows with sixteen jobs::

    L1 L1 L2 L3 L1 L1 L2 L3 L4 L5 L6 L7 L7 L6 L7 L7

A row is released when the last job that reads it has finished. The live
row counts in the memory table are the peaks of this order for H from 16
up; smaller strips peak lower. Each ring is at least as large as its peak,
so a job never writes a slot that a later job still reads. The reference
model asserts this over whole strips.

Full-scale output row ``r = 4k + 1`` needs L1 rows up to ``r + 12``, so
thirteen L1 rows are live at that moment. Twelve are in ENC and the
thirteenth is in two spare half slots of HALF.

Within a job the array walks output voxels in the order x major, d minor,
and for each voxel the output groups g in order. For each (voxel, g) it
takes the taps in the order ky, kx, kd (each ascending, listing only the
contributing k of a transposed layer), and for each tap the input groups j
in order. Each step is one cycle. L6 and L7 spend one more cycle on each
(voxel, g) to read the skip value.

Throughput
----------

The requirement is three strips of 120 rows in one frame time of 33.3 ms,
which is 92.6 us or 101,850 cycles a slab row at 1.1 GHz. Every layer
computes all rows of a strip, so a strip costs 120 row times, drain
included. Our goal is 92,000 cycles a slab row, leaving 10% for strip
changes and back-pressure. It is measured as the cycles between the last
beats of output rows r and r + 4 in steady state, divided by four, and the
workload prints it as ``FIGURE row_cycles``.

Array cycles a slab row, at full use of the array and 4 columns:

===== ============================================ =========
layer steps                                        cycles
===== ============================================ =========
L1    512 voxels x 2 groups x 27 taps               27,648
L2    128 x 4 x 27, every second row                 6,912
L3    128 x 4 x 27 x 2, every second row            13,824
L4    32 x 4 x 27 x 2, every fourth row              1,728
L5    32 x 4 x 27 x 2, every fourth row              1,728
L6    128 x 4 x 3.375 x 2, every second row          1,728
L7    512 x 2 x 3.375 x 2                            6,912
skip  (128 x 4 / 2) + 512 x 2                        1,280
===== ============================================ =========

The sum is 61,760 cycles. Job changes and write slots add a few hundred.

Sizing
------

The number of output-channel columns sets the weight words and the cycles.
One packing serves any count n of columns: each (layer, output group, tap,
input group) holds 8 x n weights in whole 256-bit words.

======= ============== ============ ======================================
columns weight words   with scales  array cycles a row
======= ============== ============ ======================================
3       1,276          1,288        90,720, over the 1,280 words of WGT
4       1,134          1,146        60,480
5       1,418          1,430        60,480, over the 1,280 words of WGT
======= ============== ============ ======================================

At 5 columns the groups are the same as at 4 (ceil(8/5) = 2, ceil(16/5) =
4), so no cycle is saved. Only 4 fits the five weight macros, and we build
4. The reference model reprints this table.

Clocks and resets
-----------------

``clk`` runs at 0.909 ns (0.833 ns in the 1.2 GHz grade) and clocks
everything but the register file. ``axi_clk`` runs at 1.818 ns (1.666 ns
in the grade), is divided from the same source outside the
tile, and has a rising edge at every second ``clk`` edge. The two are
timed as synchronous and need no synchronizers. Each has its own
asynchronous active-low reset, ``rst_n`` and ``axi_rst_n``. The interface
specification gives what each reset does.

Scan shift runs every clock at 100 MHz. Modes are ``func`` and
``scan_shift`` in revision A and in the 1.2 GHz grade, ``func_revb`` and
``scan_shift`` in revision B.

Supply
------

The tile runs from one supply of 0.7 V at the typical corner. The static
drop from the SoC's supply to any cell may be 3% per rail (21 mV), and it
is split between the levels, since their drops add: the tile takes 1%
(7 mV) from its M9 supply pins to its cells, and the SoC grid 2% (14 mV)
up to those pins. The drop is judged with the workload's power and the
macro power of the specification (6 mW for each 256x256 macro and 4 mW
for the 256x128 macro at 1.1 GHz, scaled with the clock in the 1.2 GHz
grade).
