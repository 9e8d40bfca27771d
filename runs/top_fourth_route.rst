==========================================
Run record: fourth routing pass of the top
==========================================

.. sectnum::

Result
======

The fourth pass built the top by ``make THREADS=14 top-gds`` from its
floorplan to its GDS, on the hand-off views of the slice rebuilt in the
run record Slice rebuilt by make from empty, with the region branches
of the run record Region branches in the top's clock trees (commit
6ee0505). No stage was run by hand. The stages took 91 minutes.

The branched tree held the port registers within the window and needed
4,579 hold buffers. Global routing left no overflow and met setup and
hold after its repair. The router, stopped after four iterations as
before, left 7,731 violations against 14,173 in the second pass. On
extracted wires the routed top misses setup at SS by 51.9 ps on 9
endpoints and hold at FF by 53.2 ps on 8, against TNS of -595.7 ps and
-130,563.3 ps in the second pass.

Stages
======

The stages gave the figures of the next table, beside the second and
third passes where those were measured.

=====================================  ==============  ==============  ==============
Figure                                 Second pass     Third pass      Fourth pass
=====================================  ==============  ==============  ==============
Die                                    233.28 x        233.28 x        233.28 x
                                       513.74 um       523.54 um       523.34 um
Placed instances                       56,810          56,971          56,642
Setup WNS at SS, placed                not kept        -175.2 ps       -54.3 ps
Cells after the tree                   67,800          66,420          63,227
Clock buffers                          not kept        1,835           1,814
Hold buffers after the tree            about 9,000     7,448           4,579
Port registers from the mean, tree     26.6 ps         30.8 ps         19.7 ps
Clock nets across areas                not counted     not counted     0
Global routing overflow                1 unit          0               0
Hold WNS at FF, global routes          -166.3 ps       -78.7 ps        met
Router violations after iteration 3    14,173          lost            7,731
Setup WNS at SS, routed, extracted     -60.1 ps        not routed      -51.9 ps
Setup TNS at SS, routed, extracted     -595.7 ps       not routed      -169.1 ps
Hold WNS at FF, routed, extracted      -158.1 ps       not routed      -53.2 ps
Hold TNS at FF, routed, extracted      -130,563.3 ps   not routed      -182.6 ps
Port registers from the mean, routed   60.2 ps (SS)    not routed      14.9 ps (SS),
                                                                       23.0 ps (FF)
=====================================  ==============  ==============  ==============

The north band is 37.25 um tall here, against 37.44 um in the third
pass, since the AHB slave's state codes of commit 75768fb changed the
synthesized area.

Clock tree
==========

With the final views, each slice's clock pin took three to six delay
buffers to stand its registers 10 ps before the top's mean, and the
port registers stood 30.3 ps apart at SS. The tree missed setup only at
``scan_out[5]``, by 56.7 ps, on the wire from slice 5's scan output to
the west edge. The tree's summary reads as follows.

::

   Standard cells                        63227
   Clock buffers                          1814
   Hold buffers                           4579
   Mean insertion delay, SS              529.8 ps
   Mean insertion delay, FF              328.9 ps
   Port registers from the mean           19.7 ps
   hclk register spread, SS               74.2 ps
   Clock nets across areas                   0

Global routing
==============

The stage used 22.75% of the resources with no overflow, M3 most at
41.48%. Setup read -100.3 ps at SS on the global routes and was met
after repair, which inserted 7 buffers and resized 42 cells. Hold read
-4.4 ps at FF and took one hold buffer.

Detailed routing
================

The router ran at 14 threads and stopped after its iteration 3. Its
iterations went as the next table gives.

=========  ===========  ===========
Iteration  Violations   Time
=========  ===========  ===========
0          42,823       11.9 min
1          17,319       13.6 min
2          15,388       7.9 min
3          7,731        14.8 min
=========  ===========  ===========

The stage took 50.9 minutes at a peak of 26.4 GB, against 106.5 minutes
for the same four iterations in the second pass. Of the 7,731
violations, 5,211 lie at the north junction (x = 100 to 160 um, y above
470 um) and 1,496 in the south band (y below 50 um). M2 end-of-line
keep-out and shorts on M2 to M4 are the most frequent.

.. image:: img/hz_top_route_fourth.png
   :width: 300
   :alt: routed top of the fourth pass, slices in two columns about the spine

Routed timing
=============

The route stage's timing reports on the extracted wires give the
following misses. Setup misses lie in the register block, from
``u_input_xbar.credit_count[1]_reg`` to ``u_reg_block.drained_reg``
(-51.9 ps) and from ``u_reg_block.block_reset_reg`` to the counters,
and on raster inputs by up to 12.7 ps. Hold misses lie on scan inputs into the
landing buffers and raster slots (-52.7 ps at ``scan_in[5]``), and on
two spine paths by up to 12.7 ps. The scan input buffers' nets are
named with escaped brackets in the routed SPEF and are not annotated
there, so those paths are timed without their wires. The final stage
renames them.

The electrical report at SS lists 364 slew, capacitance and fanout
violators, worst a long-wire buffer's input at 744 ps, since the top's
global stage leaves ``repair_design`` out.

Sign-off
========

``signoff run signoff/hz_top.toml -j 7 --out build/signoff/hz_top`` ran
every check on the final database, GDS and hand-off files of this pass
in 44 minutes. It ended ``SIGNOFF FAIL``: 19 checks passed, two failed
only on pending rows that no longer hold anything, and nine are open.

::

   FAIL  macros       7 of 8 items passed, 876 s
           fail pending/*: nothing fails under the pending row hz_top:macros: remove the row
   OPEN  electrical   1 of 19 items passed, 1029 s
   OPEN  slack        34 of 45 items passed, 1031 s
   OPEN  ir           0 of 2 items passed, 1851 s
   OPEN  drc          3 of 19 items passed, 2489 s
   OPEN  routing      4 of 39 items passed, 2545 s
   FAIL  clocks       24 of 25 items passed, 2614 s
           fail pending/*: nothing fails under the pending row hz_top:clocks: remove the row
   SIGNOFF FAIL hz_top (not signed off): 19 passed; failed: macros, clocks; open: equiv, rtl, routing, ir, drc, lvs, slack, electrical, record

The ``macros`` check passes now that the top is placed on the final
slice's views, and ``clocks`` passes with the branched tree. Both rows
are removed from ``signoff/pending``. The ``rtl`` check now differs
from the RTL only on the 32 slice scan inputs that the scan stitch
connects, as ``equiv`` does; the AHB registers that it found in the
second pass agree since commit 75768fb.

The checks that stay open read as the next table gives, beside the
second pass.

=====================================  ====================  ====================
Item                                   Second pass           Fourth pass
=====================================  ====================  ====================
Setup at SS, func                      -55.4 ps, 28          -55.3 ps, 7
                                       endpoints             endpoints
Hold at FF, func                       -158.1 ps, 1,799      -13.7 ps, 9
                                       endpoints             endpoints
Pins over the slew limit at SS         809                   410
Routing markers                        14,061                7,669
Shorts in the GDS                      260                   326
IR drop, VDD and VSS                   3.18% and 3.63%       2.81% and 3.62%
DRC rule groups failing                18 of 21              16 of 19
Power at TT, sustained run             179.4 mW              177.6 mW
=====================================  ====================  ====================

The setup misses lie in the register block, from
``u_input_xbar.credit_count[1]_reg`` to ``u_reg_block.drained_reg``.
The hold misses are scan inputs into the landing buffers and raster
slots, by up to 13.7 ps. The worst IR drop lies at the north junction,
19.6 mV on VDD at ``g_raster[3].u_raster_port.write_slot_reg`` (97.8,
506.8) um and 25.3 mV on VSS at (130.0, 485.5) um, where the router's
violations are densest.

ECO trial on the routed top
===========================

The ECO stage was then run on this pass's routed database with the top
let through its repair, by its make recipe at 8 threads while the
sign-off run read the final files. The trial's script differed from
``flow/eco.tcl`` of commit 9d22014 in four ways. The top took hold
buffers up to 0.3% of its cells with a 5 ps margin, its incremental
global routing allowed overflow with one congestion iteration as in the
global stage, its router stopped after iteration 5, and the router's
output was read for the pin of a ``DRT-1231`` error.

The first run stopped in the router's iteration 0 on ``DRT-1231`` at
``u_reg_block.counter[706]_reg/SE``. The stage's retry never matched
that error, since the message that the router returns to the script is
``DRT-1231`` alone, and the pin's name stands only in its output. The
stage now reads that output, and the second run rerouted the pin's net
``scan_enable_2_21443`` and went on. The repair inserted 2 buffers and
28 hold buffers and resized 18 cells, and the router took up 2,680
nets, 2,596 of them for their router violations.

::

   After ECO, extracted                       WNS           TNS   Worst slack
   Setup, SS                               0.0 ps        0.0 ps        3.8 ps
   Hold, FF                              -41.5 ps      -68.4 ps      -41.5 ps
   Router violations                     12315
   Detailed routing time                  87.5 min

Setup was met, but the router's six iterations (31,791, 17,177, 15,474,
13,572, 12,858 and 12,315 violations) left far more violations than the
route stage's 7,731. Destroying the wires of 2,596 nets in the
congested junction put the router back where its own first iterations
had started. The top therefore still goes through the ECO stage
unchanged, and only the ``DRT-1231`` fix is kept. The remaining hold
misses of the trial lie on the scan input buffers' nets, which its
extraction names with escaped brackets and does not annotate. An ECO
that keeps the routed wires of the violating nets and reroutes only the
repaired nets has not been tried. No final database or sign-off run was
made from the trial.

Not checked
===========

No DRC marker picture was drawn for this pass. The marker counts by
place come from the route stage's report. The top's stages were not
run again at another thread count, and the routing time's drop from the
second pass is not traced beyond the same finding as the slice's.
