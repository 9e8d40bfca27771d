=========================================
Run record: third routing pass of the top
=========================================

.. sectnum::

Result
======

The third pass rebuilt the top by ``make`` from its floorplan on, with
the final slice's hand-off views and a north band sized for 40% of its
rows (commit 1c002d4). Its tree met setup on placement estimates but
for one scan output, and its global routing stage left no overflow,
met setup at SS and brought hold at FF to -78.7 ps with a bounded
repair. The detailed router reached its first iteration with 41,524
violations and was lost with the machine during its second. No
database, report or picture of the pass survived, and every figure
below is a line that the stage logs printed while the pass ran.

North band
==========

The second pass's router left 12,337 of its 14,173 violations where
the north band meets the spine, and the band's rows along the die edge
stood at 75 to 88% after its tree. The floorplan now sizes the north
band for 40% of its rows and the south band for 55%, as before. The
band grows to 37.44 um, and the die to 233.28 x 523.54 um. The placed
north region stood at 41.4%.

The placed top has 56,971 instances, and its worst setup slack at SS
on placement estimates, before the tree, is -175.2 ps.

Clock tree
==========

The tree stage built the top's trees on the final views, whose slice
insertion delay at SS is 256.6 ps. Each slice's clock pin took two to
five delay buffers. The stage's summary gave the figures of the next
table.

=================================  ===============
Figure                             Third pass
=================================  ===============
Standard cells                     66,420
Clock buffers                      1,835
Hold buffers                       7,448
Mean insertion delay, SS           520.7 ps
Mean insertion delay, FF           332.4 ps
Port registers from the mean       30.8 ps
Setup WNS, SS                      -98.4 ps
=================================  ===============

Setup missed only at ``scan_out[4]``. The port registers stood 0.8 ps
outside the 30 ps window.

Global routing stage
====================

The first run of the stage tried a capacity adjustment over the north
junction, and the router stopped with ``GRT-0114``. The adjustment was
dropped.

The next run stopped at the stage's own check of guide layers. The
router gives a net whose pins share one routing cell a guide on the
layer above its pin, and 16 raster input nets, each with its hold
buffer at its M7 pin on the north edge, had such a guide on M8. The
check now removes a guide above the signal layers that covers every pin
of its net, and writes ``6_global.failed.odb`` before it stops on any
other (commit 1c002d4).

The fourth run took 16 minutes and gave the figures of the next table,
beside the second pass.

=================================  ===============  ===============
Figure                             Second pass      Third pass
=================================  ===============  ===============
Overflow                           1 unit           0
Setup WNS at SS, after repair      met              met
Hold WNS at FF, before repair      -166.3 ps        -94.4 ps
Hold TNS at FF, before repair      -82,279.4 ps     -5,644 ps
Hold endpoints below zero          not counted      741
Hold WNS at FF, after repair       not repaired     -78.7 ps
Hold TNS at FF, after repair       not repaired     -3,049.8 ps
=================================  ===============  ===============

The repair stopped at its limit of 0.3% of the cells, 200 buffers
(``RSZ-0060``). The worst hold path then ended at
``request_address[2]_reg/SI``, behind ``clknet_3_0_0_hclk``, a clock net
of 5 pins over 264 um of half perimeter whose guides run 496.5 um. It
is the pattern of the second pass: a branch buffer of the hclk tree
stands in a channel, and the router takes the net round the slices.

Detailed routing
================

The route stage ran at 14 threads. Its iteration 0 took 30.5 minutes
and left 41,524 violations, against 65,273 in the second pass, at a
peak of 25 GB. The machine was replaced during iteration 1, and the
run ended there.

Not checked
===========

The pass has no routed database, extraction, GDS or sign-off run. Its
databases, reports and layout pictures were lost with the machine, so
no picture goes with this record, and the figures above cannot be read
again from files. The count of iteration 0 is not comparable one to one
with the second pass, since the two were placed on different
floorplans.
