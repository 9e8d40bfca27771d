===============================================
Run record: top mutant survivors and the bench
===============================================

.. sectnum::

Symptom
=======

The top's mutant check passed its bars with four survivors, which the
bench did not catch.

::

   survivor 4 (all): rtl/hz_mbist_ctrl.sv:62: u_mbist_ctrl.element[2] stuck at 0 in 'element != 3'd0', in the logic of u_mbist_ctrl.element_reads (Yosys's $reduce_bool, pin A, bit 2 of 3)
   survivor 23 (all): rtl/hz_clock_gate.sv:20: u_slice_0.u_scoreboard.g_bank[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of g_spine[5].u_landing_buffer.g_entry[5].u_clock_gate.u_icg
   survivor 96 (control): rtl/hz_reg_block.sv:275: u_reg_block.slice_event[16] inverted as the condition of 'end else if (slice_event[s][k]) begin', in the logic of u_reg_block.g_counter[3].lower_full
   survivor 109 (control): rtl/hz_ahb_slave.sv:108: u_ahb_slave.reset stuck at 0 as the condition of 'end else if (reset) begin', in the logic of u_ahb_slave.ahb_hrdata

Cause
=====

Survivor 96 is a weakness of the bench. Bit 16 of ``slice_event`` is
the accept event of slice 3, and the mutant updates the flag that
carries the lower half of ``ACCEPTED_3`` into its upper half only in
cycles without an accept. The flag then never rises, and the count
drops from 0x0000FFFF to 0x00000000 at its next accept. Every run
stayed far below 65,535 events on any counter, so no read saw the
difference. The interface specification (section Register map) states
that counters are 32 bits and wrap, so a count past 0xFFFF must carry.

Survivor 23 gives the clock gate of entry 5 in slice 5's landing buffer
the inverted clock. The entry's register then loads at the falling edge
inside the cycle in which the entry is written, instead of at the next
rising edge. Its data comes from a spine register that holds still for
the whole cycle, so the same word is stored half a cycle early. The
merge crossbar reads an entry only in the cycle after its pop, and the
entry cannot be written again until its credit has gone back to the
slice and a new fragment has come down the spine, at least 2R + 4
cycles later. No port sees the change in any cycle. It halves the time
that the spine's output register has to reach the entry, which is a
timing fault for static timing to find and not a functional one.

Survivor 4 drops the reads of March element 4 (down, read 1, write 0)
and keeps its write slots, so ``mbist_done`` rises at the same cycle.
Those reads check the ones that element 3 wrote in descending order.
They are the only reads of the test that find a fault in which a rising
write to a lower row sets a higher row to 0, since element 4 rewrites
the row before element 5 reads it. The bench cannot give the unit a
faulty macro. The table macro's model is part of the design, and every
read of a fault-free macro returns what was written, with or without
element 4's reads. The only port that can make a BIST write fail is
``scan_en``, which blocks the table's writes, but the mode pins change
only while ``rst_n`` is asserted (Oxpecker-HZ Specification, section
Modes), so a pulse in mid-test is not a stimulus that the unit has to
meet.

Survivor 109 lets the slave's read data register run its data phase
during a ``hclk`` reset. It changes ``ahb_hrdata`` only at the first
edge of the synchronized reset, when that edge cuts a transfer that
waits for its acknowledge and the acknowledge arrives at that edge. The
register then holds the read data of the abandoned transfer, which the
interface specification ends without a response (section Concurrent
requests), until the next read. Every later read loads the register
from its own acknowledge at the edge that raises ``ahb_hreadyout``, so
every read data phase shows the right word. AHB-Lite defines
``HRDATA`` only in the last cycle of a read data phase, and the
specification says nothing more, so no check at the port can tell the
two apart.

The bench may not reach inside the design, as found for the slice's
survivors (Run record: slice mutant survivors and the bench), so a
white-box check of the landing buffer, the March sequencer or the
slave's data register is not possible.

Fix
===

``test=registers`` now counts a counter past bit 15. After a far clear
it writes 0 to ``ACCEPTED_3`` and sends 130 passes over the 512 tiles of
slice 3, one full fragment per tile at rate 2x2, each pass one 16-bit
depth step nearer than the last (0xFFFE00, 0xFFFD00 and so on). Every
fragment is then trivially accepted, and none waits on an owned pixel,
since a tile comes back only after 512 others. ``ACCEPTED_3`` must read
66,560 (0x00010400), and the reference model's counters are compared as
before. The table clear leaves ``CLEAR_FAR`` set, so ``CTRL`` is written
back to 0 before the rest of the run.

::

   registers: ACCEPTED_3 00010400 after 66560 trivially accepted fragments
   hz_tb: 93909 cycles, 69888 fragments accepted, 68620 reached the depth stage, 67391 tags with a known generation
   - Verilator: $finish at 85us; walltime 3.149 s; speed 27.122 us/s

The next table compares the top's bench, coverage and mutant checks
before and after, both with the default draw. The figures before come
from the top's run that the slice record also quotes, on the same RTL
and bench.

================================  ========================  ========================
Item                              Before                    After
================================  ========================  ========================
Bench runs passed                 12 of 12                  12 of 12
Line coverage                     99.688 % (640 of 642)     100 % (642 of 642)
Branch coverage                   98.462 % (192 of 195)     98.974 % (193 of 195)
Mutants caught, all               28 of 30                  28 of 30
Mutants caught, control           18 of 20                  19 of 20
RTL simulation, all runs          3.32 s                    6.87 s
``test=registers`` cycles         4,426                     93,909
Mutant check                      832 s                     856 s
================================  ========================  ========================

The two lines and the branch that the changed run adds are the carry
into the upper half of a counter (``if (lower_full[k])`` and its increment).
Survivor 96 now fails ``test=registers``.

::

   96,control,caught,test=registers,"rtl/hz_reg_block.sv:275: u_reg_block.slice_event[16] inverted as the condition of ..."
   registers: ACCEPTED_3 00000400 after 66560 trivially accepted fragments
   ERROR 80903.237 ns cycle 89003: ACCEPTED_3 gave 00000400 after 66560 accepted fragments, expected 00010400

Bad inputs
==========

The new check was run on a changed copy of the register block, with
``signoff run signoff/hz_top.toml --only bench`` in a scratch tree. The
copy updates the carry flag of ``ACCEPTED_3`` as survivor 96 does, and
the run fails.

::

   FAIL  bench        15 of 16 items passed, 42 s
           fail run/test=registers: BENCH FAIL 3 errors, after: ERROR 80903.237 ns cycle 89003: ACCEPTED_3 gave 00000400 after 66560 accepted fragments, expected 00010400

Open
====

Survivors 4, 23 and 109 stand, for the reasons above. A later change of
the bench gave the macro model a test hook that counts each macro's
accesses and plants a coupling fault, and survivor 4 is caught since
(Run record: table write latency and memory BIST faults in the bench). A faulty macro
for survivor 4 needs another model of the table macro, and the mutant
check builds the design with the model that the design names. No
scratch run tried the ``scan_en`` pulse or the ``hclk`` reset at the
acknowledge edge, so the causes of survivors 4, 23 and 109 are worked
out from the RTL and not seen in a waveform.

The slice's bench, coverage and mutant checks were run again, since the
slice is tested through the top's bench. Every run passed, coverage
stayed at 100 % of lines and 98.795 % of branches, 28 of 30 and 19 of
20 mutants were caught, and survivors 1, 2 and 97 stand as before. Its
RTL simulation time rose from 2.7 s to 6.4 s. The RTL was not changed,
so gate-level simulation and the other checks were not run.
