RTL freeze
==========

The RTL is frozen at commit ``9703bd9`` (Read the probe queue's head and the
counters through muxes over their entries only), the last change to
``rtl/``. This record gives the RTL changes of the first full pass with their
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
