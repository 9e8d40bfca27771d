============================================
Run record: slice rebuilt by make from empty
============================================

.. sectnum::

Result
======

``make THREADS=12 slice-global`` and then ``make THREADS=12 slice-gds
slice-views`` built the slice from an empty build folder with the flow
of commit 0e47454, from synthesis through the ECO to the GDS and the
hand-off views. No stage was run by hand. The stages took 70 minutes
together, and 76 minutes from first to last with the pause between the
two make runs. ``signoff run signoff/hz_slice.toml -j 6 --out
build/signoff/hz_slice`` on its outputs then gave ``SIGNOFF PASS`` with
28 checks passed in 483 s.

The build reproduced the signed-off slice of the run record Slice ECO
on the routed database, whose stages had partly been run by hand. The
routed wire length, the router's counts, the ECO's repair and every
sign-off figure came out the same.

Stages
======

The stages took the times of the next table, read from the start and
end of each stage's log.

=================================  ===========
Stage                              Minutes
=================================  ===========
Synthesis to placement             1.8
Scan, clock tree, global routing   1.6
Detailed routing and extraction    36.3
Routed timing, SS and FF           1.0
ECO                                27.3
Final database and GDS             1.2
Views, one corner a session        1.0
=================================  ===========

The router's iterations left 9,198, 1,600, 1,120, 27, 3 and 3
violations and then the one at the notch, which stood through the
remaining iterations as before. The stage's summary reads as follows.

::

   Global routing overflow                   0
   Router violations                         1
   Antenna violations                        0
   Wire length                          140456 um
   Detailed routing time                  35.9 min

The ECO upsized the eight table macro clock gates, added 34 hold
buffers, laid one temporary obstruction strip at the notch and rerouted
69 nets. Its router needed seven iterations (672, 564, 568, 11, 4, 4
and 0 violations).

::

   After ECO, extracted                       WNS           TNS   Worst slack
   Setup, SS                               0.0 ps        0.0 ps       12.1 ps
   Hold, FF                                0.0 ps        0.0 ps        9.2 ps
   Router violations                         0
   Detailed routing time                  26.0 min

.. image:: img/hz_slice_route_rebuild.png
   :width: 300
   :alt: routed slice rebuilt by make, notch at the north-west

Routing time
============

The earlier runs of these stages took far longer, as the next table
gives. The router's CPU time in this run was 5 hours 38 minutes over
12 threads, 9.7 times its elapsed time. At eight threads with the same
scaling the detailed routing stage would take about 42 minutes, not
165. The earlier runs therefore lost their time outside the router's
own work, most likely to other runs on the same machine, which this
record cannot confirm since their machine is gone.

=================================  ===============  ===============
Run                                Route stage      ECO routing
=================================  ===============  ===============
Earlier runs, 8 and 6 threads      164.9 min        100.8 and 143.6 min
This run, 12 threads               35.9 min         26.0 min
=================================  ===============  ===============

Sign-off
========

The sign-off run passed every check, as the next lines of its output
give in part.

::

   PASS  lvs          7 of 7 items passed, 62 s
   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        54 of 54 items passed, 132 s
   PASS  routing      5 of 5 items passed, 166 s
   PASS  ir           2 of 2 items passed, 411 s
   PASS  drc          3 of 3 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures give setup slack +12.1 ps at SS, hold slack +9.2 ps at FF,
140,560 um of wire, a cell area of 3,564.2 um2 and 17.6 mW on the
sustained run. The DRC deck ran on 36 of the die's 121 windows.

Not checked
===========

The run was not repeated at another thread count, so the cause of the
earlier slow routing is inferred from the CPU time, not measured. The
top was not built in the same make run, since the top's stages follow in
the run record of the fourth routing pass of the top.
