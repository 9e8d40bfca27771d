=========================================
Run record: sixth routing pass of the top
=========================================

.. sectnum::

Result
======

The sixth pass routed the top to a database for the first time since
the north junction was relieved. The router stopped after iteration 20
with 472 violations. 455 of them stand at the die's south edge between
x = 140 and 160 um, where the retire inputs' pins end, and none at the
north junction. Routed and extracted, setup misses by 48.3 ps at SS on
the retire inputs and hold by 40.8 ps at FF, and 359 pins exceed the
slew limit at SS. The ECO stage crashed in the resizer (signal 11) on
its first setup repair, so the pass has no ECO, final database, GDS or
sign-off run.

Setup
=====

The pass started from the candidate of the run record Fifth routing
pass of the top, whose floorplan, placement, scan and tree stages come
from commit 845f06c and equal the current flow's up to comments. The
global stage ran again with the change of commit 93223bd, and routing
with the route stage of that commit. Both ran by hand at 11 threads with
the Makefile's corners. The route stage ran with ``ROUTE_END_ITER=20``,
since a router left to its own schedule writes nothing until it ends and
the fifth pass's last iterations took 10 to 21 minutes each.

Change
======

The fifth pass's router left 149 of its last 160 violations among the
retire inputs' hold buffers at the south edge. In the candidate's
global routing database the 5 um bins there held 62 to 106 hold buffers
each at 86% to 93% of their area. The global stage now gives every hold
buffer within 15 um of the south edge two free sites either side in
each of its legalizations, and takes the padding off before the
placement check. Padding every hold buffer near any edge crashed the
detailed placer (signal 11 in its padding check), and the placement
check failed one padded buffer, hence those two limits.

Figures
=======

The next table sets the sixth pass beside the fifth pass and the
candidate. Bins are measured on the global routing database.

======================================  ==============  ==============
Figure                                  Candidate or    Sixth pass
                                        fifth pass
======================================  ==============  ==============
Fullest bin at the retire pins          93%             87%
Hold buffers in that bin                106             64
Junction cells, fullest 5 um bin        50.9%, 85%      50.9%, 85%
Slew and cap pins, global routes        362, 56, 35     353, 69, 44
Global routing overflow                 0               0
Setup and hold after global repair      met             met
Router violations after iteration 10    515             512
Of those at x = 140 to 160, y < 20 um   321             463
Router violations after iteration 20    160             472
Of those at x = 140 to 160, y < 20 um   149             455
Routing time to iteration 20            177 min         190 min
Wire length                             not written     1,018,616 um
======================================  ==============  ==============

The router's count after each iteration was 35,483, 9,726, 8,700,
2,006, 1,241, 889, 777, 731, 679, 656, 512, 494, 506, 381, 359, 299,
301, 1,569, 686, 536 and 472. The fifth pass's was 34,682, 9,194,
8,300, 2,114, 1,216, 943, 769, 706, 693, 667, 515, 473, 391, 299, 294,
248, 241, 953, 293, 162 and 160. Both rise at iteration 17, where the
router's schedule changes.

.. image:: img/hz_top_route_sixth.png
   :width: 300
   :alt: routed top of the sixth pass

The picture is the route stage's own (reports/route.png).

Reading
=======

The padding spread the buffers, yet the violations gathered more
densely than before at x = 146 to 156 um over the lowest 8 um, 262 of
them in the 2 um column at x = 152 um. The south edge's 720 signal pins
end at x = 151.17 um (retire7_valid), alternating on M5 and M7. The
cells within x = 144 to 158 um and y below 10 um cover 106 of its 140
um², among them 239 hold buffers, 57 input buffers and 152 scan flops.
The violations are end-of-line keep-outs (201), shorts (109) and
spacing on M2 to M4 where the pins' wires come down to the input
buffers. The cause is the pin row's east end, where every retire bit
drops into cells packed against it, not the hold buffers alone. Spreading the
retire pins along the free 82 um of the south edge east of them, or
keeping cells away from the pins' foot, are the next steps. Neither was
run.

The routed top's worst setup path runs from ``retire5_tag[1]``, at 364
ps of input delay after a 601.9 ps clock arrival, through the tree
stage's hold buffers to ``g_spine[5].u_retire_pipe.data_out[2]_reg``,
so the hold repair on those pins costs setup at SS. The worst hold path
at FF ends at ``g_spine[5].u_landing_buffer.entry_data[43]_reg``.

ECO
===

The ECO stage's setup repair had 43 endpoints still violating after
80 of its moves when it crashed in ``UnbufferMove`` (``rsz::Resizer::stitchTrees``). The
stage now repairs setup with ``-skip_buffer_removal`` (commit 8e22355),
and was started again on the same routed database. Its result is not
part of this record.

Not run
=======

No ECO finished, so there is no final database, GDS, sign-off run,
flat timing, IR or electrical figure of this pass. The slice was not
rebuilt. Its placement, scan, tree and global routing databases, rerun
under the current flow at 8 threads, came out byte-identical to those of
its signed-off build.
