====================================================================
Run record: top with a centred north region and balanced gated ports
====================================================================

.. sectnum::

Result
======

``make top-route THREADS=6`` on commit ed58106 and the clock tree
stage of commit e2bbcb7 placed and clock-treed the top, and global
routing then left overflow at the spine's crossing with the channel
between rows 1 and 2. The port paths lost about 60 ps to the 5% clock
derates on a 584 ps tree. A further run with the register block moved
to the south band (section Register block in the south band) met setup
and hold after the clock tree, with port registers 26.6 ps from the mean
arrival. The top has no detailed routing yet.

The runs compare as follows. The earlier column is the run record First
top clock trees, fourth run.

=================================  ================  =========================
Figure                             Earlier run       This run
=================================  ================  =========================
Die                                233.28 x 489.74   233.28 x 504.53 um
North band                         13.06 um          27.65 um
Placement setup WNS, SS            -33.2 ps          +18.7 ps
Placement TNS, SS                  -410.5 ps         0
Placed instances                   55,489            56,185
SLVT share after placement         10.9%             11.4%
Mean insertion delay, SS           565.4 ps          584.4 ps
Register arrival spread, SS        107.2 ps          133.5 ps
Port registers from the mean, SS   47.3 ps           37.5 ps
Hold buffers                       9,370             9,499
Setup WNS after the tree, SS       -95.2 ps          -101.4 ps
Setup TNS after the tree, SS       -263.7 ps         -3,174.8 ps
Global routing overflow            not measured      62,162 after 3 extra
                                                     iterations (153,327 before
                                                     the floorplan change)
=================================  ================  =========================

North band
==========

A global routing probe of the earlier clock tree database, with the
tree's spacing rules removed and three extra iterations, left 153,327
units of overflow, most of it on M2 and M3. Grouped by place, the first
20,000 reported cells put 4,579 units of horizontal overflow in the
north band and over 30,000 units on cells of zero capacity over slices 0
and 1 next to the spine: routes that found no track in the band and
crossed the slices instead. The north band was 13 um tall and spanned
the die, while the crossbar's paths to all eight slices converge at the
spine's north end.

The north region now stands over the spine's north end, 36 um to either
side, at the same utilization, which makes the band 27.65 um tall, as
the placed layout below shows.

.. image:: img/hz_top_place_north.png
   :width: 300
   :alt: placed top with the north region centred over the spine

The same probe on this run's tree left 62,162 units, 1,757 of them in
the north band. Placement setup went from -33.2 ps to +18.7 ps.

::

   Layer   Resource   Demand   Usage   Overflow (this run, probe)
   M2        917145   272941   29.8%   13218
   M3       1181875   623330   52.7%   28001
   M4        964713   303001   31.4%   10991
   M5        885831   368250   41.6%    5552
   M6        657699   137927   21.0%    3607
   M7        589881   203920   34.6%     793

The overflow now gathers where the spine crosses the channel between
rows 1 and 2 (x 60 to 160 um, y 220 to 280 um, over 17,000 of the 20,000
reported units). There the crossbar's vertical paths, the spine stage
registers and the control region's cells, which reach into the spine,
all meet. No change for this has been tried.

Clock gates of port registers
=============================

The builder balanced each gated branch only coarsely. The clock tree
stage now moves each clock gate of port registers one tree level up
while its registers are late, and gives it a ``BUFx4`` while they are
early, until their mean lies within 12 ps of the register mean. On a
copy of the earlier database this took the worst port register from
47.3 ps to 26.4 ps from the mean. In this run the twelve gates moved as
listed, and the worst register stands 37.5 ps from the mean, since the
registers behind one gate still spread by up to 40 ps.

::

   g_depth[0] output gate     -44.8 ps ->  +4.6 ps   buffer, buffer
   g_depth[1] output gate     +41.6 ps ->  -8.5 ps   up, up
   g_raster[2] slot 0 gate    +33.0 ps -> -10.9 ps   up, buffer, up

The moves add load to upper tree nets, and the register spread grew
from 107.2 ps to 133.5 ps. Whether the moves or the new floorplan caused
that was not separated.

Slice clock pins
================

Hold repair of the first tree of this floorplan stopped at its limit of
11,665 buffers (RSZ-0060), with -13.2 ps left on spine registers. The
slices' registers then stood 20 to 110 ps before the top's mean. The
stage now delays each slice's clock pin with ``BUFx2`` cells until the
slice's registers, at the view's insertion delay of 293.6 ps, stand
about 10 ps before the mean. One to five buffers a slice moved the pins
from 148 to 223 ps to 257 to 272 ps. Hold before repair stayed at
-106.8 ps and repair then met it with 9,499 buffers and a 10 ps margin,
so the slices were not the cause of the worst hold paths.

Port paths
==========

The raster input paths miss setup by up to 72.1 ps. Each carries a
chain of up to nine hold buffers, which hold at FF asks for, and which
cost 430 ps at SS. The SDC counts the budgets from the register nearest
the mean arrival at both corners. Its late arrival with the 5% derate
(621.5 ps) and the port register's early one (535.2 ps) differ by 86 ps,
of which about 58 ps is the derate on a 584 ps tree. The same derate
costs hold at FF. A shorter tree is the cure that the numbers point to.

::

   rast1_data[1] -> g_raster[1].u_raster_port.g_slot[1].stored[1]_reg
     clock network delay (propagated)   621.5 (launch reference)
     hold buffers on the path           9
     clock network delay (propagated)   535.2 (capture)
     slack                              -72.1

The worst path, -101.4 ps, runs from slice 4's last scan chain to
``scan_out[4]``. The flow's SDC times the scan ports at the 909 ps
clock, while sign-off's shift mode times them at 10 ns.

Register block in the south band
=================================

The nets in the overflowing cells at the spine's crossing with the
channel were mostly the register block's: its 40 event counters of 32
bits, their clock gates and the read multiplexer that gathers 1,280
bits into the AHB read data, packed into a strip 9.8 um tall. The
register block now stands in the south band, and with it the request and
response registers of the AHB crossing, since the request's decode
reaches the counters within one cycle. With the request registers left
in the channel, placement missed setup by 153.5 ps on
``u_reg_block.access_reg`` to the counter write enables. With them in
the south band, the AHB inputs from the west edge reach them through
the slave's decode and missed by 164.9 ps at placement, on the 2.5 ns
clock with half of it given to the outside. The clock tree stage's
setup repair then met every path.

The runs compare as follows.

================================  =======================  ================================================
Figure                            Counters in the channel  Counters and request registers in the south band
================================  =======================  ================================================
Die                               233.28 x 504.53 um       233.28 x 513.74 um
South band                        38.78 um                 48.00 um
Control region                    1,322.6 um2              125.6 um2
Placement setup WNS, SS           +18.7 ps                 -164.9 ps (AHB inputs)
Mean insertion delay, SS          584.4 ps                 535.6 ps
Register arrival spread, SS       133.5 ps                 107.2 ps
Port registers from the mean, SS  37.5 ps                  26.6 ps
Hold buffers                      9,499                    8,967
Setup WNS after the tree, SS      -101.4 ps                0.0 (worst +0.1 ps)
Hold WNS after the tree, FF       0.0                      0.0 (worst +19.2 ps)
================================  =======================  ================================================

The placed layout of this run follows. The south band is taller and
the channel between rows 1 and 2 holds only the AHB slave and the BIST
controller.

.. image:: img/hz_top_place_south_registers.png
   :width: 300
   :alt: placed top with the register block in the south band

The shorter tree, 48.8 ps less at SS, came with the smaller spread and
gave the port paths back most of what the derates took. The worst path
left after the tree is inside the register block (+0.1 ps).

The same global routing probe on this tree left 47,479 units of
overflow, 40,880 of them on M3. The crossing at the channel is clear,
and the first 11,496 reported cells put 11,736 units of vertical
overflow on cells of zero capacity over the slices, most of them along
the west edge (x 0 to 60 um), where the scan and test nets run from the
pins at the bands and the channel. A cell over a slice shows no
vertical capacity there although the slice's abstract obstructs only M1
to M6 and M7 carries only the supply straps. Why the global router
counts no M7 track over the slices has not been found, and the plan's
crossbar paths on M7 over the slices depend on it.

::

   Layer   Resource   Demand   Usage   Overflow (register block south, probe)
   M2        975103   251551   25.8%    1295
   M3       1246592   660978   53.0%   40880
   M4       1022691   257298   25.2%     837
   M5        933593   382177   40.9%    3508
   M6        698086    98767   14.1%     428
   M7        622237   198938   32.0%     531

The last segment of chain 2 now ends on
``u_reset_sync_hclk.u_sync.first_reg``, whose output then enters slice
2's first chain. The slice's stitch refuses a chain that ends on a
synchronizer's first stage. The top's stitch has no such check yet, and
whether sign-off's crossing check objects to this hop is not known.

Not checked
===========

The route stage on the first tree of this record was stopped in its
global routing, after 13 of its 30 extra iterations, once the probe had
shown where the overflow lay. The route stage on the last tree was in
its extra iterations of global routing when this record was written. No
detailed routing, GDS or sign-off run of the top exists.
