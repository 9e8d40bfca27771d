==========================================
Run record: scan port budgets at the top
==========================================

.. sectnum::

Result
======

The top's flow SDC keeps the scan ports at half the ``clk`` cycle
(455 ps outside against 909 ps). The shift mode's budget of 5 ns at
100 MHz was tried in the flow and left out, because sign-off's func and
mbist modes time the scan ports at 909 ps as well, exactly as the flow
does. With the shift budget the tree stage no longer repaired
``scan_out[5]``, which then read -111.4 ps under the func constraints
against -42.3 ps with the flow's own. The flow SDC now says why the
scan ports keep the main clock's budget. Hold on the scan inputs is the
same under the flow's constraints as under func and mbist, and the
shift budget changed no hold buffer.

Sign-off modes
==============

The three sign-off SDCs give the scan ports the budgets of the next
table. ``signoff/hz_top.toml`` holds every port in every mode to at
least half the cycle of its delay's clock (``input_pct`` and
``output_pct`` of 0 and 50 under ``name = "*"``), so func and mbist
need at least 454.5 ps against ``clk`` on the scan ports.

=========  ==========  =========================  ==========================
SDC        ``clk``     ``scan_in`` input delay    ``scan_out`` output delay
=========  ==========  =========================  ==========================
func       909 ps      0 to 455 ps                0 to 455 ps
mbist      909 ps      0 to 455 ps                0 to 455 ps
shift      10 ns       0 to 5,000 ps              0 to 5,000 ps
flow       909 ps      0 to 455 ps                0 to 455 ps
=========  ==========  =========================  ==========================

Both paths exist in func and mbist. Each scan output follows the last
flop of a slice's chain, a working register whose output reaches the
port whatever ``scan_en`` holds. Each chain's first flop keeps its
scan input setup and hold checks under ``scan_en`` = 0. The top's
sign-off run of the run record Make sign-off from a clean checkout
(commit 1c358db) shows both at SS in func, with the same figures in
mbist.

::

   output setup  scan_out[5]  u_slice_5/scan_out[3]                    +81.1 ps
   output setup  scan_out[1]  u_slice_1/scan_out[3]                    +90.9 ps
   setup         scan_in[6] -> u_reg_block.counter[120]_reg/SI         +171.3 ps
   hold/func/SS  -0.013712 ns, scan_in[3] to g_spine[4].u_landing_buffer.entry_data[298]_reg/SI

``scan_out[5]`` was the second worst output of func at SS there, after
``rast3_ready`` at +67.4 ps, and met only because global routing had
repaired it. In shift the same path had +4,627.1 ps.

Timing sessions
===============

Each session read the top's tree checkpoint of the current flow
(``flow/cts_top.tcl`` at ``CORNERS="ss ff"``, 62,858 cells, 3,964 hold
buffers) with ``flow/setup.tcl``'s ``read_design``, estimated placement
parasitics and read the named SDC again, with both corners loaded. The
next table gives the worst slack of the scan ports in ps.

==============================  =========  =========  =========  =========
Figure                          flow       func       mbist      shift
==============================  =========  =========  =========  =========
Setup at SS, ``scan_out[5]``    -42.3      -42.3      -42.3      +4,511.2
Setup at SS, ``scan_out[3]``    +5.4       +5.4       +5.4       +4,559.0
Setup at SS, ``scan_in[7]``     +129.4     +129.4     +129.4     none
Hold at FF, ``scan_in[1]``      +10.3      +10.3      +10.3      +22.8
Hold at FF, ``scan_in[4]``      +13.6      +13.6      +13.6      +26.1
Hold at FF, ``scan_out[2]``     +143.2     +143.2     +143.2     +130.7
==============================  =========  =========  =========  =========

The flow, func and mbist gave the same slack on all 16 scan ports, in
setup at SS and in hold at FF and SS. Shift differs in hold by 12.5 ps
at FF and 11.9 ps at SS, easier on the inputs and harder on the
outputs, since its mean arrival is later (544.6 ps at SS and 345.2 ps
at FF, against 533.0 and 335.7 ps) and the budgets count from another
register near that mean. OpenSTA leaves the registers behind a clock gate whose test
enable is held at 1 unclocked, so the shift mean counts fewer
registers. The same cause leaves five scan inputs whose first flop stands
behind a clock gate (``scan_in[2]``, ``[3]``, ``[5]``, ``[6]`` and
``[7]``) without a path in an OpenSTA session of shift, while sign-off
times them there.
The scan input hold miss of the sign-off run above is therefore not a
difference of constraints. It stands in every mode alike and comes
from the routed database, which goes to sign-off without its ECO.

A session must set ``::clock_tree_built`` before its first
``read_sdc``, as ``flow/route_global.tcl`` does. Read first with ideal
clocks and then estimated, the clock nets got no wire parasitics, the
mean arrival came out at 329.8 ps at SS and ``scan_out[5]`` at
-172.9 ps.

Tree stage with the shift budget
================================

The tree stage ran again on the same scan-stitched database at
``THREADS=3``, with a scratch copy of the flow SDC that gave the scan
ports the shift budget (5,000 ps outside, and a multicycle of 11 for
setup and 10 for hold from ``scan_in*`` and to ``scan_out*``, so 9,999 ps
a cycle). The next table sets it against the stage of the current flow
(commit a6ef37e) on that database at ``THREADS=5``.

==========================================  =================  =================
Figure                                      Flow SDC           Shift budget
==========================================  =================  =================
Setup endpoints missed before repair        162                160
Setup repair, last endpoint                 -42.3 ps at        +2.1 ps, none
                                            ``scan_out[5]``    missed
Cells resized by setup repair               65                 55
Buffers inserted by setup repair            9                  9
Setup WNS at SS, end of stage               -152.2 ps          -152.2 ps
Setup TNS at SS, end of stage               -721.6 ps          -679.2 ps
``scan_out[5]``, func constraints           -42.3 ps           -111.4 ps
``scan_out[3]``, func constraints           +5.4 ps            -21.2 ps
Hold buffers                                3,964              3,964
Hold buffers from the scan inputs           19                 19
Worst scan input hold at FF                 +10.3 ps           +10.3 ps
==========================================  =================  =================

With the flow SDC, setup repair spent its 44th to 258th passes on
``scan_out[5]`` at -73.9 ps and left it at -42.3 ps, which global
routing then mends. With the shift budget the stage ended clean in its
own view, but func and mbist would have met two misses that no later
stage of the flow would see. The hold buffers from each scan input to its first flop
(3, 3, 3, 0, 4, 0, 6 and 0 for ``scan_in[0]`` to ``[7]``) were the same
in both, as the equal hold slack predicts.

Fix
===

The scan budgets of the flow SDC stay as they are, with a comment that
names func and mbist as the modes that bind them. A flow SDC with the
shift budget would be correct only once func and mbist stop timing the
scan ports at 909 ps. That needs their own exception on the scan ports
in ``sdc/hz_top.func.sdc`` and ``sdc/hz_top.mbist.sdc``, with its proof,
and a narrower ``[[timing.port]]`` entry for them in
``signoff/hz_top.toml``, and was not tried. ``scan_en`` stays free in
the flow.

``flow/check_floorplan.tcl`` ran at ``LEVEL=hz_top`` on the
scan-stitched database with the committed flow SDC, and passed
``sdc_names`` and ``constrained``. A copy without the output delays of
the scan and BIST outputs failed ``constrained`` (20 ports, clock pins
or endpoints, ``scan_out[0]`` among them). The CI's ``ci-faults``
target plants its constraint faults in the slice's flow SDC only, so it
was not run for this change.

Open
====

* Global routing, routing, the ECO and sign-off did not run on either
  tree checkpoint. The figures are at the tree stage with placement
  parasitics.
* ``check_floorplan.tcl`` at ``LEVEL=hz_top`` also failed ``layers``
  (107 supply pins on M9, above M7) and ``scan_chains`` (chains of 19
  to 1,843 flops, 9 faults). The CI runs neither at the top, and
  neither was traced here.
* Whether func and mbist should time the scan ports at all is open. The
  integration notes list the scan ports only for the shift mode.
