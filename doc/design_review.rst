===========================
Oxpecker-HZ Design Review
===========================

.. sectnum::

The findings below come from a review of the architecture plan against
the requirements, made before any design work. The review worked
concrete cases through the plan and
recomputed its budgets, and it reports only faults that a failing case
shows. The plan was then changed, and the specification is the changed
plan. A second review of the changed plan worked further cases through
it. A row stays open until the run or check that covers it has passed.

Findings
========

The findings of the first review are listed in the next table. R1 to R8
are serious and R9 to R13 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Fragments A and B on tile (5, 2) with pixel masks 0x0033 and
       0x0066 arrive back to back. B's overlap is found only in S1, and
       the registered stall rises a cycle late, so B moves on unheld, or
       the next fragment is popped into the occupied S1 and lost.
     - serious
     - The overlap check runs on the FIFO head one cycle ahead, against
       the bank and the fragment allocating in S1, and its result is
       registered with the fragment as it enters S1.
     - ``test=overlap``, ``model/pipeline.m``
     - passed, commit df6711d
   * - R2
     - With R register stages each way the landing buffer's credit loop
       is 2R + 4 cycles, so 2 credits carry 0.33 fragments per cycle at
       R = 1, and the sustained run settles near 2.7 fragments per
       cycle.
     - serious
     - Each landing buffer holds 2R + 4 entries for its slice's path, 8
       in rows 0 and 1 and 6 in rows 2 and 3.
     - ``test=sustained``, figure ``sustained_fragments_per_cycle``
       against 4.0 in the sign-off check ``goals``
     - passed in the bench, commit df6711d
   * - R3
     - On a cleared tile (``max`` 0xFFFF, depth buffer 0xFFFFFF) a
       fragment at 0xFFFF80 has a minimum of 0xFFFF and was culled by
       min >= ``max``, though every pixel passes. A maximum rounded up
       from 0xFFFF80 needs 17 bits.
     - serious
     - Every 16-bit value is the 24-bit depth shifted right by eight.
       Cull needs min > ``max`` and trivial accept max < ``min``, so a
       cleared entry culls nothing.
     - ``test=farplane`` against the reference model
     - passed, commit df6711d
   * - R4
     - A table clear writes row 40 of macro 2 in the cycle in which a
       fragment writes its update of that row, so the stale entry
       survives the clear or a forwarded stale value is written after
       it, and a later fragment is culled wrongly.
     - serious
     - The clear lowers the raster readys, drains every accepted
       fragment, clears, and then sets its done bit. The interface
       specification states which fragments see the old table.
     - ``test=clear``
     - passed, commit df6711d
   * - R5
     - Scoreboard bank 2's clock gate opens only for an allocation or a
       release. ``rst_n`` falls in a cycle with neither, the bank keeps
       its valid bits, and a later fragment on those pixels waits
       forever.
     - serious
     - The synchronized reset forces every clock gate's enable.
     - ``test=reset_main``
     - passed, commit df6711d
   * - R6
     - The macro's Liberty charges 1.345 pJ on each edge of ``rclk`` and
       ``wclk``, so free-running clocks give 6.05 mW per macro and put
       about 100 mW more than 3 mW per macro into the IR check.
     - serious
     - Each macro clock is gated by its read or write enable (about
       0.87 mW in the sustained run), and ``power.macro_mw`` adds the
       difference to 3 mW, derived in the specification.
     - sign-off checks ``power`` (per macro) and ``ir`` on
       ``test=sustained``
     - open, no power run yet
   * - R7
     - A strip of tiles at x = 64 to 79 has ``tile_x[3:2]`` = 0 on every
       tile, so with the bank taken from ``tile_x[3:2]`` alone bank 0 of
       each slice fills in 24 cycles and stalls the slice once the
       depth stage takes more than about 12 cycles.
     - serious
     - The bank is ``tile_x[3:2] ^ tile_y[2:1]``. The specification
       states the supported retire latency, 56 cycles from the depth
       port, and the testbench retires 56 cycles after the transfer.
     - ``test=strip``
     - passed at a retire latency of 56, commit df6711d
   * - R8
     - Two heads that name slice 2 in one cycle cost a cycle that is
       never recovered, so random slices give well below 4 fragments
       per cycle, and a held fragment fills its slice's FIFO and then
       stops every port whose head names that slice.
     - serious
     - No change, since the requirements stall the slice on an
       overlap. The specification states that four per cycle needs four
       different slices per cycle and gives the loss under collisions
       (about 3.1 with the age rule) and holds.
     - ``test=sustained`` (4.0 required), ``test=random`` (reports its
       figure)
     - passed, commit df6711d
   * - R9
     - ``rst_n`` falls mid-cycle and ``rast0_ready``, a synchronously
       reset register, still accepts a transfer at the next edge, which
       that edge then erases.
     - minor
     - The first fix forced ready and valid outputs low with the
       asynchronously asserted reset. It was replaced, because such a
       reset reaches running neighbours on untimed paths (second
       review, case 6). Both resets are now asserted and released
       through a two-stage synchronizer, and a transfer accepted up to
       the edge at which the reset takes effect is discarded with every
       other fragment in flight.
     - ``test=reset_main`` (reset falling mid-cycle), sign-off check
       ``constrained``
     - passed in the bench, commit df6711d; constrained not yet run
   * - R10
     - ``aux`` is 0x8000 after a partial fragment, and a full fragment
       at 0x1000 then completes the mask, so the coverage-complete row
       sets ``max`` to 0x8000.
     - minor
     - A full fragment sets ``max`` = min(``max``, fragment max) and
       clears ``aux`` and ``mask``, and this row wins.
     - ``test=farplane`` against the reference model
     - passed, commit df6711d
   * - R11
     - With ``scan_en`` held at 1 the flow sees no clock behind an ASAP7
       clock gate, so shift hold is never repaired.
     - minor
     - The flow's constraints leave ``scan_en`` free, and the sign-off
       modes hold it by case analysis.
     - sign-off check ``slack``, hold in ``shift`` mode
     - open, no routed layout yet
   * - R12
     - The macro inputs need 50 ps of hold at every corner, which a flop
       alone does not give at the fast corner.
     - minor
     - About five delay cells per macro input are budgeted beside the
       macros, off the S3 setup path where possible.
     - sign-off check ``slack`` at the slice, hold at the fast corner
     - open, no routed layout yet
   * - R13
     - The top's flop and instance estimate left out its buffers,
       counters and register stages.
     - minor
     - The top is recounted from its structures in the specification,
       and the first synthesis corrects the count.
     - first synthesis cell count, sign-off check ``size``
     - counted at the first synthesis (44,411 cells at the top); size
       not yet run

Second review
=============

The cases of the second review are listed in the next table with their
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 22 8

   * - Case
     - Failing case
     - Outcome
     - Covered by
     - Status
   * - 1
     - After a reset or a clear the entry's ``min`` of 0xFFFF trivially
       accepts fragments that the depth buffer, which keeps its
       contents, hides.
     - Fixed. The clear after reset writes ``min`` = 0, and a register
       clear writes ``min`` = 0xFFFF only when ``CTRL.CLEAR_FAR`` is 1.
     - ``test=clear``, ``test=reset_main``
     - passed, commit df6711d
   * - 2
     - A younger fragment on another raster port overtakes an older one
       that shares its pixels, because the round-robin grant ignores
       age.
     - Fixed. The crossbar grants a slice only to the oldest waiting
       fragment that names it, and only at the head of its port.
     - ``test=order``, ``model/messages.m``
     - passed, commit df6711d
   * - 3
     - The registered hold can let a fragment allocate in a full bank,
       and no rule said when a held fragment is released.
     - Fixed. The registered match vector covers the entry allocated in
       S1, releases clear its bits, and a fragment leaves S1 only with
       a zero vector and a free entry in its bank.
     - ``test=overlap``, ``model/pipeline.m``
     - passed, commit df6711d
   * - 4
     - An AHB write in the first cycle after ``hresetn`` rises is lost
       with an OKAY response while the synchronized reset is still
       asserted.
     - Fixed. The address phase is captured during the synchronized
       reset and served after it.
     - ``test=reset_fabric``, ``test=registers``
     - passed, commit df6711d
   * - 5
     - A retire from before a reset matches a new fragment's entry,
       since the generations restart, and releases its ownership.
     - Settled by an integration rule. ``rst_n`` is released only after
       the depth stage has discarded or retired every fragment that it
       received before the reset.
     - the testbench's depth-stage model, which checks the rule,
       ``test=retire_errors``, ``model/messages.m``
     - passed, commit df6711d
   * - 6
     - The asynchronously asserted reset drives ready and valid outputs
       low into neighbours that are still running, on untimed paths.
     - Fixed. Both resets are asserted synchronously, and the fix of R9
       is replaced.
     - ``test=reset_main``, sign-off check ``constrained``
     - passed in the bench, commit df6711d; constrained not yet run

The runs ``test=registers``, ``test=retire_errors`` and ``test=mbist``
also cover the register map, retire errors and memory BIST of the
interface specification.
