==========================================
Run record: balanced top scan chains
==========================================

.. sectnum::

Result
======

The top's scan stitch now gives all eight chains 6,487 flops, 1,843 of
the top's own and the 4,644 of one slice, where the longest chain had
9,303 and the shortest 5,156. One load of the chains takes 64.9 us at
the 100 MHz shift clock instead of 93.0 us. The ``hclk`` flops stand
inside chain 7 between ``clk`` flops, so no chain passes from ``hclk``
into a slice, and the crossing entry for the hop into slice 2 is gone.
Sign-off's ``equiv`` and ``rtl`` pass on the restitched netlist with
the slices' scan inputs held low, as its ``[[inserted]]`` entry now
says. The stitch was taken through the clock tree stage and no further.

Runs
====

``flow/scan_stitch_top.tcl`` ran by hand as the Makefile's ``openroad``
macro runs it (``LEVEL=hz_top``, ``SDC=sdc/hz_top.flow.sdc``,
``CORNERS=ss``, ``THREADS=2``), on a copy of the placed top of the main
build with the final slice views of that build. The script before the
change gave the main build's own chain report again, which stands as
the before column. The after column is the stitch of commit 37ea429.

===============  ====================  ====================  =============  =============
Chain            Top flops             Chain flops           Latches        Length (um)
===============  ====================  ====================  =============  =============
0                512 / 1,843           5,156 / 6,487         3 / 5          1,062 / 4,705
1                4,659 / 1,843         9,303 / 6,487         4 / 7          8,873 / 3,005
2                1,068 / 1,843         5,712 / 6,487         7 / 13         2,782 / 5,227
3                1,152 / 1,843         5,796 / 6,487         8 / 14         3,732 / 4,837
4                1,792 / 1,843         6,436 / 6,487         13 / 11        5,611 / 5,233
5                1,920 / 1,843         6,564 / 6,487         14 / 11        6,211 / 5,326
6                1,849 / 1,843         6,493 / 6,487         12 / 12        4,241 / 3,685
7                1,792 / 1,843         6,436 / 6,487         13 / 14        4,616 / 6,324
All              14,744 / 14,744       51,896 / 51,896       74 / 87        37,126 / 38,341
===============  ====================  ====================  =============  =============

Each pair gives before and after. Length is the report's pin-to-pin
distance along the top's part of the chain. The stage's repair added 51
buffers and resized 16 cells (42 and 14 before), the standard cell area
went from 9,642.5 to 9,647.7 um2, and setup at SS with ideal clocks
stayed at -76.4 ps (TNS -143.7 ps), on the hop from slice 5's
``scan_out[3]`` to ``scan_out[5]`` as before.

The clock tree stage (``flow/cts_top.tcl``, ``CORNERS="ss ff"``,
``THREADS=2``) then ran on the restitched database. Its summary against
the main build's tree stage on the earlier stitch follows.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Hold at FF before repair           -56.9 ps        -59.2 ps
Hold buffers                       4,579           4,706
Setup WNS at SS after repair       -56.7 ps        -53.4 ps
Port registers from the mean       19.7 ps         19.8 ps
hclk register spread, SS           74.2 ps         103.4 ps
=================================  ==============  ==============

The one setup miss is ``scan_out[5]`` on the hop from slice 5 in both.

Cause
=====

The stitch cut whole gating domains into four rows and two sides by
their centres. The top's ungated ``clk`` domain holds 4,147 flops spread
over the whole die, and the south band holds about 11,000 of the
14,744, so the cut could not come near equal parts. Chain 2's segment
ended on the ``hclk`` reset synchronizer, whose hop into slice 2
needed a lockup latch and a crossing entry of scheme ``other``.

Fix
===

The ``clk`` flops are ordered in bands 60 um high, alternately west to
east and back, one gating domain after another, with the ungated domain
first cut into 60 um squares. The order is cut into eight stretches of
equal count, which may split a domain, and the stretches are given to
the chains by the least sum of distances from each scan input to its
stretch and on to its slice, tried over all 40,320 assignments. A
lockup latch stands at every change of domain, as before. A
synchronizer's first stage that would end a run of its domain trades
places with the flop before it.

The 61 ``hclk`` flops went through three places.

* At the end of chain 2, after its slice, the last of them drove
  ``scan_out[2]``. Sign-off's crossing check found
  ``u_ahb_slave.size_word_reg`` to ``scan_out[2]`` as a crossing from
  ``hclk`` to ``clk`` in func and mbist, since the scan outputs are
  timed against ``clk`` there and have no scan mux to close.
* At the head of chain 7, behind ``scan_in[7]``, the crossing check
  passed, but after the tree ``scan_in[7]`` to
  ``request_address[11]_reg`` missed the flow's setup by 156.8 ps. The
  port's input delay counts the ``clk`` tree's 567 ps of latency, while
  the 909 ps bound from ``clk`` to ``hclk`` ignores latency.
* After the first gating domain of chain 7's segment (47 flops), the
  ``hclk`` flops take the chain from ``clk`` flops and hand it back to
  ``clk`` flops through lockup latches. Both checks pass.

The order stays segment first and then slice. With the slices first,
the scan stage missed setup by up to 247.5 ps (TNS -814.3 ps), on the
hops from ``scan_in[3]`` to slice 3 (-161.2 ps) and from the segments
to ``scan_out[3]`` to ``scan_out[5]``, since six scan inputs stand at
the south end of the west edge and four scan outputs in the control
channel.

Slice scan inputs
=================

The RTL ties every slice's ``scan_in`` low, so no chain order drives
the 32 inputs as the RTL does. With the slices first, each slice's
``scan_in[0]`` took ``scan_in[K]``, and ``equiv`` still found all 32
different. A slice reads those inputs only behind scan muxes that
``scan_en`` closes, which the slice's own ``equiv`` and ``rtl`` prove
with them free, so the top's ``[[inserted]]`` entry holds
``u_slice_*/scan_in`` low besides ``scan_en``.

Sign-off reads a scan-stage database once the final stage's plain scan
names are given to it: on the raw database its Verilog reader stopped
on a scan enable buffer named like its net. The names were set by a
copy of that part of ``flow/final.tcl`` outside the repository, and a
scratch configuration outside the repository named that database as
``files.odb`` with the committed settings. ``signoff run --only
crossings,equiv,rtl,structure`` and then ``--only gatesim`` gave the
next results.

===========  ===================================  =======================
Check        Before                               After
===========  ===================================  =======================
equiv        macros: 32 of 1,448 inputs differ    6 of 6 items, 1,448 of
                                                  1,448 macro inputs
rtl          macros: 32 of 1,448 inputs differ    6 of 6 items
crossings    chain 2 ends on the synchronizer's   12 of 12 items, with
             first stage, 4 items fail            no scan entry
structure    not run                              7 of 7 items,
                                                  87 latches listed
gatesim      not run                              24 of 24 items, every
                                                  bench run on both
                                                  netlists
===========  ===================================  =======================

The before column is the same check on the scan stage of the unchanged
script, which ends chain 2 on the synchronizer's first stage that the
global routing stage swaps later.

Scan shift simulation
=====================

``make scan-sim-top`` ran on the netlist that ``make scan-netlist``
wrote from the named scan-stage database, with the stage's
``reports/scan_order.txt`` and the final slice netlist, and gave
``SCAN PASS: 8 chains`` (6,487 flops each, inverted, 32,820 bits
compared and 15 flops probed per chain). An inverter planted by
``tests/scan/plant_fault.py`` before the scan input of chain 7's 922nd
top flop turned that chain's polarity, and the same target with
``EXPECT_FAIL_CHAIN=7`` gave ``FAULT SEEN: chain 7 fails, the other 7
chains pass``.

Open
====

* Routing, the ECO and sign-off of a restitched top have not run, so
  routed hold on the new hops and the routed figures are unknown. The
  tree stage added 127 hold buffers more than on the earlier stitch, not
  traced to their hops.
* The ``hclk`` registers spread 103.4 ps at SS after the tree, against
  74.2 ps on the earlier stitch, which is not traced to its sinks.
* Chain 0's segment lies in the south band and feeds slice 0 at the
  north end, a hop of about 400 um that the scan stage repaired to
  +112.8 ps of setup. Only one of the eight stretches lies in the north
  band.
* The global routing stage still runs its swap of segment ends on a
  synchronizer, whose comment names chain 2. On this stitch it finds
  none.
