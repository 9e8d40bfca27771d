====================================================
Run record: slice scan, clock tree and routing
====================================================

.. sectnum::

Result
======

The slice at 16 entries a bank was built by ``make slice-route
THREADS=8`` with the flow of commit ae0595a, from synthesis through scan
stitching, clock tree, global and detailed routing and extraction. It
routed on M2 to M6 with no global routing overflow and no antenna
violation, and left one router violation that 45 further iterations did
not clear. Setup and hold are met at SS and FF on the extracted wires.
The electrical check at SS shows the eight macro clock gates driving
their macro pins with a 382 ps slew against the 320 ps limit.

The figures of each stage are given in the next table.

=================================  ==============  ==============  ==============
Figure                             After clock     Global routes   Routed,
                                   tree            after repair    extracted
=================================  ==============  ==============  ==============
Setup WNS at SS                    0.0 ps          0.0 ps          0.0 ps
Worst setup slack at SS            +8.1 ps         not reported    +13.0 ps
Worst hold slack at FF             +9.8 ps         met             +3.9 ps
Worst hold slack at SS             +28.6 ps        not reported    +20.8 ps
Mean insertion delay, SS and FF    324 and 186 ps  not reported    314 and 182 ps
Flop arrival spread, SS and FF     53 and 33 ps    not reported    59 and 37 ps
Port registers from the mean       15.2 ps         not reported    16.3 ps
=================================  ==============  ==============  ==============

Scan chains
===========

The four chains hold 1,161 flops each, from 91 gating domains, with 90
lockup latches (``DLLx1``) where a chain passes from one domain to the
next. Each chain inverts 1,161 times, so a shifted pattern leaves it
inverted. ``reports/route_scan_order.txt`` gives each flop's place and
its inversions from the scan input. The slice has no synchronizer.

The chains walk one gating domain at a time, a choice made on the
12-entry placement in an earlier run of the same stages. There, chains
ordered by placement alone crossed domains on 2,993 of 4,124 hops and
needed 3,801 hold buffers after the tree, against 74 latched crossings
and 1,012 hold buffers in domain order.

Clock tree
==========

The tree is built with ``BUFx12`` on M5 wire estimates, 704 buffers for
4,644 flops, 98 clock gates and 8 macro clock pins, and hold repair
added 770 buffers. The builder taps the clock gates early by the depth
of the branch behind each (114 to 258 ps at SS), so that gated registers
land on the free ones. The macros' ``rclk`` and ``wclk`` arrive 10 ps
before the registers' mean at SS.

Routing
=======

Global routing used 30% of the resources (M2 43%, M3 46%) with no
overflow. Setup read -36.4 ps at SS on the global routes and was
repaired to 0 with a 25 ps margin and 33 more hold buffers. Detailed
routing took 164.9 minutes on 8 threads.

::

   [INFO DRT-0199]   Number of violations = 9198.
   [INFO DRT-0199]   Number of violations = 1600.
   [INFO DRT-0199]   Number of violations = 1120.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.

The last violation is an M2 spacing between the wire of
``u_plane_eval.corner_depth[22]`` and the notch's routing obstruction at
(50.706, 59.544) um. ``route.tcl`` stops on it after writing the routed
database, so the stage failed and the ECO stage takes it up. The wire
length is 140,456 um (M2 29,166, M3 57,979, M4 30,323, M5 16,043 and M6
6,945).

.. image:: img/hz_slice_route.png
   :width: 300
   :alt: routed slice, notch at the north-west, macros in the west arm

Not checked
===========

The clock gates of the table macros (``ICGx1``) drive each macro clock
pin at 382 ps slew at SS, over the 320 ps limit. Flat timing, the scan
shift simulation of the routed netlist and ``signoff run`` on the routed
slice have not run from this record.
