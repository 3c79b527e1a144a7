Release 1.1 run
===============

Release 1.1 is commit ``ebd6c04``. This run built it from a fresh clone of
that commit, with ``build/`` linked to an empty folder and no earlier
results, by::

  make signoff THREADS=8 SIGNOFF_JOBS=7

on this machine (15 AMD EPYC cores, 48 GiB). It started at 10:29 UTC on
2026-12-24 and ended after 10,662 s (2 h 58 min) with "signoff: both levels
and every project check passed". A clean-clone CI (``.ci/run``, THREADS=6)
ran beside its first hour. The fresh-clone release run of 1.0 took 9,997 s
on a machine of the same kind, and 19,768 s on another one, so run times
differ by up to two times between machines of this kind.

The run's build folder and log were lost with the machine's cache before
every figure had been copied out of them. The verdicts, the main figures and
the final result below were read from the log while the run was in hand. The
project checks' figures are quoted from the same checks run on the working
sign-off's output (record Working sign-off of release 1.1), whose final DEF
files are byte for byte this run's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - ``record``
     - Power
     - Setup, slow corner
     - Hold, fast corner
   * - ``tfe_pipe``
     - SIGNOFF PASS, 30 checks passed (not applicable: ``frozen``,
       ``rebuilt``, ``levels``, ``faults``)
     - 16 of 16
     - 50.945 mW (1.0: 67.832 mW)
     - +0.26969 ns
     - +0.045424 ns
   * - ``tfe``
     - SIGNOFF PASS, 32 checks passed (not applicable: ``frozen``,
       ``rebuilt``)
     - 17 of 17
     - 245.13 mW (1.0: 321.26 mW)
     - +0.187 ns
     - +0.066016 ns

``signoff/pending`` was empty, so no item was open. The partition's run went from
about 10:46 to 12:05 UTC, and the top's started then. Both final DEF files are
byte for byte those of the working sign-off: SHA-256 ``a3eebe16...`` for
``tfe_pipe.def`` and ``3bc6655f...`` for ``tfe.def``.

Project checks
--------------

Every project check of ``make signoff`` passed in this run. The figures are
those of the same checks on the working sign-off's output of the same
layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Figures
   * - ``make utilization``
     - partition 62.0% of its core, strip 60.9%, whole top outside the
       partitions 48.9%
   * - ``make power-checks``
     - at 1.613 times the run's power (1.25 times the sustained power): top
       0.81% on VDD and 0.86% on VSS, partition 0.16%, levels added 0.96%
       and 1.03%; worst current density 59.4% of the bar (top, VSS Metal1),
       partition 47.5%
   * - ``make flat-timing``
     - every mode passed: setup +0.186 ns at the slow corner, hold
       +0.054 ns at the fast corner; ``clk`` insertion 2.90 ns, skew 0.26 ns
       (0.51 ns with derates); ``reg_clk`` insertion 0.70 ns, skew 0.04 ns
       (0.10 ns with derates)
   * - ``make power-breakdown``
     - 50.95 mW and 245.15 mW by instance sum, tables below
   * - ``make netlist-checks``, ``make equivalence``, ``make worst-paths``
     - passed; their figures were not copied before the log was lost

Power by group, 1.0 and 1.1
---------------------------

Sign-off's power on the workload run, mode ``func``, slow corner. 1.0's
figures are from the record Power breakdown of release 1.0. The top counts
each partition at its own run's power.

.. list-table::
   :header-rows: 1

   * - Group
     - ``tfe_pipe`` 1.0
     - ``tfe_pipe`` 1.1
     - ``tfe`` 1.0
     - ``tfe`` 1.1
   * - Macros
     - 21.095 mW
     - 6.517 mW
     - 10.655 mW
     - 10.655 mW
   * - Partitions
     -
     -
     - 271.320 mW
     - 203.800 mW
   * - Clock tree buffers
     - 12.642 mW
     - 11.992 mW
     - 10.869 mW
     - 7.786 mW
   * - Clock gates
     - 4.849 mW
     - 4.928 mW
     - 2.228 mW
     - 1.950 mW
   * - Flip-flops
     - 22.886 mW
     - 21.092 mW
     - 19.545 mW
     - 14.521 mW
   * - Other logic
     - 6.285 mW
     - 6.341 mW
     - 6.595 mW
     - 6.392 mW
   * - Leakage
     - 0.075 mW
     - 0.077 mW
     - 0.050 mW
     - 0.050 mW
   * - Total
     - 67.832 mW
     - 50.947 mW
     - 321.262 mW
     - 245.154 mW

Power by unit, 1.0 and 1.1
--------------------------

Cells without a hierarchical name count under the level's own cells.

.. list-table::
   :header-rows: 1

   * - ``tfe_pipe`` unit
     - 1.0
     - 1.1
   * - ``u_back.u_data_stage``
     - 25.966 mW
     - 10.871 mW
   * - Level's own cells
     - 23.835 mW
     - 23.321 mW
   * - ``u_front``
     - 4.379 mW
     - 4.367 mW
   * - ``u_back.u_texel_out``
     - 3.051 mW
     - 3.041 mW
   * - ``u_back.u_gather``
     - 2.031 mW
     - 2.042 mW
   * - ``u_back.g_lane[*]``
     - 1.736 mW
     - 1.753 mW
   * - ``u_mbist``
     - 1.480 mW
     - 0.125 mW
   * - ``u_lookup`` and its two tag stages
     - 3.729 mW
     - 3.784 mW
   * - ``u_link`` and ``u_queue`` (1.0: the total less the rows above)
     - 1.625 mW
     - 1.641 mW

.. list-table::
   :header-rows: 1

   * - ``tfe`` unit
     - 1.0
     - 1.1
   * - Four partitions
     - 271.320 mW
     - 203.800 mW
   * - Level's own cells
     - 19.714 mW
     - 16.149 mW
   * - ``u_strip.u_buffer`` (four macros and the MBIST engine)
     - 11.490 mW
     - 10.783 mW
   * - ``u_strip.u_deliver``
     - 6.019 mW
     - 5.879 mW
   * - ``u_strip.u_counters``
     - 2.942 mW
     - 1.275 mW
   * - ``u_strip.u_table``
     - 2.876 mW
     - 2.880 mW
   * - ``u_strip.g_order_queue[*]``
     - 2.072 mW
     - 2.064 mW
   * - ``u_strip.u_slots`` and the other units (the total less the rows
       above)
     - 4.829 mW
     - 2.324 mW

The partition fell by 16.9 mW, 15.1 mW of it in the data stage, whose banks
are read only for the blocks that a beat uses, and 1.4 mW in the MBIST
engine. At the top the four partitions give 67.5 mW of the 76.1 mW, and the
strip's tree buffers, flip-flops and counters the rest (record Power
recovery for release 1.1).

Hand-off
--------

``make handoff THREADS=8`` was started on the release clone after the run,
and its result was lost with the clone; it is not part of this record. The
integration notes' tap currents, drop and current density come from the
power checks on the working sign-off's output of the same layouts.

Not run
-------

* The kit's extra DRC rules, which the release bars leave out at either
  level's size. They ran in the working sign-off on the same layouts with no
  marker.
* The stricter antenna deck, which ran by hand on release 1.0 only.
* The protocol models, which run in neither CI nor ``make signoff``.
