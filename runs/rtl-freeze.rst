RTL freeze
==========

The RTL was frozen at commit ``9703bd9`` (Read the probe queue's head and
the counters through muxes over their entries only). This record gives the
RTL changes of the first full pass and every change after freeze with their
reasons, and each level's area and utilization at freeze.

RTL changes of the first full pass
----------------------------------

``80a0fd0`` (Deepen the probe queue to 40 entries to absorb a burst of misses
at the L2 port)
   With 32 entries the sustained workload ran at 3,552 probes per 1,000
   cycles against the 3,960 required, because eight misses sent together by
   the four pipes leave the single L2 miss port over eight cycles. With 40
   entries it runs at 4,000 (First testbench runs).

``9703bd9`` (Read the probe queue's head and the counters through muxes over
their entries only)
   The indexed reads could pass the 40 queue entries and the 12 counters, so
   synthesis warned of reads past the arrays and the partition's equivalence
   proof needed the RTL's unknowns taken as free. Both indexes never reach
   those codes, so the function is unchanged.

No later run called for an RTL change. On this RTL the partition's fifth
whole sign-off run ended SIGNOFF PASS, with 99.8% of lines and 99.5% of
branches covered and the mutation bars met (86.7% and 80%); the equivalence
check proves the last netlist of each level equal to the RTL from reset.

Changes after freeze for release 1.1
------------------------------------

Release 1.1 cuts the workload's power with the function, the memories and the
ports unchanged. Each change below was judged by sign-off's power check on a
routed partition (record Power recovery for release 1.1), and passes every run
of the locked testbench.

``49704a6`` (Read only the cache banks that a beat's texels use, make no
speculative read behind a queued beat, and hold the MBIST address, data and
expected values while no run is on)
   Release 1.0's breakdown showed each data bank at 4.8 to 4.9 mW, read as a
   pair on every beat although a BC1 block sits in one bank of its pair, and
   the MBIST engine's 270 registers at about 5 uW each, clocked in every cycle
   while idle (record Power breakdown of release 1.0). The partition fell
   from 67.83 to 58.68 mW.

``5bf9313`` (Read no bank again whose output register already holds the
issued beat's block)
   After the change above the banks still drew 14.0 mW, because each beat of
   a group reads the block that the beat before it read. The partition fell
   to 51.52 mW.

``42d5737`` (Load the strip's slot state in groups of eight and the event
counters' upper bits only on a carry)
   The breakdown showed the 512 slot-state bits at 2.6 mW and the 384 counter
   bits at 2.0 mW, all clocked in every cycle.

Changes after freeze for the RTL repairs
----------------------------------------

Five faults of the RTL against the interface guide and the SRAM datasheets
were mended together, each with a test of the project's testbench that fails
on release 1.1's RTL (record RTL repairs after release 1.1).

``5369581`` (Keep the macros idle around BIST_EN when rst_n abandons an MBIST
run) and ``7f62acf`` (Gate the tag clear's writes with rst_n)
   rst_n during a March run dropped ``A_BIST_EN`` in the cycle after an
   access, and the tag caches wrote their macro in every cycle of the reset.
   ``A_BIST_EN`` and the BIST clock enable now clear at the first edge after
   the reset, which has no access, and the tag clear writes only once rst_n
   is high, still from the first edge after the release.

``ab02045`` (Issue a hit straight from the push when the probe queue is empty
and fewer than eight lanes are built)
   With two lanes a two-beat probe whose first beat met an empty probe queue
   left one cycle late. The bypass is built only when ``LANES`` is under 8, so
   the released configuration is unchanged.

``15af45b`` (Read the banks for a pushed hit in its push cycle when the
lanes are free two cycles later)
   With four lanes the same cause still cost a cycle, because the issue
   stage's path reaches the gather three cycles after the push. This path
   takes two, and is also built only when ``LANES`` is under 8.

``39a8a23`` (Take the core's status into the register clock as one sampled
state)
   ``MBIST_CTRL`` was built from three bits synchronized one by one, so a
   read at a run's end could return 0, 1, 5 or 6 for one cycle. The five
   status bits are now taken once two successive samples agree.

``2d77f43`` (Answer the first register access after reg_rst_n with the core's
values)
   reg_rst_n reset the status synchronizers and the counters' copy, so the
   first read after it returned 0. The acknowledge now waits until the status
   has been sampled and the copy refilled.

``d9c864a`` (Hold an MBIST request until the run is seen running)
   rst_n after the core had taken a request, but before the run started,
   lost the request, and done never set. The register side now holds the
   request until the run is seen running.

Area and utilization at freeze
------------------------------

Utilization is the project's own check (``make utilization``): cells without
fill, and macros, over the partition's core, and at the top over the core
outside the four partitions. The figures are from the layouts that ``make
final-pipe final-top`` built at the commit that adds this record, which are
the layouts of the partition's fifth whole run and the top's second.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Synthesized cells
     - Placed cells (area)
     - Macros (area)
     - Utilization
   * - ``tfe_pipe``
     - 2,809.44 x 1,013.04 um (2.846 mm2)
     - 47,172
     - 62,852 (1.262 mm2)
     - 6 (0.472 mm2)
     - 61.5% of 2.819 mm2
   * - ``tfe``
     - 2,867.04 x 4,886.70 um (14.010 mm2)
     - 26,736
     - 40,826 (0.816 mm2)
     - 4 (0.385 mm2), and 4 partitions
     - 49.0% of 2.454 mm2
