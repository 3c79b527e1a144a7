Top sign-off, third whole run
=============================

The third whole sign-off of ``tfe`` ran with ``--record`` (-j 7, about 85
minutes, alone on the machine) on the same layout as the second, with the
pending rows that had nothing left under them removed. It ended SIGNOFF PASS,
with the partition's fifth whole run (SIGNOFF PASS on the same GDS and RTL)
read by ``levels``. runs/signoff.csv now holds the figures of both levels.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1610 s
   PASS  power        4 of 4 items passed, 4145 s
   PASS  slack        72 of 72 items passed, 4159 s
   PASS  drc          3 of 3 items passed, 4398 s
   PASS  ir           2 of 2 items passed, 4404 s
   PASS  mutants      2 of 2 items passed, 4826 s
           note: survivor 4 (all): rtl/tfe_fill_buffer.sv:59: '!bist_write' stuck at 1 in 'bist_enable && !bist_write', in the logic of u_strip.u_buffer.g_macro[0].u_sram.bist_read_enable
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 16 s
   figures: synth_cells=26736 cell_area_um2=8.1602e+05 power_mw=320.3 setup_slack_ns=0.041972 hold_slack_ns=0.04969
   SIGNOFF PASS tfe: 31 passed; not applicable: frozen, rebuilt, record

The figures equal the second run's: setup +0.042 ns (slow), hold +0.050 ns
(fast), drop 0.754% against 1.2%, 320.3 mW, 0 DRC violations, mutants 96.7%
and control 100%.

One mutant of the top's draw survived: the fill buffer's BIST read enable
with ``!bist_write`` held at 1, so that the macro's BIST read port is enabled
during MBIST writes too. No test tells the two apart yet; a test that sees
the read enable during an MBIST write (an assertion on the macro's pins, or
a model that flags a read and a write in one cycle) would. It is listed
here and not yet written.
