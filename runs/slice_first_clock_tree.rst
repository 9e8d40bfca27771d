===================================================
Run record: slice scan chains, clock tree and route
===================================================

.. sectnum::

Result
======

The placed slice of commit 75da55d (12 entries a bank) was taken
through the new stages ``make slice-scan``, ``slice-cts`` and
``slice-route`` with 6 threads. The RTL has since moved to 16 entries a
bank, so these figures show the stages working and are not the frozen
design's.

Scan stitching built four chains of 1,032 flops, ordered by placement,
from ``scan_in[3:0]`` to ``scan_out[3:0]``. Every SDFH flop inverts, so
each chain inverts 1,032 times and the chain report gives the polarity
of every flop. The stitcher put 9 to 28 lockup latches into each
chain.

::

   Chain   Flops  Inversions  Polarity  Buffers  Latches  Length um
   0        1032        1032      true        2        9     2605.6
   1        1032        1032      true        2       27     3856.8
   2        1032        1032      true        2       28     3678.4
   3        1032        1032      true        2       10     3564.8

The clock tree reached its sinks as in the next excerpt, with setup
repaired at SS and hold at FF in one session.

::

   Corner ss, mean arrival at the registers 319.7 ps
   Sinks                       Count     Mean      Min      Max   Spread
   Scan flops                   4128    319.2    284.1    344.3     60.2
   Clock gates                    82    220.5    129.3    261.4    132.1
   Macro clock pins                8    313.2    311.2    315.2      4.0
   Port registers                277    326.7    319.7    333.7     14.0
   Worst setup slack               2.5 ps
   Worst hold slack               31.8 ps

The port registers lie within 14 ps of the mean arrival, inside the
window of 30 ps. The tree added 639 clock buffers and hold repair 1,012
buffers.

Global routing on M2 to M6 ended with no overflow, 28% of the resources
used and 171,993 um of wire. Setup at SS was -41.1 ps (TNS -799.1 ps)
after global routing and 0 after repair; hold at FF was met.

What failed or was not checked
==============================

Detailed routing was still running when this record was written, at
2,427 violations in its first optimization pass, so no routed
database, DRC count or extracted timing exists. The slice abstract used
by the top still comes from the placed database. No scan shift
simulation has run on the chains.
