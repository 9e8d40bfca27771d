==========================================
Run record: first placement of the slice
==========================================

.. sectnum::

Result
======

The first synthesis of ``hz_slice`` at full size, with
``SB_ENTRIES_PER_BANK`` = 12, gave 23,949 cells and 4,108 flops. Later RTL
changes in the same session (evaluator corner selection, forwarding
without a write flag) brought the run recorded here to 21,549 cells,
4,128 flops and 2,826 um2 of cell area. The L-shaped outline follows from
that area and the four macros at 54% utilization, and the slice was
placed with scan flops swapped in and every clock gate in place. The
figures below come from the flow at commit 75da55d (``make slice-place``,
8 threads).

The summary of the placement stage reads as follows.

::

   Instances                         23549
   Taps                               1821
   Scan flops                         4128
   Utilization                        58.3 %
   LVT cells                          7982   33.9 %
   RVT cells                         10781   45.8 %
   SLVT cells                         4782   20.3 %
   Worst setup slack, SS              69.2 ps
   Total negative slack, SS            0.0 ps
   Unconstrained endpoints               0

Paths
=====

The worst register paths have positive slack at SS with 5% derates and
27 ps of uncertainty. The closest are an event output register to its
port against the 600 ps output budget (+69.2 ps, 2 cells), the input
FIFO's read pointer to the evaluator's row multiples (+70.5 ps, 15
levels), and in earlier runs the table read through forwarding and the
tile test into the S4 write register (+93 to +110 ps, 14 levels). The
mode pins reach every scan enable with 434 ps to spare.

Sizing of the scoreboard
========================

The parameter ``SB_ENTRIES_PER_BANK`` is set so that the placed slice
comes nearest 26,000 instances. Synthesis of 12, 14 and 16 entries per
bank, with the same scripts, gave the cell areas in the next table. The
cell counts move by the noise of the delay mapping, while the area grows
with the entries.

=======  ===========  =======  ==================
Entries  Cells        Flops    Cell area (um2)
=======  ===========  =======  ==================
12       21,549       4,128    2,826
14       22,348       4,386    2,952
16       21,715       4,644    2,959
=======  ===========  =======  ==================

At 12 entries the placed slice holds 23,549 instances. The same flow on
a copy with 16 entries a bank placed 23,693 instances at +72.4 ps, with
utilization over the L at 55.1% at the floorplan, so 16 entries a bank
(64 in all) is the size nearest the target of 26,000, and the RTL now
uses it. A clean clone of commit e259128 rebuilt the slice to placement
(``make slice-place THREADS=4``) and gave the same figures.

.. image:: img/hz_slice_place.png
   :width: 400
   :alt: placed slice, L outline with the notch at the north-west

What was not checked
====================

Placement timing uses ideal clocks and estimated wires. Hold, clock
tree, routing, IR drop and the fast corner have not run on the slice.
The abstract views for the top are written from this placed database,
so their clock arrivals are ideal.
