============================================================
Run record: slice sign-off with final names, before the ECO
============================================================

.. sectnum::

Result
======

``signoff run signoff/hz_slice.toml -j 3`` ran every check on the slice
in a scratch checkout of commit ed58106. The routed database of the run
record Slice scan, clock tree and routing stood in for the ECO's output,
so this run shows the final stage's renames and nothing of the ECO. The
final database, netlists and SPEF came from ``flow/final.tcl`` and the
GDS from ``flow/gds.py`` of that commit. The run took 43 minutes at
three cores.

The renames closed the parasitics item, and with it the power and IR
runs that it had stopped. The three checks read FAIL only because the
open list still named them, and those rows are gone. The routing and
electrical items stay open, since this database has no ECO.

The checks compare with the first full run as follows.

==============  ==================  ===================================
Check           First full run      This run
==============  ==================  ===================================
parasitics      8 nets unannotated  every loaded net annotated
power           not run             17.6 mW at TT on the sustained run,
                                    11.0 mW of it in the four macros
ir              not run             0.52% (3.67 mV) worst static drop
routing         1 M2 spacing        1 M2 spacing (no ECO)
electrical      8 clock gate slews  8 clock gate slews (no ECO)
slack           +13.0 / +3.9 ps     +13.0 ps setup SS, +3.9 ps hold FF
drc             pass                pass, 0 judged markers, 36 of 121
                                    windows
lvs, equiv      pass                pass
gatesim, rtl    pass                pass
==============  ==================  ===================================

Other figures of the run: port registers 19.4 ps from the mean arrival,
insertion delay 313.5 ps at SS, clock slew 28.5 ps at TT, 23,456 placed
cells, 3,561.6 um2 of cell area, 140.5 mm of wire, mutants 93.3% (all)
and 95.0% (control).

Own checks on this netlist
==========================

The final netlist of this run also went through the own simulations,
with the top's synthesized netlist around it where a top is needed.

* ``make mbist-sim``: all 32 macros pass, and a stuck bit planted in
  slice 5, macro 2 shows as ``MBIST_MAP 0x00400000`` and
  ``MBIST FAILING slice 5 macro 2``.
* ``make xsim``: no control output unknown after reset, 800 fragments
  sent and 799 received in the window.
* ``make scan-sim-slice``: all four chains of 1,161 flops shift through.

Not checked
===========

The lock comparison did not run in the scratch checkout. No row went
to ``runs/signoff.csv``. The ECO's hold margin, its clock gate upsizing
and its reroute of the M2 spacing are not in this database, and the
ECO run on the main build had not ended when this record was written.
