==========================================
Run record: second routing pass of the top
==========================================

.. sectnum::

Result
======

The top is routed a second time from the clock tree of the first pass,
with its hclk reset synchronizer whole, a lockup latch where scan chain
2 leaves it for slice 2, and the final slice's views. Gate simulation,
power and the four-state and memory BIST simulations now pass on the
final netlist. Global routing leaves 1 unit of overflow. Hold at the top
stays unrepaired, since each hold buffer costs about 4 s in the global
router, and it reads worse with the final views, whose fast clock
insertion is 32 ps shorter than the tree was balanced for. The router
again stops after four iterations with 14,173 violations, 12,337 of
them where the north band meets the spine, and the sign-off run ends
with ``SIGNOFF FAIL`` and 12 checks open.

What changed from the first pass
================================

The second pass starts again from the top's clock tree database of the
first pass (``5_cts.odb``) and changes four things in the global routing
and route stages.

* The scan swap at the hclk reset synchronizer moves only the scan input
  at the end of chain 2's hop (commit 67e3dee), so the second stage is
  fed from the first again. Where the hop leaves for slice 2, whose
  chains run on clk, it now puts a lockup latch on hclk,
  ``scan_lockup_u_reset_sync_hclk_synchronized_n_reg``, between the
  second stage and slice 2's ``scan_in[0]`` (commit fb4c1e1). Sign-off
  lists that hop as a crossing of scheme ``other`` in func and mbist,
  where ``scan_en`` closes the slice's scan mux.
* The top reads the final slice's hand-off views. ``make`` now builds
  the top on them from its floorplan on (``SLICE_ABSTRACT_SOURCE =
  6_final.odb``). This pass reads them from the global routing stage
  on, since the database before it was placed on the early abstract.
* The early abstract's obstructions on M1 to M6 start at 1.057 um above
  the slice's lower edge, and the final LEF's at 0.445 um. The routed
  slice has 33 wires on M2, 26 on M3 and 1 on M4 between them, at
  about 0.93 um. The route stage puts a blockage over each such strip
  of every slice, 48 in all, before detailed routing.
* ``global_route -start_incremental`` had set the congestion iterations
  back to 50, which every reroute of the repair then ran over the
  allowed overflow. The stage now gives it one.

Global routing stage
====================

The first run of the stage put the slice-edge blockages in before
global routing. Its 48 strips took 16,000 to 21,000 units of resource
from each of M2, M3 and M5, and after 30 extra iterations the router
left 41 units of overflow, 12 on M4 and 29 on M6. All of it lay in the
column of cells at x = 100.89 to 101.46 um, along the spine edge of the
west slices' pins, over the whole height of the slice rows. Without the
blockages the router left 1 unit. The blockages therefore go in at the
route stage, where the detailed router keeps its wires out of them.

The second run's hold repair at the top, with one congestion iteration
a reroute, placed 138 buffers in 40 rounds and 4 minutes, against 4,605
endpoints below the 10 ps margin. A stack sample showed the time in the
global router's maze stage (``FastRouteCore::mazeRouteMSMD``), which
each hold buffer calls through the repair's parasitic update over the
whole grid. The run was stopped, and the top leaves hold repair out
again (commit c8037c6).

The third run (commit c8037c6, 8 threads) took 23 minutes, 16 of them
in global routing. Its report ``route_global_timing.txt`` reads as the
next table gives, beside the first pass.

=================================  ===============  ===============
Figure                             First pass       Second pass
=================================  ===============  ===============
Setup WNS at SS, after routing     -116.0 ps        -324.9 ps
Setup WNS at SS, after repair      met              met
Hold WNS at FF                     -95.3 ps         -166.3 ps
Hold TNS at FF                     -94,018.8 ps     -82,279.4 ps
Overflow                           3 units          1 unit
=================================  ===============  ===============

The setup repair inserted 4 buffers, resized 70 cells, 54 of them to
another threshold voltage, and cloned 2. The worst setup path before it
ended at ``request_wdata[0]_reg``.

Hold at the top
===============

Read with the final slice's views, the top's hold at FF on placement
estimates is -32.7 ps, against +19.2 ps after the tree with the early
views. The slice's fast view gives its clock pin a shortest insertion
of 101.1 ps, against 133.2 ps in the early view, while the longest
stays at 192.9 ps. The slice's outputs thus reach the top's registers
32 ps sooner than the tree was balanced for. A tree built on the final
views, as ``make`` now does, is needed for the top's hold.

A probe on the stage's database timed the global routes at FF in a
session of its own (1 thread). It found hold at -162.4 ps and 786
endpoints below zero, most of them a few picoseconds short, as the next
table gives. Scan inputs are among them, since the flow's constraints
leave ``scan_en`` free.

==============================  =========  ===========
Endpoints                       Count      Worst
==============================  =========  ===========
Spine pipes                     597        -21.3 ps
Raster and depth ports          116        -13.3 ps
Register block                  34         -11.8 ps
AHB slave and request           5          -162.4 ps
AHB outputs                     34         -88.8 ps
==============================  =========  ===========

The worst paths lie on the hclk tree. The repair buffer ``wire5997``
stands in the west channel at (65.9, 150.7) um and clocks
``request_address[8]_reg`` at (7.8, 46.0) um. Its global route runs
east into the spine, down the spine and back west along the south band,
362.5 um of guides for about 110 um of distance, and the register's
clock pin sees 593 ps of slew and 178 ps of wire delay. The port budgets
of the AHB outputs take their clock from that register, so the read data
outputs miss hold by 88 ps behind it. It is the same pattern as the
register block's clock gates in the first pass: the tree's branch
buffers stand in the channels and the router takes a clock net round
the slices instead of over them on M7.

Detailed routing
================

The route stage of commit c8037c6 ran from the stage above at 14
threads (hand run of the make recipe). It put in the 48 slice-edge
blockages and stopped the router after its iteration 3, the fourth, as
in the first pass. Its iterations went as the next table gives, beside
the first pass.

=========  ===========  ===========  ===========  ===========
Iteration  First pass   Time         Second pass  Time
=========  ===========  ===========  ===========  ===========
0          46,571       33.2 min     65,273       24.4 min
1          20,897       41.4 min     20,651       32.0 min
2          20,981       21.4 min     21,269       17.2 min
3          13,342       36.4 min     13,998       32.7 min
=========  ===========  ===========  ===========  ===========

Pin access took 5.4 minutes and the router 106.5 minutes, at a peak of
27.1 GB. The route stage's summary reads as follows.

::

   Global routing overflow                   1
   Router violations                     14173
   Antenna violations                        0
   Wire length                         1051257 um
   Detailed routing time                 113.0 min

The blockages and the final slice views changed neither the count nor
the place of the violations. Of the 14,173 in ``route_drc.rpt``, 12,337
lie between x = 100 and 160 um and y = 480 and 514 um, where the north
band meets the spine, 5,661 of them in the 20 um square at (120, 480).
The south band holds 766, most at the spine's south end. By rule, the
largest groups are end-of-line keep-out on M2 (2,507), M4 (1,917) and
M3 (1,229), and shorts on M2 (1,648), M4 (829) and M3 (778). The
north band's cells stand at 50 to 60% of the area in the rows just
above the spine's mouth and at 75 to 88% in the rows along the die's
north edge (10 um bins on the first pass's global stage database, whose
placement this pass shares), while the
spine's rows below the mouth hold under 25%. The global router sees
that area with 1 unit of overflow, so its capacity model does not
account for what the router then finds there. The junction needs more
room for the raster crossbar's turn into the spine, or fewer cells in
it, before the next pass.

The pictures below show the routed top, drawn from the stage's DEF by
``flow/layout_image.py``, first as it is and then with the router's
violations in magenta.

.. image:: img/hz_top_route_second.png
   :width: 240
   :alt: routed top of the second pass

.. image:: img/hz_top_route_second_drc.png
   :width: 240
   :alt: router violations of the second pass at the north end of the spine

Final database, GDS and sign-off
================================

The routed timing stage extracted SS and FF with the kit's rules, and
the ECO stage took the routed database through unchanged, with 3,477
nets of router violations in it. Its report reads as follows.

::

   Before ECO, extracted                      WNS           TNS   Worst slack
   Setup, SS                             -60.1 ps     -595.7 ps      -60.1 ps
   Hold, FF                             -158.1 ps  -130563.3 ps     -158.1 ps
   Hold, SS                             -151.0 ps    -2777.3 ps     -151.0 ps

At SS the port registers stand up to 60.2 ps from the mean arrival of
577.8 ps, and at FF up to 53.1 ps from 375.7 ps. The scan chain report
of the route stage finds no fault in the eight chains, and chain 2 now
ends on the synchronizer's second stage with 8 lockup latches. The
final stage and the GDS stage ran clean, and the GDS stage's own check
passed with the eight slices placed from the DEF.

``signoff run signoff/hz_top.toml -j 12`` ran on the final database and
GDS with the final slice's views and GDS. Its checks stand as the next
table gives.

===========  ========  ==========================================================
Check        Result    What failed
===========  ========  ==========================================================
lock         pass
size         pass
design       pass
structure    pass
bench        pass
coverage     pass
mutants      pass
placement    pass
grid         pass
parasitics   pass
corners      pass
sdc          pass
exceptions   pass
constrained  pass
gatesim      pass      only its pending row, which no longer fails
power        pass      the same
crossings    open      the ``other`` entry for hresetn in the shift mode matches no
                       crossing, since the check does not search that mode
equiv        open      the 32 slice scan inputs, which the stitch connects
rtl          open      33 AHB registers unmatched against the RTL, 6 whose next
                       states differ, and the 32 slice scan inputs
lvs          open      260 shorts, VDD to VSS among them
macros       open      12 obstruction layers differ from the final slice LEF
electrical   open      809 pins over the slew limit at SS, worst 851.9 ps, and 2
                       over the capacitance limit
slack        open      setup -55.4 ps at SS on 28 endpoints, hold -158.1 ps at FF
                       on 1,799, in every mode
clocks       open      port registers up to 149.6 ps from the mean arrival at SS
                       (clk) and 148.0 ps (hclk), 66 clock pins over 60 ps of slew
                       at TT, worst 591.9 ps at ``request_address[8]_reg``
ir           open      3.18% on VDD and 3.63% on VSS against 1.8%, both at the
                       north junction
drc          open      18 of 21 rule groups, most markers at the north junction
routing      open      14,061 markers in 35 rule groups, no open net
levels       pass
goals        pass
record       open      no signed-off row for the top in ``runs/signoff.csv``
===========  ========  ==========================================================

The gate-level simulations pass on the final netlist now that the hclk
reset synchronizer is whole, and so does the power check on the
sustained workload. The ``crossings`` check's one failure is the entry
that lists the test mode's reset bypass of hresetn in the shift mode,
which this version of sign-off does not search. The same entry for
rst_n passes, for a reason that the report does not give. A run of
``crossings`` alone with the hresetn entry removed passed all 13 items,
and the entry is removed. The shift mode's reset bypass stays timed by
the shift constraints' maximum delay from hresetn.

The ``rtl`` check's unmatched registers are the 32 AHB read data
registers, which bear the names of the ports that they drive, and the
request flag. Its six differing registers are ``ahb_hreadyout``,
``ahb_hresp``, ``request_wdata[0]`` and ``[1]`` and
``u_ahb_slave.phase[1]`` and ``[2]``. The ``equiv`` check, which
compares the final netlist with the synthesized one, finds only the
slice scan inputs, so the difference lies between the RTL and
synthesis. Its cause has not been traced. The first pass's record put
the same failure, 40 registers, down to the broken synchronizer. With
the synchronizer whole, 39 remain.

The ``drc`` check ran its deck on 250 of the die's 1,248 windows, as
sign-off draws them. Its markers lie at the north junction, such as
M4.S.2 at (145.36, 501.90) um, where the router left its violations.

Flat timing of the routed top with the eight slices (``make flat-sta``
on sign-off's netlists and SPEF) reads as follows.

=====  ======  =====  ==========  ============  =========  ======
Mode   Corner  Check  WNS ps      TNS ps        Violating  Result
=====  ======  =====  ==========  ============  =========  ======
func   SS      setup  -29.2       -247.2        17         FAIL
func   FF      hold   -158.1      -133,175.7    2,103      FAIL
shift  SS      setup  0.0         0.0           0          PASS
shift  FF      hold   -158.1      -1,535.0      110        FAIL
mbist  SS      setup  -29.2       -247.2        17         FAIL
mbist  FF      hold   -158.1      -133,175.7    2,103      FAIL
=====  ======  =====  ==========  ============  =========  ======

At FF in func, paths into the slices keep +24.2 ps of hold, and paths
out of them miss by 38.9 ps, as the final slice view's shorter fast
insertion predicts. The worst misses lie between the top's own
registers.

``make targets-top`` on the final database passes the SLVT share
(9.5%, 6,471 of 67,807 instances) and the plain channels (11.95 um at
most), and fails on the port registers, 60.2 ps from the mean at SS
and 53.1 ps at FF against 30 ps. ``make ir-summary`` had stopped on the
top's IR result, since its pattern for the slice instances also matched
the tie cells that synthesis names after them, such as ``u_slice_0_20``.
With the pattern fixed, it reads a flat sum of 13.92 mV on VDD and
17.06 mV on VSS, 17.40 and 21.33 mV at 1.25 times the workload's power,
against 21.00 mV, so VSS fails. Its fault target still fails the
planted drop.

The four-state simulation of the final netlists (``make xsim``) sent
800 fragments and received 799, with no control output unknown. The
memory BIST simulation (``make mbist-sim``) passed all 32 macros and
named slice 5, macro 2 for the planted fault. The scan shift
simulation (``make scan-sim-top``) passed all eight chains.

Not checked
===========

The items below were not checked or not done in this pass.

* Hold at the top is not repaired, and the tree was not built again on
  the final slice views, which ``make`` would now do from the floorplan.
* The top's database keeps the slice master of the early abstract, and
  the route stage's blockages stand in for the final LEF's obstructions.
  Whether the router's wires came near the slices' low wires was not
  checked otherwise than by sign-off's ``lvs`` and ``drc``.
* The ECO reroutes nothing, so the router's violations and the timing
  stand as routed.
* The ``rtl`` check's unmatched AHB registers were not traced.
* The DRC markers were binned by place from ``route_drc.rpt`` with a
  short script outside the repository, and the hold paths were grouped
  by a probe outside it.
* Make ran none of these stages. Each was run by hand from its make
  recipe, and a clean rebuild has not reproduced them.
