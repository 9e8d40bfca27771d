=================================================
Run record: first full sign-off run of the slice
=================================================

.. sectnum::

Result
======

``signoff run signoff/hz_slice.toml -j 4`` ran every check on the slice
of the run record Slice scan, clock tree and routing. The final database
and GDS came from ``flow/final.tcl`` and ``flow/gds.py`` as committed in
e759503, with the routed database passed through the ECO stage
unchanged, since that version of the ECO looked at timing alone. The run
took 35 minutes, most of it in DRC and the gate simulations.

The checks came out as in the next table. A check marked "passes" failed
in this run only on a row of the open list that it no longer needed,
and that row has been removed.

==============  ===============  ===================================================
Check           Outcome          Figure or cause
==============  ===============  ===================================================
design, bench   pass             16 bench items, sustained 4.0, random 3.14
coverage        pass             100.0% lines, 98.8% branches (in ``make ci``)
gatesim         passes           synthesized and final netlists, every start
size            pass             21,715 synthesized cells of 52,000 planned
equiv, rtl      passes           compared with ``scan_en`` = 0
structure       open, then pass  90 lockup latches were not listed; listed since,
                                 and ``--only structure`` then passed
crossings       passes           no crossing in the slice
placement       passes
macros, grid    passes
antenna         passes           the kit has no antenna rules
drc             passes           the GDS is the database's
lvs             passes           metal traced to the cells' pins, no deck
corners, slack  passes           setup +13.0 ps, hold +3.9 ps, every mode
clocks, sdc     passes
constrained     passes
exceptions      passes           7 exceptions
routing         open             one M2 spacing, ``u_plane_eval.corner_depth[22]``
                                 against the notch obstruction at (50.713,
                                 59.553) um
electrical      open             8 macro clock gates at 382 ps slew against 320 ps
parasitics      open             8 nets around ``scan_in_buffer[0..3]`` without
                                 parasitics
power, ir       open             not run, since the parasitics did not fit the
                                 layout
record          open             no row in ``runs/signoff.csv``
==============  ===============  ===================================================

Causes and fixes
================

The four open layout items have three causes. The router left one
spacing violation, which ``route.tcl`` stopped on. The ``ICGx1`` gates of
the table macros drive the macros' clock pins too slowly. The scan
stitch named its input buffers and their nets with a bus index, which
the SPEF writes escaped, so eight nets lost their parasitics and the
power run refused the SPEF.

::

   fail SS: 8 of 23863 loaded nets have no or partial parasitics
   (unrouted or open?): scan_in_buffered[0], scan_in_buffered[1], ...
   error run: the parasitics do not fit the layout (net scan_in_buffer\[1\] not found)

The ECO stage now reroutes every net that the router left with a
violation and gives a slow macro clock gate the next drive strength
(``ICGx2``), and the route stage leaves the violations to it.
``flow/final.tcl`` renames the scan input buffers and their nets without
the index, and renames each net that shares its name with an instance.
An ECO run with these changes was in detailed routing when this record
was written, so none of the fixes has been seen in ``signoff run``.

Not checked
===========

This run used a scratch checkout whose open list still held the rows of
the trial netlist, which is why most passing checks read FAIL. No run is
recorded in ``runs/signoff.csv``. The top has not been through
``signoff run`` beyond its bench, coverage, mutants and gate simulation
of the synthesized netlist.
