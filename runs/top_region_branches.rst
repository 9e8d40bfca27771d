====================================================
Run record: region branches in the top's clock trees
====================================================

.. sectnum::

Result
======

The top's clock tree stage now gives each clock one branch buffer for
every area that holds its sinks, before the tree is built (commit
48cc666). The stage of that commit and the unchanged stage of commit
0e47454 both ran on the same placed top, ``4_scan.odb`` of commit
0e47454 with the slice views of its clock tree database, at three
threads for the branched run. Each database then went through the
global routing stage of commit 0e47454. With the branches, global
routing left no overflow and the stage met setup and hold after its
repair. Without them, it stopped on 151 units of overflow.

Cause
=====

In the second and third routing passes, the worst hold paths sat
behind hclk nets whose buffer stood in a channel between slices while
their registers stood in the south band. The global router took those
nets east into the spine, along it and back west. The unchanged stage
did the same on this placement. The clock of ``request_address[8]_reg``
came from ``clkbuf_3_1_0_hclk`` at (101.7, 151.7) um, with the register
at (8.7, 45.4) um and 252.5 um of guides. The builder also balanced the
branches poorly. At SS the scan flops' arrivals spread over 330.2 ps,
and the raster ports' clock gates stood up to 174.8 ps after the mean
before the stage moved them. Hold repair added 12,783 buffers and still
left -219.6 ps at FF, from ``scan_in[6]`` to
``u_reg_block.counter[120]_reg``, whose clock arrived at 579.9 ps
against a mean of 324.1 ps.

Branches
========

The stage sorts the loads of each clock port's net by area. The areas
are the south, control and north regions and the open space north and
south of the middle of the control channel. Each area gets a
``BUFx12f_ASAP7_75t_L`` that drives all of that clock's sinks there,
with its net marked as a clock, and the builder then makes one subtree
below each branch. A branch stands at the sink nearest the centroid of
its sinks, since the centroid of the control region or of the open
space can fall over a slice. The run placed the branches of the next
table (``reports/cts_region_branches.txt``).

=================================  ======  ==========  ======  ========  ========
Branch                             Clock   Area        Sinks   X (um)    Y (um)
=================================  ======  ==========  ======  ========  ========
clock_branch_clk_south5855         clk     south       1,701   123.81    30.10
clock_branch_clk_open_south5858    clk     open_south  508     103.45    175.64
clock_branch_clk_control5856       clk     control     188     97.78     265.82
clock_branch_clk_open_north5854    clk     open_north  714     102.80    356.30
clock_branch_clk_north5857         clk     north       1,116   115.38    495.08
clock_branch_hclk_south5861        hclk    south       16      8.52      45.76
clock_branch_hclk_control5860      hclk    control     43      11.33     263.92
clock_branch_hclk_open_north5859   hclk    open_north  2       1.98      375.94
=================================  ======  ==========  ======  ========  ========

The register of the example above is now clocked from
``clkbuf_1_1__f_clock_branch_hclk_south5861`` at (11.8, 45.9) um, over
21.7 um of guides.

The stage stops when a clock net that loads registers or clock gates
has cells in two areas, and writes ``5_cts.failed.odb`` and
``reports/cts_clock_nets_across_areas.txt``. The branches make such a
net a fault of the stage, not a property of the floorplan. The same
count on the unchanged stage's database found 27 nets, 20 of clk and 7
of hclk. Of the clk nets, 13 leaf nets joined the control region to the
open space and 3 joined the north region to it.

Figures
=======

The runs compare as given in the next table. The tree figures come
from each run's ``cts_summary.txt`` and ``cts_clock.txt``, the hclk
spread and the count of nets across areas from a separate session on
each ``5_cts.odb`` with the procedures of commit 48cc666, and the
routing figures from ``route_global.txt`` and
``route_global_timing.txt``.

=====================================  =====================  =====================
Figure                                 Unchanged stage        Region branches
=====================================  =====================  =====================
Standard cells after the tree          71,381                 63,909
Clock buffers                          1,837                  1,806 and 8 branches
Hold buffers                           12,783                 5,293
Mean insertion delay, SS               493.3 ps               529.8 ps
Mean insertion delay, FF               324.1 ps               328.9 ps
Scan flop arrival spread, SS           330.2 ps               68.4 ps
Port registers from the mean           132.5 ps               19.7 ps
hclk register spread, SS               207.8 ps               74.2 ps
Clock nets across areas                27                     0
Setup WNS / TNS after the tree, SS     -403.3 / -134,402 ps   -44.0 / -44.0 ps
Hold WNS / TNS after the tree, FF      -219.6 / -868.6 ps     0 / 0
Global routing overflow                151, stage stopped     0
Setup WNS / TNS at global route, SS    not measured           -70.4 / -2,094.5 ps
Hold WNS / TNS at global route, FF     not measured           -1.2 / -4.3 ps
Setup and hold after repair            not measured           met, 17 buffers and
                                                              6 hold buffers
Standard cell area after the stage     11,008 um2 (tree)      10,467 um2 (global)
=====================================  =====================  =====================

The unchanged stage's setup miss is the hold repair's own work. Its
worst path, from ``rast0_data[121]`` into
``g_raster[0].u_raster_port.g_slot[1].stored[121]_reg``, runs through
16 hold buffers, and that register's clock arrives at 576.8 ps, 83.5 ps
after the mean. With the branches the only setup miss after the tree was
``scan_out[5]`` at -44.0 ps, on the wire from slice 5's scan output to
the west edge, which the global stage's repair met. ``mbist_fail`` had
+5.0 ps at SS. The mean insertion delay grows by 36.5 ps at SS, about
one buffer level.

Not checked
===========

Neither database was routed in detail, extracted or signed off, so
every figure above is on placement or global route estimates, with the
slices' clock tree views. The unchanged stage's global routing timing
was not measured, since that stage stops on overflow before it times
the routes. Whether its overflow comes from the extra 7,500 cells or
from the clock nets was not separated. The comments of the committed
stage differ from the stage that ran in wording only.
