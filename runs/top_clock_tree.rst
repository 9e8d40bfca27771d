==================================
Run record: first top clock trees
==================================

.. sectnum::

Result
======

Four clock tree runs of ``hz_top`` (``make top-cts THREADS=6``) on the
placement with fenced regions decided how the top clocks its slices.
None of them reached the routing stage's setup floor of -20 ps. The
first three ran before commit ae0595a. The third met hold at FF and
left setup at -247.0 ps at SS on 25 endpoints, all of them scan hops,
long test wires, raster valid inputs into clock gates, or the
synchronized reset into clock gates. The fourth, with the flow of
commit ae0595a and the RTL of commit 64fc722, left -95.2 ps on six
endpoints, each a scan input's path to a distant first flop.

The four runs compare as follows.

=================================  ============  ============  ============  ============
Figure                             Slices on     From root,    From root,    With the
                                   tree, placed  placed views  views after   two fixes
                                   views                       the tree
=================================  ============  ============  ============  ============
Register mean arrival, SS          1,867 ps      560.4 ps      554.2 ps      565.4 ps
Slice clock pins, SS               about 1 ns    287-365 ps    147-226 ps    147-225 ps
Delay buffers from the builder     443           47            47            not counted
Hold buffers                       not run       11,050        10,311        9,370
Hold WNS, FF                       not run       -136.4 ps     0.0 ps        0.0 ps
Setup WNS, SS                      -1,580.2 ps   not reported  -247.0 ps     -95.2 ps
Setup TNS, SS                      not reported  not reported  -1,346.3 ps   -263.7 ps
Port registers from the mean       not reported  not reported  56.0 ps       47.3 ps
=================================  ============  ============  ============  ============

Slices on the tree
==================

With the slices' clock pins on the clock net, the builder made a macro
tree for the eight pins and the 80 clock gates and a register tree for
the 4,148 free registers, and balanced the two with 443 delay buffers
against the slice's insertion delay from its view. The top's registers
then stood 1.87 ns behind the clock port, and the first run was stopped
once its setup repair showed no progress.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 88 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4148 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 443 delay buffers

The clock tree stage of the top (``flow/cts_top.tcl``) now takes the
slices' pins off the net before the builder runs, and afterwards hangs
each pin on a ``BUFx12`` driven from the clock port's net, which
``repair_clock_nets`` buffers to the spine. The slices' own trees of
about 320 ps at SS then end near the top's registers.

Slice views
===========

The second run used the slice's views written from its placement. Their
clock-to-output arcs carried no insertion delay, so the slices' outputs
reached the top's spine registers early at FF, and hold repair inserted
11,050 buffers and still missed by 136.4 ps at
``g_spine[0].u_out_pipe.g_data.data[124]_reg``. The views now come from
the slice's clock tree database. Their FF clock-to-output on
``out_valid`` is 289 ps, against about 30 ps before, and hold was met in
the third run.

Remaining paths
===============

The worst paths of the third run are listed below.

::

   scan_lockup_22 -> u_slice_2 (scan_in[0])                   -247.0
   scan_lockup_37 -> u_slice_4 (scan_in[0])                   -166.6
   rast0_valid -> g_raster[0]...g_slot[0].u_clock_gate.u_icg  -108.5
   scan_in[7] -> g_spine[4].u_landing_buffer.entry_data[359]   -90.5
   u_slice_7 (scan_out[3]) -> scan_out[7]                      -57.4
   u_reset_sync_clk.synchronized_n_reg -> g_spine[3]...u_icg   -18.7

Each segment ended in a lockup latch, which gave the hop into the slice
half a cycle. The slices' registers are clocked ahead of the top's, so
the hop has hold margin without it, and the scan stitch of the top now
leaves that latch out. The raster valid reached each skid slot's clock
gate through the push, and the gate's clock arrives 270 ps before the
mean of the registers behind it. The slot's gate now opens from
registers alone (commit 64fc722). The scan input and output paths and
the reset paths into clock gates cross the die, and are left to the
repair on global routes.

Fourth run
==========

With the two fixes, the scan hops into the slices and the raster clock
gates pass, and the six endpoints left are scan inputs that reach a
first flop across the die, such as ``scan_in[6]`` to
``g_depth[0].u_depth_port.skid_data[23]_reg/SI`` at -95.2 ps. The scan
ports stand on the west edge in the control channel, while the top's
segments 6 and 7 lie in the south band, about 250 um away, and the flow
times the scan input at the functional 909 ps with 455 ps of input
delay. The port registers stand up to 47.3 ps from the mean arrival,
over the 30 ps window of the clock check.

Open
====

The scan input paths keep the top below the routing stage's setup floor.
Either each segment starts at a flop near the west edge, or the scan
ports are bounded by the 10 ns shift cycle in the flow and in the
functional mode, where the scan input selects nothing. Neither has been
tried. The port registers' spread has not been worked on.

The 10,311 hold buffers of the third run have not been traced to their
endpoints. The top's chains are uneven, 768 to 4,147 top flops each,
because a gating domain is never split between segments.
