=================================================
Run record: top ECO with the routed wires kept
=================================================

.. sectnum::

Result
======

The ECO trial of the run record Fourth routing pass of the top rerouted
the 2,596 nets of router violations and left 12,315 violations against
the route stage's 7,731. This probe kept those nets' wires and rerouted
only the nets that the repair changed. The repair met setup and hold on
global routes, but the router went on past 38,000 violations in its
first iteration and stopped three times on pins without an access
point. The run was stopped after 49 minutes, and the top's ECO stage
still passes the routed database through.

Probe
=====

The probe ran the ECO stage of commit 17bbd09 by hand on the routed top
of the run record Make signoff from a clean checkout, at 14 threads,
with these edits to a copy of the stage script.

* The top is repaired instead of copied through.
* The wires of the nets with router violations are kept.
* Hold repair may add buffers up to 1% of the cells. At 0.3% it stopped
  with RSZ-0060 after 190 buffers.
* The incremental global routing allows congestion, no temporary
  obstruction strip is laid, and the router stops after iteration 3.

Repair
======

On the extracted wires of the route stage, hold read -81.4 ps at SS
before the repair, most of it on scan inputs whose port buffer nets the
SPEF names with escaped brackets, so that they are timed without wires.
The repair went as the next table gives.

=========================  ==================  ==================
Step                       Before              After
=========================  ==================  ==================
Setup, SS, 15 endpoints    -51.9 ps            +5.4 ps
Hold at the repair         -81.4 ps            +10.0 ps margin
Cells changed              none                2 buffers, 18 resized,
                                               203 hold buffers
=========================  ==================  ==================

The 241 new and resized cells moved by at most 13.0 um in legalization.

Detailed routing
================

The router's first iteration covers the whole die, not only the changed
nets, and it counted the markers of the kept violations as it went.
Three times it stopped on a scan enable pin without an access point,
and the stage destroyed that net's wires and started again, each time
after its pin access step of about two minutes.

::

   [ERROR DRT-1231] Pin u_reg_block.counter\[706\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin depth1_data\[94\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin g_spine\[4\].u_landing_buffer.in_data\[126\]_reg/SE does not have access point

Its count, printed at each tenth of the die, rose through the four
starts as the next lines give, and stood at 47,163 when the run was
stopped halfway into the fourth start.

::

   start 1   0 3,227 8,140
   start 2   8,140 11,373 16,286 17,120 17,120 19,402 21,896
   start 3   21,896 25,129 30,045 30,879 30,879 33,186 35,680 38,177
   start 4   38,177 41,410 46,326 47,163 47,163

Open
====

* No routed ECO database exists for the top. Keeping the wires does
  not keep the router's work to the changed nets, so an ECO at the top
  waits for a routing pass with far fewer violations at the north
  junction (run record Density cap at the top's north junction).
* The escaped scan port buffer nets still go untimed in the ECO's
  session, which leaves most of its hold figure in doubt.
* The counts above are the router's running totals across the starts.
  The run did not reach the end of an iteration, so no count of
  iteration 0 alone exists.
