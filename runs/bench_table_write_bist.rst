===================================================================
Run record: table write latency and memory BIST faults in the bench
===================================================================

.. sectnum::

Symptom
=======

Three checks were missing from the bench. The specification's limit of
at most six cycles from a slice port to the tile-entry write stood in
the README as measured by an RTL simulation outside the bench at commit
2c8e985, and neither that commit nor any run record says how. The
bench's memory BIST runs saw only fault-free macros, so the BIST
controller's compare and report logic was checked only by the netlist
simulation. The mid-run BIST reset check passed on a controller that
keeps its March element counter through reset (Run record: slice mutant
survivors and the bench, section Bad inputs), and the top's survivor 4,
which drops the reads of one March element, stood for want of a faulty
macro (Run record: top mutant survivors and the bench).

Cause
=====

The bench may not reach inside the design, so it could see neither the
slice's port nor a table write, and the macro model always returned
what was written. The mid-run reset was the only reset in a run, and a
controller that keeps its element counter wraps it back to the first
element before that reset, as the record above worked out. The run
after a finished run was never let finish, so the element counter left
at 6 by a finished run was never seen.

Fix
===

The project's model of the table macro gained a test hook, a package
beside the module in its own file. Each macro takes its number, 4 x
slice + bank, from its instance path. It counts its reads, its writes
and its writes of each BIST background, keeps the time and row of its
last write, and applies a fault that the bench plants by macro number.
The netlist simulations compile the same model.

``test=sustained`` first sends one fragment to each slice on an idle
unit. The bench takes each table write edge from the model and
subtracts the R + 1 edges from the raster transfer to the slice's port
register (Oxpecker-HZ Specification, section Input crossbar and
credits). It prints the two figures below and fails when the slice
figure exceeds 6. Each fragment must also read and write its own bank's
macro once and leave the slice's other macros alone.

::

   table write: slice 0 writes its entry 8 cycles after the raster port, 6 after the slice port
   table write: slice 4 writes its entry 9 cycles after the raster port, 6 after the slice port
   FIGURE slice_port_to_table_write_cycles 6
   FIGURE raster_port_to_table_write_cycles 9

The RTL spends two cycles in S0, in the port register and the input
FIFO, so the write lands at the sixth edge after the port register
takes the fragment. The specification had counted five, and now gives
the count of the RTL.

``test=mbist`` now lets the run after a finished run complete, cuts
runs at a half and at three quarters, and then plants two faults chosen
by the seed. A stuck bit goes into a macro of slices 0 to 3 and a
coupling fault into one of slices 4 to 7. In the coupling fault a rising
bit of one row clears that bit of a higher row, which only the reads of
the descending read 1, write 0 element find. Each faulty run must end
with ``mbist_fail``, ``STATUS.MBIST_FAIL`` and exactly that macro's bit
of ``MBIST_MAP``, and the run after the fault is removed must be clean.
Every run must take as many cycles as the first and give every macro
640 reads, 384 writes of zeros and 256 writes of ones.

::

   mbist: done 1704 cycles after reset, after a finished run
   mbist: done 1704 cycles after reset, after a reset three quarters through a run
   mbist: macro 1 of slice 3 has bit 48 of row 27 stuck at 1
   mbist: MBIST_MAP names macro 1 of slice 3, with a stuck bit
   mbist: macro 2 of slice 4 clears bit 47 of row 72 when that bit of row 47 rises
   mbist: MBIST_MAP names macro 2 of slice 4, with a coupling fault
   mbist: done 1704 cycles after reset, after the faults are removed

The bench stays at its twelve runs, the most that sign-off takes, so
the faults are part of ``test=mbist`` and not a run of their own.

Results
=======

The next table compares ``signoff run --only bench,mutants -j 2`` at
both levels, with the default draw. The runs before are on a copy of
commit ea0e8b3 taken by ``git archive``, the runs after on commit
1da99f9, with the same RTL. Times are at two cores.

==================================  ==============  ==============  ==============  ==============
Item                                Slice before    Slice after     Top before      Top after
==================================  ==============  ==============  ==============  ==============
Bench runs passed                   12 of 12        12 of 12        12 of 12        12 of 12
Slice port to table write           not measured    6 cycles        not measured    6 cycles
Raster port to table write          not measured    9 cycles        not measured    9 cycles
Mutants caught, all                 28 of 30        28 of 30        28 of 30        29 of 30
Mutants caught, control             19 of 20        20 of 20        19 of 20        19 of 20
Survivors                           1, 2, 97        1, 2            4, 23, 109      23, 109
RTL simulation, all runs            6.35 s          6.09 s          5.83 s          5.56 s
``test=mbist`` cycles               6,926           17,036          6,926           17,036
Mutant check                        244 s           231 s           805 s           773 s
==================================  ==============  ==============  ==============  ==============

Slice survivor 97 reads macro 0 in every cycle of a BIST run, and the
access count now fails it.

::

   97,control,caught,test=mbist,"rtl/hz_table_ram.sv:37: g_table[0].u_table_ram.bist_read stuck at 1 ..."
   ERROR 2713.565 ns cycle 2985: macro 0 of slice 0 took 384 writes of zeros, 256 of ones and 1565 reads in the first run, expected 384, 256 and 640

Top survivor 4 drops the reads of element 4 (down, read 1, write 0).
Its first failure is the same access count, with 512 reads where 640
are due, and the coupling fault would also find it.

::

   4,all,caught,test=mbist,"rtl/hz_mbist_ctrl.sv:62: u_mbist_ctrl.element[2] stuck at 0 in 'element != 3'd0' ..."
   ERROR 2713.565 ns cycle 2985: macro 0 of slice 0 took 384 writes of zeros, 256 of ones and 512 reads in the first run, expected 384, 256 and 640

Bad inputs
==========

Each new check was run on a changed copy of the RTL in a scratch tree,
with ``signoff run ... --only bench``. None of the copies is committed.

A copy of the slice that registers the table write enable, row and data
once more before the macros writes each entry one cycle late. The
latency check fails in ``test=sustained``, whose only error it is, and
three other runs fail on wrong outputs.

::

   fail run/test=sustained: BENCH FAIL 1 errors, after: ERROR 152.003 ns cycle 167: slice port to tile-entry write takes 7 cycles, above the limit of 6
   FIGURE slice_port_to_table_write_cycles 7
   FIGURE raster_port_to_table_write_cycles 10

A copy of the BIST controller that decodes element 4 as element 0 for
its reads, as top survivor 4 does, passes the stuck bit and misses the
coupling fault.

::

   fail run/test=mbist: BENCH FAIL 3 errors, after: ERROR 8532.983 ns cycle 9387: mbist_fail 0 with a coupling fault, expected 1
   ERROR 8548.237 ns cycle 9404: MBIST_MAP 00000000 with a coupling fault, expected 01000000

A copy of the BIST controller that leaves its element counter out of
the reset passes the bench of commit ea0e8b3, as before, and fails the
new one at the first run after a finished run, which starts at element
6 and runs eight elements.

::

   fail run/test=mbist: BENCH FAIL 26 errors, after: ERROR 5001.518 ns cycle 5502: memory BIST took 2216 cycles after a finished run, 1704 in the first run
   ERROR 5001.518 ns cycle 5502: macro 0 of slice 0 took 640 writes of zeros, 256 of ones and 896 reads after a finished run, expected 384, 256 and 640

Open
====

The write count is not checked in ``test=mbist``. The slice writes row 0
with the clear word in every cycle of its reset, since the reset sets
the clear's active flag and opens each macro's write gate, although the
collar's comment says that the macro clocks stay closed during reset.
Four such writes fall after the reset pin rises, so every macro shows
772 writes where the clear and March C- give 768. The writes only
repeat the clear's first row and cost power during reset. The RTL was
not changed.

Coverage, run once after the change at each level, stays at 100 % of
lines at both levels and at 98.795 % of branches in the slice and
98.974 % in the top, as in the earlier records. ``make mbist-sim`` on
the synthesized netlists of an earlier complete build, whose RTL is the
frozen RTL, compiles the changed model in Icarus and passes clean and
with its stuck bit in slice 5, macro 2. Gate-level simulation in
sign-off was not run with the changed model.

Slice survivors 1 and 2 and top survivors 23 and 109 stand for the
reasons in the earlier records.
