First synthesis
===============

The whole RTL was synthesized at 0.909 ns against the SS libraries, RVT and
LVT, with every register kept and mapped to flops that have a scan twin.
The run at ``4011dd9`` (``make synth``) gave:

=========================== ==========
figure                      value
=========================== ==========
cells                       44,757
registers                   12,125
clock gates                 22
standard-cell area          6,917 um2
macro area                  48,158 um2
LVT share                   12.6%
SLVT share                  0%
=========================== ==========

Unit trial syntheses of the same day split the cells roughly as follows:
activation banks 17,300, requantization 9,700, MAC array 7,400, window
former 2,900, weight banks 2,400, sequencer 1,200, and about 3,000 in the
writer, output stage and register file.

Column count
------------

The plan sized the tile at about 50,000 cells with 4 output-channel
columns. The count above is 10% under that, and the placed design holds
about 53,400 cells once repair buffers are in (not counting 10,882 taps).
That is close to the plan, so we keep 4 columns. Weight storage fixes the
column count in any case, as the specification's sizing section shows, and
no function is added or removed to move the count.

The split differs from the plan's estimate. The activation banks are twice
the planned 8,000 cells because of the write queues and the registered
read selects. The window former is a quarter of its planned 12,000 because
its tap staging holds two words rather than a window. The MAC array is
about half of its planned 14,000.
