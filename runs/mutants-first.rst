First mutation run
==================

The first mutation run of the top level (``--only mutants``, 564 s) passed its
bars, with five survivors among the drawn mutants::

   PASS  mutants      2 of 2 items passed, 564 s
   note: survivor 4 (all): rtl/tfe_fill_buffer.sv:59: '!bist_write' stuck at 1 ...
   note: survivor 8 (all): rtl/tfe_fill_queue.sv:37: bit 0 of a constant inverted in 'entries[i + 1]' ...
   note: survivor 10 (all): rtl/tfe_order_queue.sv:40: ... read_pointer[0] stuck at 0 in 'read_pointer == POINTER_BITS'(i)' ...
   note: survivor 12 (all): rtl/tfe_addr_beat.sv:22: 'assign valid = (number == 2'd0)' stuck at 1 ...
   note: survivor 92 (control): rtl/tfe_mbist_engine.sv:138: bit 0 of the value ... stuck at 1 ... u_pipe1.u_mbist.guard

Each survivor was worked out from the RTL and the interface specification,
and a directed case was added to an existing run wherever the ports can show
the fault. The RTL was not changed. Each kill was checked by building the
run's mutated design with the new testbench and running every run with that
mutant selected (``+signoff_mutant=N``), as the run's own command files do.

Survivors
---------

Survivor 8, fill queue shift
   In pipe 2's fill queue, entry 5 takes entry 7 instead of entry 6 when one
   fill leaves. That needs at least seven queued fills and a beat that takes
   a single fill, which no run produced. The new case holds every texel port
   while 32 probes a pipe each miss one new level 0 line and hit a level 1
   line loaded beforehand. The fill queues fill to eight, and after the
   release every beat takes one fill from a full queue. With the mutant a fill
   is lost and another delivered twice, so a probe shows the wrong line.

Survivor 10, order queue valid bit
   The comparison with entry 0 ignores bit 0 of the read pointer, so a pop at
   position 1 also clears entry 0. Entry 0 is then valid only when the queue
   is full (32 entries) and it holds the youngest entry. Its slot is then no
   longer counted as owed to pipe 0, so it is freed at its delivery to another
   pipe and can be taken for a new line before pipe 0 receives it. Slots are
   never leaked by this mutant. The new case brings pipe 0 to one past a
   multiple of 32 misses, holds its texel port while it sends 32 more with L2
   at 150 cycles, lets pipe 1 merge into the 32nd, and then lets pipes 2 and 3
   take every free slot. It runs again for pipe 3 with pipe 2 merging.

Survivor 12, extra odd lookups
   In pipe 0, the odd cache looks up a line in every beat of a probe, not
   only in the beats that its level needs. The extra lookup repeats line 0 or
   line 1 of the probe, which are resident, so it always hits and the texels
   and the miss and L2 counts are unchanged. It does read the tag macro where
   the specification has no read, and a buffered tag write drains only in a
   cycle without a read. A probe whose coarse level takes four beats and whose
   fine level misses two lines leaves the odd cache two free cycles for its
   two writes, and the specification gives four cycles a probe for it. With
   the mutant both cycles read, the write buffer fills and the tag stage
   stalls. The new case runs 225 such probes on every pipe and requires at
   least 240 probes in 1000 cycles.

Survivor 92, MBIST guard
   In pipe 1's engine the guard starts at 1 when the March ends, so
   ``A_BIST_EN`` falls in the cycle right after the last read. The macros'
   behavioral models ignore the datasheet rule that no access may happen in
   the cycle before or after a change of ``A_BIST_EN``, so nothing at the
   ports changes. The macros are now simulated by ``tb/tfe_tb_macros.sv``,
   which wraps the kit's core models and fails the run on such an access.

Survivor 4, fill buffer read port during BIST writes
   Port B of fill buffer macro 0 also reads during the engine's writes. March
   C- writes each word in the cycle after reading it, so the extra read
   returns the word just read and the next read replaces it before any
   compare. The output register that it loads is compared only two cycles
   after a read operation, and read for traffic only on a delivery from the
   buffer, which needs a new fill after the run. No output of the design
   changes in any cycle, so no test at the ports can see this mutant. It is
   a read that no output uses, one of the classes that the mutation check
   sets aside, which its analysis could not decide at this size. Because the
   check passed its bars, no row was added to ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run added to
     - Before
     - After
   * - 8
     - ``test=backpressure``
     - all runs pass
     - backpressure fails (pipe 2 probe 565 differs), others pass
   * - 10
     - ``test=misses``
     - all runs pass
     - misses fails (pipe 0 probe 2340 differs), others pass
   * - 12
     - ``test=misses``
     - all runs pass
     - misses fails (pipe 0 at 167 probes in 1000 cycles), others pass
   * - 92
     - every run with MBIST (macro model)
     - all runs pass
     - mbist and mbist_traffic fail on the rule in pipe 1's even tag
       macro (``BIST_EN`` 1, 0, 0 with ``BIST_MEN`` 1, 0, 0)
   * - 4
     - none
     - all runs pass
     - all runs pass, survives

Without a mutant, all twelve runs pass in Verilator (``--binary --timing``)
in 1.6 s together, against 1.1 s before, and ``make bench`` passes all
twelve. The new cases take the misses run from 5,532 to 16,903 cycles, the
backpressure run from 3,987 to 17,188, the collisions run from 2,089 to 3,828
and the reset_core run from 3,264 to 4,425. The unmutated design passes every
run from the random start that the mutation check uses, and the four-state
run of ``test=reset_core`` passes with the new macro model. The directed cases of the protocol models
run in the same runs (see *Directed cases from the protocol models*).

The mutation check itself was not run again. The sign-off configurations
must name ``tb/tfe_tb_macros.sv`` as the ``model`` of the three SRAM macros
before a new mutation run can catch survivor 92.

Partition draw
--------------

``signoff run signoff/tfe_pipe.toml --only mutants`` draws its mutants over
the partition's own modules and tests them through the top's testbench. With
the strengthened testbench it caught 25 of 30 (83.3%, against 85%) and passed
the control bar. The five survivors of the first bar:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Survivor
     - Mutant
     - What a test at the top's ports can see
   * - 8
     - ``rtl/tfe_data_stage.sv:219`` ``issue && head_odd_valid`` stuck at 1
     - An odd bank read whose data no texel uses. Nothing, by the analysis so
       far.
   * - 13
     - ``rtl/tfe_pipe_link.sv:121`` bit 27 of the hold input of
       ``miss_addr`` stuck at 0
     - Only the partition's ``miss_addr`` while ``miss_valid`` is low, which
       the strip does not read. The partition's ports are inside the top, so
       the testbench can't see it.
   * - 20
     - ``rtl/tfe_fill_queue.sv:37`` bit 80 of entry 5's upper neighbour stuck
       at 0
     - A wrong bit in a fill that shifts from entry 6 to 5 of a full fill
       queue. The backpressure run now repeats the full fill queues with
       probes that straddle both blocks of each line, on lines whose bit 80
       is set. With the mutant applied by hand the run fails at cycle 4126
       (pipe 0 probe 492, blue channel of an odd block texel 08 instead of
       00), so the case kills it. That bench was built as ``make bench``
       builds it. A build with plain Verilator, as the sign-off command makes
       it, was not finished, so the next draw must confirm the kill.
   * - 25
     - ``rtl/tfe_front.sv:354`` ``detail_valid`` never reset
     - The reset_core run now asserts ``rst_n`` while the texel ports are
       held behind eight-probe requests, so that the stage holds a request,
       and checks that each pipe returns only the probe of its one request
       after the release. With the mutant applied by hand the run still
       passes. While the pipe's reset is asserted ``sequencer_stall`` is
       cleared and ``measure_valid`` is low, so the first clock edge under
       reset loads a 0 into ``detail_valid``. The reset synchronizer holds the
       pipe in reset for at least two edges after ``rst_n`` rises, so that
       edge always comes, and no test at the ports can tell the mutant apart.
   * - 29
     - ``rtl/tfe_front.sv:629`` the odd beat's ``unit`` register never reset
     - A data register that is written before it is read. Nothing.

The partition's mutation check therefore stays open in the pending list until
a new draw confirms the kill of survivor 20. Survivors 8, 13, 25 and 29 are
not visible at the top's ports.
