=====================================
Oxpecker-HZ Interface Specification
=====================================

.. sectnum::

Oxpecker-HZ is seen by the rasterizer, the per-pixel depth stage, the
register fabric and the test controller through the ports below. The
formats in this document are fixed: the RTL, the reference model and the
testbench all follow them.

Clocks, resets and modes
========================

The unit has two clocks and two resets, listed in the next table.

================  =========  ==========  ===========================================
Signal            Direction  Clock       Description
================  =========  ==========  ===========================================
``clk``           in         ...         main clock, 1.1 GHz (909 ps)
``rst_n``         in         async       main reset, active low
``hclk``          in         ...         AHB-Lite fabric clock, 400 MHz, asynchronous
``hresetn``       in         async       fabric reset, active low
================  =========  ==========  ===========================================

Each reset passes through a two-stage synchronizer in its own clock
domain, for assertion as well as release, so every register sees a
synchronous reset and every ready and valid output comes from a register
or from logic behind the synchronized reset. A reset therefore takes
effect at the second rising edge of its clock after the pin falls, and
ends at the second rising edge after the pin rises. Each reset must be
held low for at least four cycles of its clock with that clock running.
When ``test_mode`` is 1 the synchronizers are bypassed and the pin drives
the reset directly.

The mode pins in the next table are static within a mode and change only
while ``rst_n`` is asserted.

==============  =========================================================
Pin             Use
==============  =========================================================
``scan_en``     1 shifts the scan chains (mode ``shift``)
``test_mode``   1 bypasses the reset synchronizers, holds the table
                macros' enables off outside memory BIST
``mbist_mode``  1 runs memory BIST after reset; no fragment port accepts
==============  =========================================================

Raster input ports
==================

Ports ``rast0`` to ``rast3`` follow a valid and ready handshake on
``clk``. A fragment is transferred at a rising edge where ``rastN_valid``
and ``rastN_ready`` are both 1. ``rastN_ready`` comes straight from a
register. It is 0 while ``clk`` is in reset, during every table clear, in
``mbist`` mode, and while the port's 2-entry skid buffer is full.

Fragments are ordered by the cycle of their transfer. Within one cycle a
lower port number is older. The unit keeps this order for every pair of
fragments that name the same slice.

Input fragment
--------------

The input fragment ``rastN_data[127:0]`` has the fields below.

==========  ============  ==================================================
Bits        Field         Meaning
==========  ============  ==================================================
5:0         ``tile_x``    tile column in the bin, 0 to 63
11:6        ``tile_y``    tile row in the bin, 0 to 63
12          ``rate_x``    1 when a coarse pixel is two pixels wide
13          ``rate_y``    1 when a coarse pixel is two pixels tall
14          ``pos_x``     footprint starts at tile pixel column 2; read only
                          when ``rate_x`` is 0
15          ``pos_y``     footprint starts at tile pixel row 2; read only
                          when ``rate_y`` is 0
19:16       ``coverage``  bit k covers coarse pixel (k[0], k[1]) of the quad
20          ``zwrite``    1 when the fragment writes depth
44:21       ``z0``        24-bit unorm depth at the centre of the
                          footprint's first pixel
68:45       ``dzdx``      24-bit two's complement depth step per pixel in x
92:69       ``dzdy``      24-bit two's complement depth step per pixel in y
102:93      ``quad_id``   rasterizer's quad identifier, returned unchanged
127:103     reserved      ignored; the rasterizer's sideband bits that do
                          not concern depth
==========  ============  ==================================================

A coarse pixel is ``w`` = 1 + ``rate_x`` pixels wide and ``h`` = 1 +
``rate_y`` pixels tall. The footprint is 2w by 2h pixels, and its first
pixel is at tile column ``ox`` = 2 x ``pos_x`` x (1 - ``rate_x``) and
tile row ``oy`` = 2 x ``pos_y`` x (1 - ``rate_y``). Coarse pixel (cx, cy)
covers tile pixels ``ox`` + cx x w to ``ox`` + cx x w + w - 1 in x and
the same in y. The 16-bit pixel mask has bit 4 x py + px set for each
covered tile pixel (px, py).

The depth of covered pixel (px, py) is ``z0`` + (px - ``ox``) x ``dzdx``
+ (py - ``oy``) x ``dzdy``, clamped to 0 to 0xFFFFFF.

Tile mapping
------------

The slice, entry index, bank and macro row of a tile are given in the
next table.

============  =====================================  ===========
Value         Formula                                Width
============  =====================================  ===========
slice         ``{tile_y[0], tile_x[1:0]}``           3
index         ``{tile_y[5:1], tile_x[5:2]}``         9
bank          ``tile_x[3:2] ^ tile_y[2:1]``          2
row           ``{tile_y[5:1], tile_x[5:4]}``         7
============  =====================================  ===========

Depth-stage output ports
========================

Ports ``depth0`` to ``depth3`` follow the same handshake on ``clk``.
``depthN_ready`` is captured straight into a register, so a fragment can
be transferred in the cycle after ``depthN_ready`` falls. ``depthN_valid``
is 0 while ``clk`` is in reset. No order holds between fragments of
different slices. Fragments of one slice leave in the order in which the
slice tested them, but not always on the same port.

Output fragment
---------------

The output fragment ``depthN_data[127:0]`` has the fields below.

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
23:0        ``tag``         retire tag, returned on the retire port
39:24       ``pixel_mask``  covered tile pixels, bit 4 x py + px
40          ``accept``      1 when every covered pixel passes the depth
                            test (trivial accept)
41          ``zwrite``      from the input fragment
42          ``rate_x``      from the input fragment
43          ``rate_y``      from the input fragment
44          ``pos_x``       from the input fragment
45          ``pos_y``       from the input fragment
69:46       ``z0``          from the input fragment
93:70       ``dzdx``        from the input fragment
117:94      ``dzdy``        from the input fragment
127:118     ``quad_id``     from the input fragment
==========  ==============  ================================================

Retire tag
----------

The tag names the fragment's scoreboard entry and also carries its tile,
so the depth stage needs no other field to find the slice.

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
3:0      ``entry``       entry within the bank, below ``SB_ENTRIES_PER_BANK``
5:4      ``bank``        scoreboard bank, equal to the tile's bank
11:6     ``generation``  the entry's allocation count, modulo 64
20:12    ``index``       tile index within the slice
23:21    ``slice``       slice number
=======  ==============  ======================================================

Retire ports
============

Retire port N carries ``retireN_valid`` and ``retireN_tag[23:0]`` for
slice N. There is no ready. A retire releases its entry when the entry is
valid and the tag's slice, index and generation all match. Any other
retire (a free entry, a stale generation, a wrong slice, index or an entry
number at or beyond ``SB_ENTRIES_PER_BANK``) changes no state and counts
one retire error. The depth stage returns each tag exactly once, and only
for fragments that it received.

AHB-Lite register port
======================

The slave decodes ``ahb_haddr[11:0]`` and accepts word (``ahb_hsize`` =
2) transfers only. ``ahb_hreadyout`` is 1 whenever no transfer is waiting
in its data phase, including while ``hclk`` is in reset. An address phase
is captured whenever ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are 1, even in the two cycles after ``hresetn`` rises while the
synchronized fabric reset is still asserted, and it is then served once
that reset ends.

Every register lives in the ``clk`` domain. A transfer to a register
while ``clk`` is in reset, to an address that the map does not list, or
with a size other than a word completes with an ERROR response and has
no effect.

Register map
------------

The registers are listed in the next table. Offsets are in bytes.

=================  ===============  ======  ==============================================
Offset             Name             Access  Description
=================  ===============  ======  ==============================================
0x000              ``ID``           RO      0x485A0100
0x004              ``CTRL``         RW      bit 0 ``CLEAR`` (write 1 starts a table clear,
                                            reads as ``CLEAR_BUSY``), bit 1 ``CLEAR_FAR``
0x008              ``STATUS``       RO      bit 0 ``CLEAR_BUSY``, bit 1 ``TABLE_READY``,
                                            bit 2 ``MBIST_DONE``, bit 3 ``MBIST_FAIL``
0x00C              ``MBIST_MAP``    RO      bit 4 x s + m set when macro m of slice s failed
0x100 + 0x20 x s   ``CULLED_s``     RW      fragments culled by slice s
0x104 + 0x20 x s   ``ACCEPTED_s``   RW      fragments trivially accepted by slice s
0x108 + 0x20 x s   ``PASSED_s``     RW      fragments passed on by slice s
0x10C + 0x20 x s   ``HELD_s``       RW      cycles in which slice s held a fragment
0x110 + 0x20 x s   ``RETIRE_ERR_s`` RW      retire errors of slice s
=================  ===============  ======  ==============================================

Counters are 32 bits and wrap. Any write to a counter sets it to 0.

Table clear
-----------

A write of 1 to ``CTRL.CLEAR`` lowers every raster ready, waits until
every fragment already accepted has been tested, clears all 512 entries
of every slice, and then sets ``TABLE_READY`` and clears ``CLEAR_BUSY``.
A clear writes ``max`` = 0xFFFF, ``aux`` = 0, ``mask`` = 0 and ``min`` =
0xFFFF when ``CTRL.CLEAR_FAR`` is 1, else ``min`` = 0. The clear after a
reset always writes ``min`` = 0, since the depth buffer outside the unit
keeps its contents across a reset of this unit. A write of 1 to
``CLEAR`` while a clear runs or in ``mbist`` mode is ignored.

Memory BIST
===========

With ``mbist_mode`` = 1 the controller runs March C- on all 32 macros
once the clear after reset has ended, and then raises ``mbist_done``.
``mbist_fail`` is 1 when any macro read back a wrong word. ``mbist_done``
and ``mbist_fail`` stay until the next reset, and ``MBIST_MAP`` gives the
failing macros.

Slice ports
===========

The hardened slice ``hz_slice`` has the ports below, all on ``clk`` and
all on its spine edge.

====================  =====  =====  =================================================
Port                  Dir    Width  Description
====================  =====  =====  =================================================
``clk``               in     1      main clock
``rst_n``             in     1      synchronous reset, active low, from the top
``in_valid``          in     1      fragment in
``in_data``           in     128    input fragment
``in_credit``         out    1      one input FIFO entry freed; eight pulses
                                    follow the clear after reset
``out_valid``         out    1      fragment out
``out_data``          out    128    output fragment
``out_credit``        in     1      one landing buffer entry freed; the top
                                    sends the buffer's size after reset
``retire_valid``      in     1      retire in
``retire_tag``        in     24     retire tag
``ctl_slice_id``      in     3      this slice's number, tied by the top
``ctl_clear``         in     1      one-cycle pulse starting a table clear
``ctl_clear_far``     in     1      value of ``CTRL.CLEAR_FAR``
``evt_culled``        out    1      one fragment culled
``evt_accepted``      out    1      one fragment trivially accepted
``evt_passed``        out    1      one fragment passed on
``evt_held``          out    1      a fragment is held in S1 this cycle
``evt_retire_error``  out    1      one retire error
``evt_clear_done``    out    1      a table clear has ended
``bist_enable``       in     1      the collar owns the macros
``bist_read``         in     1      read ``bist_address`` in every macro
``bist_write``        in     1      write the background to ``bist_address``
``bist_address``      in     7      macro row
``bist_pattern``      in     1      data background: written, and expected on read
``bist_fail``         out    4      sticky per macro, cleared by reset
``scan_en``           in     1      scan shift
``test_mode``         in     1      test mode
``scan_in``           in     4      scan chain inputs
``scan_out``          out    4      scan chain outputs
====================  =====  =====  =================================================
