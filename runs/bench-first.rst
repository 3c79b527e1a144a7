First testbench runs
====================

The testbench's twelve runs were run with ``make bench`` on the first
complete RTL. Eleven passed at once. The workload run passed its own checks
but measured 3,552 probes in 1,000 cycles against the specification's 3,960::

   cycle 2609: workload: 7104 probes and 1780 fills in 2000 cycles
   FIGURE probes_per_1000_cycles 3552
   cycle 3636: end of run: pipe 0 counts 2700 probes, 676 misses, 367 stall cycles

Each pipe stalled once in every eight probes, at the beat in which both of its
caches missed. The four pipes of the workload miss in step, so eight misses
reach the single L2 miss port together and the last leaves seven cycles after
the first. Its beat then reaches the head of the 32-entry probe queue before
its fill returns. The same traffic with L2 at 14 cycles or less ran at 4,000.

The probe queue was deepened to 40 entries, the outer pipe's round trip plus
the burst of eight and the queue's two entries of margin (the plan, section
Queues). The cost is about 900 flip-flops in each pipe.

.. list-table::
   :header-rows: 1

   * - Probe queue
     - ``probes_per_1000_cycles``
     - ``hit_latency_cycles``
     - Runs passed
   * - 32 entries
     - 3,552
     - 17
     - 12 of 12
   * - 40 entries
     - 4,000
     - 17
     - 12 of 12

Both figures are from the workload and latency runs of ``make bench``.
