============================================
Run record: slice ECO on the routed database
============================================

.. sectnum::

Result
======

``make THREADS=8 -o build/hz_slice/6_route.odb slice-eco`` ran
``flow/eco.tcl`` of commit e2bbcb7 on the routed slice of the run record
Slice scan, clock tree and routing. The ECO upsized the eight table
macro clock gates, added hold buffers to a 10 ps margin at FF and
rerouted every touched net. Its detailed routing took 100.8 minutes and
left the one router violation that it was meant to remove.

The ECO's own report reads as follows.

::

   Before ECO, extracted            WNS           TNS   Worst slack
   Setup, SS                     0.0 ps        0.0 ps       13.0 ps
   Hold, FF                      0.0 ps        0.0 ps        3.9 ps
   After ECO, extracted
   Setup, SS                     0.0 ps        0.0 ps       12.2 ps
   Hold, FF                      0.0 ps        0.0 ps        9.2 ps

   Clock gates upsized                       8
   Cells added or resized                   42
   Nets rerouted                            69
   Router violations                         1
   Detailed routing time                 100.8 min

Hold at FF fell short of the 10 ps margin by 0.8 ps on the extracted
wires, since repair saw only the global routes of the changed nets.

Router violation
================

The remaining violation is an M2 spacing between a wire of
``u_plane_eval.corner_depth[22]`` and the notch's routing obstruction.

::

   violation type: Metal Spacing
     srcs: obstruction ... net:u_plane_eval.corner_depth\[22\]
     bbox = (50.7060, 55.2600) - (50.7190, 55.2780) on Layer M2

The obstruction ends one site (0.054 um) inside the L's inner edge, and
a cell beside that edge has its pin access there. Rerouting the net
through 64 router iterations did not clear it. A cure moves the cell, or
keeps cells a few sites from the notch's edge in the floorplan. The
obstruction is the neighbour's keep-out and draws no shape in the GDS,
so DRC does not see it.

Runs
====

The first attempt of this stage was lost at the end of its 125 minutes
of detailed routing, since ``flow/eco.tcl`` was edited while the run was
reading it, and OpenROAD read the changed lines (``invalid command name
"}"``). The stage now writes its database with any router violation
left for sign-off's routing check, instead of failing on it.

Not checked
===========

The reason for the slow detailed routing of the slice, about 30 minutes
for each of the first iterations at eight threads on 25,000 cells, has
not been traced.

Sign-off
========

``signoff run signoff/hz_slice.toml -j 6`` then ran every check on the
final database, GDS and hand-off views that ``make slice-gds
slice-views`` built from this ECO. It ended ``SIGNOFF OPEN``: 26 checks
pass, and routing (the one router violation) and record are open.

::

   OPEN  routing      4 of 5 items passed, 722 s
   PASS  electrical   19 of 19 items passed, 679 s
   SIGNOFF OPEN hz_slice (not signed off): 26 passed; open: routing, record

The figures of the run compare with the run before the ECO (run record
Slice sign-off with final names, before the ECO) as follows.

===============================  ===============  ===============
Figure                           Before the ECO   After the ECO
===============================  ===============  ===============
Setup slack, SS                  +13.0 ps         +12.2 ps
Hold slack, FF                   +3.9 ps          +9.2 ps
Macro clock gate slew, SS        382 ps           within 320 ps
Electrical items passed          16 of 19         19 of 19
Router violations                1                1
Placed cells                     23,456           23,490
Cell area                        3,561.6 um2      3,564.2 um2
Power at TT, sustained run       17.6 mW          17.6 mW
Worst static IR drop             0.52%            0.52% (3.64 mV)
Port registers from the mean     19.4 ps          19.2 ps
===============================  ===============  ===============

The own simulations then ran on the final netlist of this run, with
the top's synthesized netlist around it where a top is needed.
``make mbist-sim`` passes on all 32 macros and names slice 5, macro 2
for the planted stuck bit (``MBIST_MAP 0x00400000``), ``make xsim``
finds no control output unknown after reset (800 fragments sent, 799
received in the window), and ``make scan-sim-slice`` shifts through all
four chains of 1,161 flops.

DRC judged no marker in the 36 windows that it drew, beside 23,286
markers in rules that stock blocks break too. No row went to
``runs/signoff.csv``, since the run is not a pass. The ECO wrote no
layout picture; the routed picture of the run record Slice scan, clock
tree and routing shows the same layout less 42 cells.
