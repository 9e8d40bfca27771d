========================================
Run record: first placement of the top
========================================

.. sectnum::

Result
======

The first synthesis of ``hz_top``, with the eight slices as black boxes,
gave 44,411 cells, 14,744 flops and 6,911 um2 of cell area, against the
plan's recount of about 20,000 instances and 6,000 flops (design review,
finding R13). The landing buffers of finding R2 hold 7,168 of the flops.
The netlist stays under the size ceiling of 1.5 x 32,000 cells. The top
was placed from the slice's early abstract on an outline of 233.28 x
456.53 um, with the slices in two mirrored columns about a 30.24 um
spine, 10 um channels and 10 um bands at the north and south edges. The
run used the flow at commit 75da55d before its change to the top's flow
constraints.

::

   Instances                         55059
   Taps                               4847
   Scan flops                        14744
   Cells outside macros               37.2 %
   Worst setup slack, SS            -492.4 ps
   Total negative slack, SS      -124408.0 ps
   Unconstrained endpoints               0

Paths
=====

Three groups of paths fail, as the report shows.

::

   u_mbist_ctrl.state[2]_reg -> u_mbist_ctrl.element[2]_reg          -492.4
   g_spine[3].u_landing_buffer.next_pointer[0]_reg -> depth3_data[36] -435.0
   test_mode -> g_spine[5].u_bist_pipe.control[16]_reg                -365.6
   scan_en -> g_spine[0].u_landing_buffer.entry_data[840]_reg         -348.2

The landing buffers cannot fit in the 10 um south band, so the placer
spreads them up the spine, and the read of each buffer reaches its depth
port over hundreds of microns. The BIST controller's cells are pulled
apart by its loads in every slice's spine path. The mode pins were
bounded by one ``clk`` cycle across a fan-out of 14,700 scan enables,
although they change only between modes.

Fix
===

The top's flow constraints now bound the mode pins by half of the 10 ns
test cycle, since ``scan_en`` switches only between shift and capture
and ``test_mode`` and ``mbist_mode`` change only under reset. The south
and north bands must be sized for the landing buffers, merge crossbar
and depth ports, and for the skid buffers and input crossbar, with
placement regions that keep them there, and placement needs a setup
repair step. A trial repair on this database, outside the flow, reached
-20.7 ps, mostly by threshold-voltage swaps.

.. image:: img/hz_top_place.png
   :width: 300
   :alt: placed top, eight slices about the spine, cells crowded in the spine

Open
====

The bands, regions and setup repair are not yet in the flow, so the
top's placed timing is open. Global routing has not run on the top.
