==============================================
Run record: top placement with fenced regions
==============================================

.. sectnum::

Result
======

``make top-place THREADS=6`` at commit 3d154cf placed ``hz_top`` within the timing target
for the first time. The slice's views came from its placed database at
16 entries a bank, and the top's netlist from the same RTL as the first
placement of the top. Setup at SS with ideal clocks is -33.2 ps (TNS
-410.5 ps), inside the -45 ps that the trial netlist allows.

The placement report gives the figures below.

::

   Instances                         55489
   Taps                               5645
   Scan flops                        14745
   Standard cell area               9486.0 um2
   Region south                       56.2 %
   Region north                       56.3 %
   Region control                     56.6 %
   SLVT cells                         6073   10.9 %
   Worst setup slack, SS             -33.2 ps
   Total negative slack, SS         -410.5 ps
   Unconstrained endpoints               0

Cause and fix
=============

The first placement of the top put the landing buffers in a 10 um south
band that could not hold them, so they spread up the spine and missed by
492 ps. The floorplan now sorts the top's cells into three fenced
regions before it sizes the outline. Registers join a region by their
module (landing buffers, merge crossbar and depth ports in the south,
skid buffers and the input crossbar in the north, the register block,
AHB slave and BIST controller in the channel between rows 1 and 2).
Stage registers between two regions join the one that they alone meet,
and logic joins the region whose registers it alone feeds. Each band is
then sized to hold its region at 55% in the rows left between the core
margin and the taps' halo, which gives a 38.59 um south band, a 13.06 um
north band and an 11.95 um control channel, and a die of 233.28 x
489.74 um. The plain channels stay at 10.03 um.

Synthesis buffered the high-fanout nets, such as the synchronized
reset, before the regions existed, and those trees ran between regions
and back. The floorplan removes the 54 buffers that feed more than one
region, and placement repair builds their trees again from the placed
loads. The scan enable gets one buffer for every 15 um tile of its
14,745 loads before repair, which kept repair from rebuilding its tree
after every buffer. Placement then runs ``repair_timing -setup`` with a
20 ps margin, and adds every cell that repair made inside a fence to
that fence's group before legalization.

The before-and-after figures are in the next table.

=============================  =================  ==================
Figure                         First placement    With regions
=============================  =================  ==================
Die                            233.28 x 456.53    233.28 x 489.74
South band                     10.18 um           38.59 um
Worst setup slack, SS          -492.4 ps          -33.2 ps
Total negative slack, SS       -124,408 ps        -410.5 ps
Placed instances               55,059             55,489
=============================  =================  ==================

Paths
=====

Every path within 20 ps of the worst starts at the clock domain's reset
synchronizer in the control channel and ends at a raster port's ready
register in the north band, about 240 um away, through 600 ps of
buffered wire. The ready registers take the synchronized reset so that
no fragment is accepted in reset (finding R9 of the design review).
The next paths run from ``rst_n`` to the same registers under their
909 ps bound.

::

   u_reset_sync_clk.synchronized_n_reg -> rast2_ready_reg   -33.2
   rst_n -> rast2_ready_reg                                  -20.7
   rst_n -> u_input_xbar.age[4]_reg                           -5.0

.. image:: img/hz_top_place.png
   :width: 300
   :alt: placed top with the north band, control channel and south band filled

Open
====

The reset paths to the north band are left to the repair after the
clock tree. A register stage on the synchronized reset at the north band
would remove them, at one more cycle of reset latency, and has not been
tried. Global routing of the top has not run.
