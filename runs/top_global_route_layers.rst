===============================================
Run record: top global routing over the slices
===============================================

.. sectnum::

Result
======

Global routing of the top had left 47,479 units of overflow on the clock
tree database of commit e2bbcb7, 40,880 of them on M3, most on cells of
zero capacity over the west slices. The router was found to count no
track on M7 over any slice, so the crossbar's paths and the control
signals had no way across a slice row. With M8 given to the global
router at zero capacity, M7 over the slices is open to it again, and
the same probe left 15,733 units after two extra iterations, 960 of
them on M3, and 9,239 after eight. A step that moves the buffers of nets
beside the notches past the notches' edges took that to 6,798. No
global routing stage has converged yet.

The probes compare as follows. Both ran on ``build/hz_top/5_cts.odb`` of
commit e2bbcb7 with the tree's spacing rules removed, the flow's 0.25
adjustment on M2 to M7, and a few extra iterations.

=================================  ===================  ===================
Figure                             Top layer M7         M8 at zero capacity
=================================  ===================  ===================
Extra iterations                   3                    2
M7 resources after derating        622,237              1,092,736
Overflow on M3                     40,880               960
Overflow on M5                     3,508                3,111
Overflow on M7                     531                  8,446
Total overflow                     47,479               15,733
=================================  ===================  ===================

The pictures below show the overflowing cells in magenta over the
placed top, first before the fix and then after both changes. They
were drawn by ``flow/layout_image.py`` with its ``congestion`` variable
set to each probe's congestion report, from a DEF of each probe's
database. The notches are the red boxes at the outer corners of the
slices.

.. image:: img/hz_top_overflow_m7_blocked.png
   :width: 240
   :alt: overflow with M7 blocked over the slices

.. image:: img/hz_top_overflow_notch_moves.png
   :width: 240
   :alt: overflow with M7 open and the notch moves

Cause
=====

The overflow sat on cells of zero vertical capacity over the west
slices, and a net crossing slice 4 from the channel below it to the
control channel above it was routed round through the spine, 50 um
out of its way. The slice's abstract obstructs M1 to M6 only. Probe
nets routed alone, one pair of buffers at x = 75 um below and above
slice 4, gave these routes.

==============================================  =============================
Probe                                           Route of the probe net
==============================================  =============================
Flow's layers, M2 to M7                         round through the spine
Top's M7 straps removed                         round through the spine
Slice's obstructions removed from its master    round through the spine
Slice 4 removed                                 straight up on M3
Layers M2 to M8, M8 at adjustment 1.0           straight up on M7
==============================================  =============================

The global router blocks the top routing layer over a block that
obstructs the layer just below it, on the reasoning that the top layer
cannot be reached there from below. With the slice obstructing M6 and M7
as the top layer, every slice became a wall on all layers. A wire that
only passes over a slice needs no via, so the rule is wrong for the
plan's crossbar paths on M7 over the slices. The rule does not apply
when M8 is the top layer.

Fix
===

The global routing stage gives the router M2 to M8 at the top with M8's
capacity adjusted to zero, so that every guide stays on M7 or below. A
stage stops if any guide lies above the signal layers. The detailed
router is bounded by ``set_routing_layers -signal M2-M7`` before it
runs, since it refuses its own layer flags (DRT-0509). The slice keeps
M2 to M6 unchanged.

Nets beside the notches
=======================

An eight-iteration probe with M8 at zero capacity left 9,239 units,
4,930 of them vertical on cells of zero capacity. Most belong to 121
nets whose pins all stand in the west notch column, above and below a
notch, such as the AHB inputs from the west edge at y = 262 um to
buffers that repair placed at x = 2 to 21 um in the channel at
y = 157 um. Each ran straight through a notch, 90 cells long. Beside a
notch no layer crosses a slice row, so such a net must run out past the
notch's edge, 50 um to the east, and the router searches only a little
beyond each pair of pins that it joins.

The global routing stage now moves, before routing, the buffers and
inverters on the side of each such notch with fewer of the net's pins
just past the notch's edge, and legalizes them. On the tree of commit
e2bbcb7 it moves 138 cells, at most 4.3 um in legalizing. An earlier
form that moved 129 cells left 6,798 units after eight iterations. Ten
clock nets, ``hclk`` and nine of its tree, also straddle a notch; the
step leaves them to the tree and lists them in
``reports/route_notch_moves.txt``.

=================================  ===================  ===================
Figure, eight extra iterations     M8 at zero capacity  and notch moves
=================================  ===================  ===================
Overflow on M3                     525                  633
Overflow on M6                     2,163                2,035
Overflow on M7                     4,906                2,655
Total overflow                     9,239                6,798
Vertical, zero capacity            4,930                2,598
Horizontal, zero capacity          2,581                2,497
=================================  ===================  ===================

The horizontal overflow gathers where the north band meets the spine
(x 120 to 160 um, y 440 to 500 um), on nets from the spine's input
registers in the north region down into the spine, which the router
ran over slice 1 where no horizontal layer is open.

Clock nets and the upper layers
===============================

The ten clock nets left beside the notches were the AHB clock's, whose
repair buffers stood in channel A at x = 9 to 35 um, straight between
the west edge's ``hclk`` pin and the AHB request registers in the south
band. Each crossed two notches, 180 cells of zero capacity a net. The
notch step now moves clock nets' buffers as well (148 cells in all),
and moves each cell to its mirror image about the notch's edge, so that
the moved cells keep their spread.

The rest was ordinary congestion that the router resolved by running
over cells of zero capacity. Four probes of eight extra iterations, each
on ``build/hz_top/5_cts.odb`` at four threads, compare as follows. The
adjustment is the share of tracks that global routing withholds on M4 to
M7; M2 and M3 keep the kit's 0.25.

=================================  ========  ========  ========  ========
Probe                              1         2         3         4
=================================  ========  ========  ========  ========
Notch moves                        edge      edge      mirror    mirror
Clock nets moved                   yes       yes       yes       yes
Adjustment on M4 to M7             0.25      0.10      0.10      0
Overflow on M6                     2,125     494       678       142
Overflow on M7                     2,086     255       173       202
Total overflow                     6,197     1,207     1,431     373
Run time                           18 min    13 min    16 min    5 min
=================================  ========  ========  ========  ========

The adjustment decided it. Above M3 the top's wires are long runs with
few pins, and M4 to M7 are 10 to 34% used over the die. The flow now
gives M4 to M7 all their tracks at the top. What probe 4 left lay beside
the notch of slice 6, on nets from channel A buffers just east of the
notch to the south band, and at the east spine edge under the north band.

Stage runs
==========

Routing is now two stages. ``make top-global`` writes ``6_global.odb``
with its guides, and ``make top-route`` routes it in detail, so a
detailed routing run can start again from the global routes. The global
stage keeps its routes when overflow is left, writes
``6_global.failed.odb`` and stops.

Three stage runs did not finish. The first, at 12 threads with the
route stage still whole, was stopped after its global routing began,
since its detailed routing call used layer flags that the router refuses
(DRT-0509). The second, ``make top-global THREADS=8`` on commit b26d4f1,
was stopped by hand at extra iteration 25 of 30, after two hours and
twenty minutes, together with a slice stage started by mistake. The
third, on commit 3e91a34 with the notch moves, ended with its session
in the extra iterations. The extra iterations slow from about
one minute each to ten.

With the full tracks on M4 to M7, ``make top-global THREADS=8``'s
recipe, run by hand on commit 1b8ce10, left 3 units after 30 extra
iterations in 25 minutes. The same stage with the router's default of
50 iterations left 2 units after 55 minutes, both on one net
(``_04685_``), from ``g_spine[7].u_in_pipe.g_data.data[75]_reg`` in the
north band at x = 136 um, over slice 1, to a buffer in the spine at
x = 129 um. The router ran it down over the slice on M7 and across the
slice's edge on M4 and M6 in the last cell before the spine, where no
horizontal track is open. The two reports read as follows.

::

   30 iterations  Total  7429791  1815274  24.43%  2 / 0 / 3
   50 iterations  Total  7429791  1816620  24.45%  2 / 0 / 2

Further rounds no longer helped. A stage that then routed the
overflowing net again incrementally, with its register moved from over
slice 1 to over the spine, stopped with GRT-0232 (routing congestion too
high) after 28 minutes in that routing, since the spine is full where
the net enters it. The top's first pass therefore goes on to detailed
routing with at most 3 units of overflow, which the stage states as the
top's allowance. The slice allows none.

The next stage run, on commit 5768850, passed global routing with those
3 units and then stopped in the repair on global routes. Run inside
incremental routing, ``repair_design`` legalizes its new cells at once,
within 500 sites and 100 rows, and ten of its long-wire buffers
(``load_slew15040``, ``wire15041`` and others) stood over slices, where
there are no rows (DPL-0036). At the top the stage now leaves
``repair_design`` out, so the top's slew and wire length stay as the
tree stage repaired them, and it writes the routes before repair to
``6_global.unrepaired.odb``.

The run of commit 879e419 then repaired setup from -116.0 ps to +4.3 ps
at SS (25 ps margin, 44 cells resized, 8 buffers) and began hold repair
at -95.3 ps WNS and -94,023 ps TNS at FF, where the tree stage had met
hold by +19.2 ps on placement estimates. The worst endpoints were the
register block's counter flops in the south band (``counter[*]_reg``, D
and SI). After 1,410 rounds hold stood at -38.0 ps and -995 ps, and the
legalizing inside the repair left 1,056 hold buffers unplaced
(DPL-0036): a new cell joins no region until the stage's
``join_regions``, and with exclusive fences no row outside them lay
within reach of the south band. Commit f24baf8 makes the fences
inclusive until the new cells have joined, and the same 1,056 buffers
still failed there, so the fences are not the cause; the counters'
corner of the south band is the likelier one, too full for a hold
buffer within 500 sites and 100 rows. The stage went on past that
error into the incremental rerouting that the repair ends with, and
stopped there with DPL-0036 after 97 minutes in all. A further run with
the notch step's legalizing given a reach of 120 um showed that the
repair's own legalizing keeps 500 sites and 100 rows whatever the last
``detailed_placement`` used. The counters' bins of 10 um in the south
band stand at 61 to 69% of their area, so the unplaced buffers are more
likely those that the repair put between the slices and the band, over
a slice, than ones beside the counters; where they stood has not been
read.

The notch step does not cause the hold loss. On placement estimates at
FF, the worst counters read the same before and after it, which leaves
the global routes' parasitics, of the clock nets or of the data, as the
cause; that has not been traced further.

======================================  ==============  ==============
Hold slack at FF, placement estimates   ``5_cts.odb``   after the step
======================================  ==============  ==============
``u_reg_block.counter[668]_reg/D``      +29.5 ps        +29.5 ps
``u_reg_block.counter[559]_reg/D``      +18.9 ps        +18.9 ps
``u_reg_block.counter[75]_reg/D``       +36.3 ps        +36.3 ps
``request_address[8]_reg/D``            +54.3 ps        +55.0 ps
======================================  ==============  ==============

Not checked
===========

No global routing stage of the top has finished, so the top has no
``6_global.odb``, no detailed routing, no routed timing and no layout
picture after routing. The stage with inclusive fences during repair,
commit f24baf8, was still legalizing its hold buffers at the time of
writing. A detailed routing probe started from
``6_global.unrepaired.odb`` of commit 879e419 at 12 threads, outside the
flow, to measure the router on the top. Its first iterations ran as
follows, and it was still running at the time of writing.

=========  ==========  ==========  ==========
Iteration  Violations  Time        Peak memory
=========  ==========  ==========  ==========
0          46,856      36.5 min    25.5 GB
1          20,178      49.1 min    26.2 GB
2          21,111      27.0 min    26.2 GB
=========  ==========  ==========  ==========

At that rate the top's detailed routing does not converge within a
working session, and the violations have not been read by place and
rule. The register block stands in the
south band since an earlier run; with M7 open over the slices, the
plan's place in the channel between rows 1 and 2 may route, which has
not been tried.
