Top sign-off, first whole run
=============================

The first whole sign-off of ``tfe`` ran with ``--record`` (-j 7, 11648 s) on
the layout that ``make final-top`` built around the partition of its fifth
whole run. It ran beside that partition run, so three of its checks judged a
partition whose own run had not passed yet. It ended SIGNOFF FAIL.

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1618 s
           error inside/tfe_pipe: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  electrical   25 of 28 items passed, 3334 s
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst rebuffer6388/X 323.2 fF (at most 300), rebuffer6367/X 320.2 fF (at most 300)
   PASS  slack        72 of 72 items passed, 3335 s
   FAIL  ir           2 of 3 items passed, 5993 s
           fail pending/*: nothing fails under the pending row tfe:ir: remove the row
   ERROR drc          2 of 3 items passed, 11648 s
           error run: klayout exited with -9: no output
   OPEN  levels       0 of 1 items passed, 0 s
           fail tfe_pipe: no run of its own has judged this GDS
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tfe:record: remove the row
   figures: synth_cells=26736 power_mw=48.965 setup_slack_ns=0.047843 hold_slack_ns=0.049483
   SIGNOFF FAIL tfe (not signed off): 25 passed; failed: ir, drc, lvs, electrical, record; open: levels

What each miss was, and what followed:

``lvs`` and ``levels``
   Both read the partition's own run, which had not ended when they ran.
   Once it passed, the second whole run of the top passed LVS on the same
   partition GDS.

``electrical``
   Eleven one-drive buffer outputs, all added by timing repair, were over
   their 300 fF limit at the slow corner, whose parasitics carry 12% more
   capacitance than the flow's nominal extraction; the flow had seen none.
   The ECO now holds every cell output of the top to 88% of its limit and
   repairs with the same margin (46 outputs repaired, no router marker).

``drc``
   One rule deck's process was killed by the machine for lack of memory while
   both whole runs were going, so the deck gave no result. The other two
   items passed. Nothing here says whether the top's GDS is clean.

``ir`` and ``record``
   The static drop passed; the pending rows for it and for the missing record
   had nothing left under them.

The recorded figures of this run were not kept: runs/signoff.csv holds those
of the second whole run, on the layout after the ECO change.
