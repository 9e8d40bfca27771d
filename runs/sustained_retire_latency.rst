=============================================
Run record: sustained rate and retire latency
=============================================

.. sectnum::

Symptom
=======

The first passing run of ``test=sustained`` printed a throughput below
the specification's 4.0 fragments per cycle.

::

   FIGURE sustained_fragments_per_cycle 3.981
   FIGURE window_start_ns 519.239
   FIGURE window_end_ns 2625.392
   BENCH PASS

All four raster readys fell together for short stretches, and every
slice's ``HELD`` counter grew by about 220 cycles in slices 0 to 3 and
110 in slices 4 to 7. With a retire latency of 32 or 8 cycles the same
run measured 4.000 with no held cycle.

Cause
=====

The rasterizer's traversal sends the four quads of a tile back to back,
tile after tile along a row, band after band. Where one band of tile
rows hands over to the next, the bank hash ``tile_x[3:2] ^ tile_y[2:1]``
gives the same bank twice in a row, so one bank of 12 entries takes
eight fragments in 16 cycles. A count of the traversal needs up to 15
live entries in one bank when an entry lives 77 cycles from allocation
to release, which is the path at a retire latency of 64. The bound of
96 cycles in the plan holds only for an even spread over the banks.

Fix
===

The specification now states the retire latency at which the unit keeps
full rate on this traversal, and the sustained and strip runs use it.
The runs below were made with the testbench at commit d42bd5c and
``+retire_latency=N``.

=============  ===============================  ==========================
Retire         sustained_fragments_per_cycle    strip_fragments_per_cycle
latency
=============  ===============================  ==========================
40             4.000                            not run
48             4.000                            4.000
56             4.000                            4.000
64             3.981                            3.979
=============  ===============================  ==========================

The supported retire latency is 56 cycles from the transfer at the
depth port. After the scoreboard grew to 16 entries a bank (commit
df6711d) the same runs gave the figures in the next table.

=============  ===============================  ==========================
Retire         sustained_fragments_per_cycle    strip_fragments_per_cycle
latency
=============  ===============================  ==========================
56             4.000                            4.000
64             4.000                            3.979
72             4.000                            3.925
80             4.000                            3.873
96             3.981                            3.772
=============  ===============================  ==========================

The strip run loses rate above 56 cycles with either size, at the
changes between passes of different shading rates, so the supported
figure stays at 56.

Open
====

The figure rests on one traversal. Traversals that send more quads of
one bank in a row fill a bank sooner.
