=================================================
Run record: slice mutant survivors and the bench
=================================================

.. sectnum::

Symptom
=======

The slice's mutant check passed its bars with three survivors, which
the bench runs through the top did not catch.

::

   survivor 1 (all): rtl/hz_table_ram.sv:88: reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_table[1].u_table_ram.check
   survivor 2 (all): rtl/hz_clock_gate.sv:18: reset inverted in 'enable | reset', in the logic of u_plane_eval.u_stage_gate.open
   survivor 97 (control): rtl/hz_table_ram.sv:37: g_table[0].u_table_ram.bist_read stuck at 1 in 'bist_enable ? bist_read : (read_enable & ~test_mode)', in the logic of g_table[0].u_table_ram.macro_read

Cause
=====

None of the three changes a port of the unit under the stimulus that
the specification allows.

Survivor 1 leaves the collar's compare flag out of the reset. The flag
is the registered read command of the slice's BIST port registers,
which the same reset clears, so the flag is 0 again one edge after the
reset takes effect while ``bist_fail`` is still held at 0. Only a slice
reset of exactly one cycle, with a read of a wrong word in flight,
shows the change. The top never gives one, since the synchronizer
holds its reset for at least two edges and ``rst_n`` must stay low for
16 cycles. A scratch run with ``test_mode`` at 1, ``scan_en`` at 1 to
block the BIST writes and a one-cycle pulse on ``rst_n`` reached that
case, and there the design itself ended with ``mbist_fail`` at 1.

Survivor 2 opens the S2 stage gate of the plane evaluator in every
cycle outside reset. S2 never stalls, and the S3 registers take the S2
bounds only in the cycle after a fragment leaves S1, so the extra loads
reach no port. Survivor 97 reads macro 0 in every cycle of a BIST run,
the write slots included. The compare flag follows ``bist_read`` and not
the macro's read enable, and functional reads never use data from
before their own read, so the extra reads also reach no port. Both
changes cost power only (1.345 pJ per edge of ``rclk`` for survivor 97).

The bench may not reach inside the design, and the mutant check
simulates the slice as one flattened module, in which a hierarchical
name such as ``u_plane_eval.candidate_depth`` no longer exists. A
white-box check of the gate or of the macro's read clock is therefore
not possible in this bench.

Fix
===

No check that follows from the specification catches these survivors,
and the RTL and the draw stay as they are. The bench gained the one
rule in this area that no run checked before: a reset of ``clk`` during
memory BIST stops the test, and the test runs again after the reset
while ``mbist_mode`` stays 1 (Oxpecker-HZ Interface Specification,
section Memory BIST). ``test=mbist`` now resets the unit after its
finished run, resets it again halfway through the next run, and expects
the run after that to take exactly as long as the first, with
``mbist_fail`` at 0, ``MBIST_MAP`` at 0 and ``MBIST_DONE`` set.
``mbist_done`` and ``mbist_fail`` must be 0 during each reset.

::

   mbist: done 1704 cycles after reset
   mbist: done 1704 cycles after a reset in mid-run
   BENCH PASS

The next table compares the slice's bench, coverage and mutant checks
before and after, both with the default draw. The top's run of the
same checks gave its earlier figures too: every run passed, line and
branch coverage stayed at 99.688 % and 98.462 %, and 28 of 30 and 18
of 20 mutants were caught.

================================  ===================  ===================
Item                              Before               After
================================  ===================  ===================
Bench runs passed                 12 of 12             12 of 12
Line coverage                     100 % (325 of 325)   100 % (325 of 325)
Branch coverage                   98.795 % (82 of 83)  98.795 % (82 of 83)
Mutants caught, all               28 of 30             28 of 30
Mutants caught, control           19 of 20             19 of 20
``test=mbist`` cycles             4,294                6,926
``test=mbist`` wall time          0.14 s               0.25 s
================================  ===================  ===================

Bad inputs
==========

The new check was run on two changed copies of the memory BIST
controller, with ``signoff run signoff/hz_top.toml --only bench`` in a
scratch tree. With the sequencer's state left out of the reset, the
run after the first reset never finishes, and the bench fails.

::

   FAIL  bench        15 of 16 items passed, 39 s
           fail run/test=mbist: BENCH FAIL 1 errors, after: ERROR 40141.640 ns cycle 44160: mbist_done did not rise

With only the March element counter left out of the reset, the bench
passes, which is a weakness of the check. The last run took 1,704
cycles again. The likely cause, worked out from the element sequence
and not traced in a waveform, is that the finished run leaves the
counter at 6 and the interrupted run wraps it through 7 back to 0
before the halfway reset, so that the last run starts from the first
element by chance.

Open
====

The three survivors stand. The mutant check replaces a survivor whose
only effect is extra reads of a macro or extra loads behind a gate once
its proof finishes, which it did not do within its time on this design.
A bench of the slice alone could give the one-cycle reset that shows
survivor 1, but no block of the unit drives the slice that way. The
top's own survivors 4, 23, 96 and 109 were not examined here. The
mid-run reset misses a controller that keeps its element counter
through reset (section Bad inputs).

A later change of the bench closes that gap and catches survivor 97 by
a count of the macro reads in each BIST run, through a test hook in the
macro model (Run record: table write latency and memory BIST faults in
the bench). Survivors 1 and 2 stand.
