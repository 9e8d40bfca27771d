===============================
Oxpecker-HZ Integration Notes
===============================

.. sectnum::

Oxpecker-HZ is handed to chip integration as one hard block,
``hz_top``, with its eight slices placed inside. These notes give the
rules that the surrounding chip must keep. The ports, formats and
registers are in the Oxpecker-HZ Interface Specification, and the
design and its derivations are in the Oxpecker-HZ Specification.

Views
=====

The block is delivered with the views in the next table.

==================  ======================================================
View                Content
==================  ======================================================
GDS                 ``hz_top`` with the eight ``hz_slice`` instances
LEF                 abstract of ``hz_top`` with its pins, blockages and
                    power pins
Liberty             timing model of ``hz_top`` at the slow, fast and
                    typical corners
Netlist             Verilog of ``hz_top`` and ``hz_slice``
SPEF                parasitics of each level
SDC                 constraints of each mode at the block's ports
==================  ======================================================

The table macro ``fakeregfile_128x64`` has a typical view only. The
block's timing at the slow and fast corners uses that view with a 10%
derate on the macro instances, and its power uses it as it is, with
each macro counted at 3 mW for the power grid. Every figure that rests
on the macro (the S3 read path, the macro input hold, the macro power
and the IR drop) is therefore an estimate, and it must be checked again
when a memory with views at every corner replaces it.

Clocks and resets
=================

The clocks and resets enter on the west edge. ``clk`` runs at 1.1 GHz
and ``hclk`` at 400 MHz, asynchronous to each other. No clock is
divided inside the block, and no clock leaves it.

``rst_n`` and ``hresetn`` are active low and may be driven
asynchronously. Each is synchronized in two stages in its own domain,
so a reset takes effect at the second rising edge of its clock after
the pin falls and ends at the second rising edge after the pin rises.
The chip must keep the following rules.

* ``rst_n`` stays low for at least 16 cycles of ``clk``, and
  ``hresetn`` for at least 4 cycles of ``hclk``, each with its clock
  running. The longer ``rst_n`` lets the fabric side see every reset of
  ``clk``.
* ``rst_n`` is released only after the depth stage has discarded or
  retired every fragment that it received before the reset. A reset
  restarts the tag generations, so a late retire from before the reset
  could release the ownership of a new fragment.
* The mode pins ``scan_en``, ``test_mode`` and ``mbist_mode`` change
  only while ``rst_n`` is low.
* The rasterizer treats every fragment that it handed over before the
  reset took effect, including one taken at that edge, as discarded.

Each domain can be reset alone. A reset of ``clk`` alone discards all
traffic and clears the table, and the AHB-Lite port keeps answering,
with ERROR for every register transfer until the ``clk`` reset has
ended. A reset of ``hclk`` alone leaves the traffic and every register
unchanged. After a reset of ``clk`` the raster readys rise within 160
cycles, once every slice has cleared its table.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so a
reset pin then acts at the next clock edge.

Fragment ports
==============

The raster ports are on the north edge and follow a standard valid and
ready handshake, with ``rastN_ready`` driven straight from a register.
The depth-stage ports are on the south edge and have a ready latency of
one cycle. The block registers ``depthN_ready`` and raises
``depthN_valid`` only in a cycle after an edge at which the ready was
1, and every cycle with ``depthN_valid`` at 1 transfers a fragment. The
depth stage must therefore take one more fragment in the cycle after it
lowers ``depthN_ready``.

The budgets in the next table are delays outside the block, counted
from the mean clock arrival at the block's port registers. The
requirements give no budget for the two ready ports, so the block
chooses the budgets of the other outputs and inputs of the same clock.

==================================  ======  =============================
Port                                Edge    Budget outside the block
==================================  ======  =============================
``rastN_valid``, ``rastN_data``     north   input delay 410 ps
``rastN_ready``                     north   output delay 455 ps
``depthN_valid``, ``depthN_data``   south   output delay 455 ps
``depthN_ready``                    south   input delay 410 ps
``retireN_valid``, ``retireN_tag``  south   input delay 364 ps
``ahb_*``                           west    1.25 ns both ways on ``hclk``
==================================  ======  =============================

The block keeps the order of fragments that name one slice, which are
all fragments that can share a pixel. Fragments of different slices
leave in any order, and the fragments of one slice may leave on any
depth port.

Retire rules
============

The depth stage returns each fragment's 24-bit tag on a retire port.
The block releases the fragment's ownership of its pixels only on that
retire, so the depth stage must keep the following rules.

* Each tag is returned exactly once, and only for a fragment that the
  depth stage received.
* The tag goes to the retire port whose number is the tag's slice
  field, bits 23:21.
* A fragment is retired only once its depth test and depth write are
  final for every covered pixel, so that any later fragment on those
  pixels sees them.
* For full rate the depth stage retires each fragment within 56 cycles
  of accepting it. A longer latency lowers the rate once a scoreboard
  bank runs out of free entries.

A retire that breaks these rules is counted as a retire error in the
slice's ``RETIRE_ERR_s`` counter when the block can detect it (a free
entry, a stale generation, a wrong slice), and otherwise its ordering
guarantee no longer holds.

Depth buffer rules
==================

The tile test is valid only while the bin's depth buffer changes
through this block's fragments alone. The chip must keep the following
rules.

* The depth test function is less-than.
* The depth stage computes the depth of each pixel as the interface
  specification gives it, clamped to 0 to 0xFFFFFF, and writes exactly
  the passing pixels of fragments whose ``zwrite`` is 1.
* Any other change of the depth buffer, such as a clear, a copy or a
  change of the depth function, is followed by a table clear through
  ``CTRL.CLEAR`` before the next fragment.
* ``CTRL.CLEAR_FAR`` is set only when the bin's depth buffer is cleared
  to the far plane after every fragment sent before the clear has been
  retired, and before any fragment sent after it reaches the depth
  stage. Otherwise a clear with ``CLEAR_FAR`` at 0 is always safe.

Register access
===============

The AHB-Lite port is a 32-bit slave on ``hclk``, which accepts word
transfers only. The master must keep to the AHB-Lite rules on reset and
drive IDLE while ``hresetn`` is low. The following behaviour around
resets is seen at the port.

* ``ahb_hreadyout`` is 1 while ``hclk`` is in reset.
* A transfer whose address phase falls in the first cycles after
  ``hresetn`` rises is captured and served once the synchronized reset
  ends, so no write is lost.
* A transfer while ``clk`` is in reset, or one outstanding when ``clk``
  enters reset, ends with ERROR and has no effect.
* A transfer in the first three ``hclk`` cycles after the ``clk`` reset
  ends may get either ERROR or OKAY.
* An unmapped address or a size other than a word ends with ERROR.

Software reads ``STATUS.TABLE_READY`` before it relies on the table
after a reset or a clear.

Floorplan
=========

The block is about 250 x 480 um, with its raster ports on the north
edge, its depth-stage and retire ports on the south edge, and its
register, clock, reset and test pins on the west edge. Its size is a
plan estimate that the first floorplan replaces.

Each slice has a notch of about 53 x 53 um, the north quadrant on its
outer side, which is the north-west quadrant of a slice in the west
column and the north-east quadrant of a slice in the east column. The
eight notches are keep-outs for the neighbouring blend unit's
colour-cache macros. The block places no cells and routes no signal on
M1 to M7 inside a notch, but its M8 and M9 power straps cross it. A
macro placed in a notch must therefore keep clear of M8 and M9 there,
or the chip must stop those straps at the notch edge and feed the
block around it. The LEF of ``hz_top`` marks the notches as free of
obstruction on M1 to M7.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. Its power
pins are on M9, on an M8 and M9 mesh that expects a bump array of 50 um
pitch for each rail over the whole block. The static IR drop from the
bumps to the cells is held to 2.4% of the supply at the power of the
block's sustained workload, which is 3% at 1.25 times that power, with
0.6% inside the slices and 1.8% from the bumps to the slice pins. The
drop in the package and in the bumps themselves is outside this budget.

Test
====

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
which shift at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1. Chain K runs through a segment of the top and then
through the four chains of slice K. With ``mbist_mode`` at 1 the block
runs March C- on its 32 macros after the table clear that follows a
reset, and reports ``mbist_done`` and ``mbist_fail``. No fragment port
accepts a transfer in that mode.
