Partition sign-off, fifth whole run
===================================

The whole sign-off of ``tfe_pipe`` ran with ``--record`` (-j 7, 5302 s,
beside the top's whole run) on the layout that ``make final-pipe`` built after
the core was sized for 12% repair growth in place of 8%. It is the first run
that ends SIGNOFF PASS. ``record`` is not applicable because the figures were
written, not compared; ``levels``, ``frozen``, ``rebuilt``, ``goals`` and
``faults`` have nothing to judge at this level.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 3326 s
   PASS  ir           2 of 2 items passed, 4718 s
   PASS  mutants      2 of 2 items passed, 4928 s
   PASS  drc          3 of 3 items passed, 5302 s
   PASS  lvs          11 of 11 items passed, 4264 s
   PASS  coverage     3 of 3 items passed, 4625 s
   SIGNOFF PASS tfe_pipe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

======================  ===================  ===================
Figure                  Fourth               Fifth
======================  ===================  ===================
Setup slack (slow)      +0.132 ns            +0.232 ns
Hold slack (fast)       +0.094 ns            +0.056 ns
Static drop (worst)     0.117%               0.109%
Power                   68.4 mW              67.8 mW
Core area               2.745 mm2            2.819 mm2
Cell area               1.2625 mm2           1.2621 mm2
Utilization             63.2%                61.5%
Mutants caught          86.7%, control 80%   86.7%, control 80%
Lines and branches      not recorded         99.8% and 99.5%
======================  ===================  ===================

Utilization is the project's own check (``make utilization``): cells and
macros without fill over the core, 1,262,111 plus 471,699 um2 over
2,819,044 um2. The flow's ECO stage on this layout ended at +0.326 ns setup
(slow) and +0.069 ns hold (fast) with its own extraction.

The project's power checks (``make power-checks LEVEL=tfe_pipe``) read this
run's drop and current output. The sustained run's power is taken as at most
1.290 times the sign-off power, so both are judged at 1.613 times: drop
0.16% on VDD and 0.18% on VSS against 2%, and no supply segment or via over
60% of its DC limit (worst 70.3% of that bar on the 0.26 um Metal1 pin spur
of a cell; 17.4% on Metal5; 11.8% on Metal4).
