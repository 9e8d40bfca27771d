===================================================
Run record: make signoff from a clean checkout
===================================================

.. sectnum::

Result
======

``make THREADS=12 signoff`` ran once, in a fresh clone of commit
1c358db with an empty build folder, and rebuilt both levels from the
RTL to GDS, ran ``signoff run`` at each level and then every own check.
No stage was run by hand. The run took 3 hours 59 minutes at a peak of
26.1 GB and ended with ``signoff: failed: flat-sta ir-summary``. The
top's sign-off step counts as passed there, since ``SIGNOFF OPEN`` exits
with 0 once every failed check is on the pending list. The top is not
signed off.

The slice gave ``SIGNOFF PASS`` with 27 checks passed. The lock check
had nothing to compare in the clone, which has no lock beside it, so
it counts as not applicable here and passes in the working tree (28
passed in the run record Slice rebuilt by make from empty). The top
gave ``SIGNOFF OPEN`` with 20 checks passed. Every check that failed
there is on the pending list, which is why the verdict is no longer
``SIGNOFF FAIL`` as in the run record Fourth routing pass of the top.

The router's counts, the sign-off figures and the own checks' figures
of both levels came out as in the separate make runs of the run records
Slice rebuilt by make from empty and Fourth routing pass of the top. The
top's router gave the same counts at 12 threads as at 14, in 53.0
minutes against 50.9.

Stages
======

The stages took the times of the next table, read from the start of
each stage's log and the start of the next.

=====================================  ===========  ===========
Step                                   hz_slice     hz_top
=====================================  ===========  ===========
Synthesis to placement                 2.0 min      11.3 min
Scan, clock tree, global routing       1.8 min      15.2 min
Detailed routing and extraction        35.3 min     53.0 min
Routed timing, SS and FF               1.2 min      3.8 min
ECO                                    29.3 min     2.2 min
Final database and GDS                 1.5 min      4.5 min
Views, one corner a session            1.3 min      none
``signoff run``, -j 12                 5.4 min      37.5 min
=====================================  ===========  ===========

The top's ECO stage takes the routed database through unchanged, as the
flow does since the trial in the run record Fourth routing pass of the
top.

Slice
=====

The router left 9,198, 1,600, 1,120, 27 and 3 violations in its first
iterations and then the one at the notch. The ECO added 34 hold
buffers, upsized the 8 table macro clock gates and rerouted 69 nets,
with no router violation left. The routed picture is byte for byte the
one of the run record Slice rebuilt by make from empty. Sign-off read
the following.

::

   SIGNOFF PASS hz_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: ... cell_area_um2=3564.2 wire_length_um=1.4056e+05 power_mw=17.609 period_ns=0.909
            setup_slack_ns=0.012144 hold_slack_ns=0.009217 timed_endpoints=29528

Top
===

The tree held the port registers within 19.7 ps of the mean with 4,579
hold buffers, global routing left no overflow, and the router stopped
after four iterations with 42,823, 17,319, 15,388 and 7,731 violations.
The wire length was 1,018,420 um.

.. image:: img/hz_top_route_make_signoff.png
   :width: 300
   :alt: routed top of the make signoff run, slices in two columns about the spine

Sign-off read the following.

::

   OPEN  equiv        5 of 6    32 slice scan inputs differ from the synthesized netlist
   OPEN  rtl          5 of 6    the same 32 inputs against the RTL
   OPEN  lvs          6 of 7    326 shorts, VDD to VSS among them
   OPEN  electrical   1 of 19   410 pins over the slew limit at SS, worst 743.9 ps
   OPEN  slack       34 of 45   setup -55.3 ps at SS on 7 endpoints, hold -13.7 ps at FF on 9
   OPEN  drc          3 of 19   16 rule groups, most markers at the north junction
   OPEN  ir           0 of 2    2.806% on VDD and 3.617% on VSS against 1.8%
   OPEN  routing      4 of 39   7,669 markers
   OPEN  record       0 of 1    no signed-off run in runs/signoff.csv
   SIGNOFF OPEN hz_top (not signed off): 20 passed; open: equiv, rtl, routing, ir, drc, lvs, slack, electrical, record

Own checks
==========

The own checks ran on the final netlists, databases and sign-off
parasitics of this run in 33 minutes, 25 of them in flat timing. Their
results follow.

=====================  ======  =============================================
Check                  Result  Figures
=====================  ======  =============================================
``xsim``               pass    800 fragments sent, 799 received, ready after
                               136 cycles, no control output unknown
``mbist-sim``          pass    clean run done after 1,704 cycles, planted
                               fault reported as slice 5, macro 2
``scan-sim-slice``     pass    4 chains of 1,161 flops
``scan-sim-top``       pass    8 chains, longest 9,303 flops
``flat-sta``           fail    setup -55.3 ps at SS on 13 endpoints in func,
                               hold -14.2 ps at FF on 34 in func and mbist,
                               -13.4 ps on 2 in shift
``targets-slice``      pass    SLVT 12.8%, port registers 16.2 ps SS and
                               12.0 ps FF
``targets-top``        pass    SLVT 10.8%, channels at most 11.95 um, port
                               registers 19.6 ps SS and 22.7 ps FF
``ir-summary``         fail    VSS 21.27 mV at 1.25 times the workload's
                               power against 21.00 mV, VDD 17.32 mV
=====================  ======  =============================================

Open
====

* The top is not signed off. Its open items are those of the run
  record Fourth routing pass of the top, and ``signoff/pending`` lists
  them with their figures.
* The lock check had no lock to compare in the clone and was not
  applicable there.
* The run shared the machine with other work on its remaining three
  cores, so its times are an upper bound for 12 threads.
