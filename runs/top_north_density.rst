===================================================
Run record: density cap at the top's north junction
===================================================

.. sectnum::

Result
======

The router's violations in the fourth pass gather where the raster
crossbar turns from the north band into the spine (run record Fourth
routing pass of the top). This probe capped the cell density there in
global placement and carried the result to global routing. The cap cut
the nets through the junction by 23% and their global routes there by
10 to 39% a layer, with no overflow and setup met after repair. The
clock tree stage stopped on it, however, and a fix for that stop broke
the port-register window. The flow is unchanged, and the cap waits for
a tree that keeps the port registers within 30 ps.

Cause
=====

Global placement uses one target density for the whole top, 0.70, set
by the south region, whose cells fill 56% of it. The north region's
cells fill 41.5% of theirs, so the placer packs them at the target
around the spine's north end and leaves the region's east end empty.
In the fourth pass the standard cells covered 55.5% of the junction
(x = 95 to 140 um, y = 480 to 515 um) after placement, with a 5 um bin
at 93%. Of the router's 7,731 violations, 4,833 lie in x = 100 to 140
um and y = 485 to 510 um. The next lines count the 6,217 in the north
band (x = 60 to 175 um, y above 470 um) by type and layer, from the
route stage's report.

::

   Lef58EolKeepOut 2861   Short 1690   Lef58SpacingEndOfLine 678
   Metal Spacing    585   Lef58CutSpacingTable 309   Cut Short 75
   M2 2936   M3 1327   M4 1097   M5 313   V3 171   M6 158   V4 130

Probe
=====

The probe started from the fourth pass's power grid checkpoint (flow of
commit 6ee0505) and the final slice views, and ran the flow's scripts
of commit 1c358db by hand at 3 threads, beside the make run of run
record Make sign-off from a clean checkout. Its placement stage put a
partial placement blockage of 75% maximum density over the north
region before ``global_placement`` and destroyed it before
legalization, since the detailed placer takes a partial blockage for a
hard one (5,755 cells failed its row check in a test). The global
placer counts the blockage into every region's fixed area, so with the
cap over the whole north region the south region read 62.3% in place of
57.1%.

Over the whole north region the cap spread the cells to 41.4% of the
junction with no bin over 63%, but the tree stage then found 17 clock
nets across a fence's edge. Over x = 88 to 146 um only, it gave the
same 41.4% with a bin at 89%, and the tree stage stopped on 4 such
nets. In each case a leaf buffer stood in the row just outside its
loads' fence (for example at y = 486.81 um, below the north region's
edge at 487.18 um, with its loads at y = 518 to 522 um). The global
routing below ran on that stopped tree's checkpoint.

.. image:: img/hz_top_place_north_density.png
   :width: 300
   :alt: placed top with the north region's cells spread by the cap

The fourth pass and the capped placement over x = 88 to 146 um compare
as follows.

=================================  ===================  ===================
Figure                             Fourth pass          Density cap
=================================  ===================  ===================
Placement setup WNS, SS            -54.3 ps             -56.4 ps
Junction cell area                 55.5%                41.4%
Fullest 5 um bin in the band       93%                  89%
Nets with routes in the junction   6,995                5,396
Junction routes, M2                17,449 um2           14,810 um2
Junction routes, M3                18,042 um2           15,345 um2
Junction routes, M4                12,307 um2           11,099 um2
Junction routes, M5                9,401 um2            7,505 um2
Junction routes, M6 and M7         8,055 um2            5,450 um2
Global routing overflow            0                    0
M2 and M3 usage, whole top         20.48%, 41.48%       21.69%, 42.49%
Setup before repair, SS            -100.3 ps            -89.3 ps
Hold before repair, FF             -4.4 ps              -18.3 ps
Setup after repair, SS             met                  met
Hold after repair, FF              met                  -3.2 ps
=================================  ===================  ===================

Junction routes are the areas of the global routing guides inside the
junction box, read from the global routing checkpoint. The routes
through the junction fell while the whole top's M2 and M3 demand rose
by about 1 point, which is the spread cells' longer wires.

Leaf buffers in the fences
==========================

A second probe let a clock buffer or inverter outside every fence join
the fenced region that holds all its loads, before each legalization of
the tree stage. It joined 1,554 cells after the slices' clock pins were
fed, 3 after the port balance and none after repair, and left no clock
net across an area. The tree then missed the port-register window.

=================================  ===================  ===================
Tree stage figure                  Fourth pass          Cap and joined
=================================  ===================  ===================
Clock nets across areas            0                    0
Port registers from the mean, SS   19.7 ps              38.5 ps
hclk register spread, SS           74.2 ps              116.4 ps
Hold buffers                       4,579                5,107
Setup WNS, SS                      -56.7 ps             -112.1 ps
=================================  ===================  ===================

The setup miss at both is one scan output port (``scan_out[5]`` and
``scan_out[4]``), which repair on the global routes mends. The port
registers outside the window are not in the north band. A timing
session on the probe's tree checkpoint (SS, placement parasitics) lists
three in the control channel, against a mean of 548.9 ps.

::

   mbist_done_reg/CLK                        578.4 ps   at x 55.0, y 263.0 um
   mbist_fail_reg/CLK                        577.1 ps   at x 64.2, y 262.2 um
   u_reset_sync_clk.u_sync.first_reg/CLK     587.4 ps   at x 121.3, y 272.7 um

The port balance of the tree stage adjusts only the gated raster and
depth port registers, and these three hang on the free tree. Why they
and the hclk registers arrive later with the join was not traced.

Open
====

* The cap is not in the flow. It needs the tree stage to keep the port
  registers within the 30 ps window with the leaf buffers joined.
* No detailed routing ran on the capped placement, so its effect on the
  router's violations is inferred from the global routes only.
* The tree stage's area check passed the fourth pass only because no
  leaf buffer happened to land outside its loads' fence.
