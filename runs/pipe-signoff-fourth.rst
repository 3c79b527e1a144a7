Partition sign-off, fourth whole run
====================================

The whole sign-off of ``tfe_pipe`` ran with ``--record`` on the layout that
``make final-pipe`` built from the RTL whose probe queue head and counter
reads are muxes over their entries (-j 8, 5194 s). Every check of the design
passed. The run failed only on six pending rows under which nothing failed any
more, so those rows were removed.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  ir           drop/VDD 0.084167 % (at most 0.4), drop/VSS 0.11741 % (at most 0.4); pending rows left over
   FAIL  mutants      all 86.667 % (at least 85), control 80 % (at least 70); pending row left over
   figures: setup_slack_ns=0.1323 hold_slack_ns=0.093555 power_mw=68.377 cell_area_um2=1.2625e+06

======================  ===================  ===================
Figure                  Second and third     Fourth
======================  ===================  ===================
Setup slack             +0.140 ns            +0.132 ns
Hold slack              +0.087 ns            +0.094 ns
Static drop VDD / VSS   0.415% / 0.774%      0.084% / 0.117%
Mutants caught          83.3%                86.7%
======================  ===================  ===================

The flow's own drop estimate for this grid was 0.32% and 0.40%, about three
times the sign-off figure. The utilization script measures 63.2% of the core
on the same layout, over the 62% target, because repair grew the cells by
10.9% against the 8% that the floorplan sizes the core for. The repeat run
that would say PASS and the top's whole run were started and stopped
unfinished, so neither has a result.
