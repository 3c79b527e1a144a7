Top sign-off, second whole run
==============================

The second whole sign-off of ``tfe`` ran with ``--record`` (-j 6, 5100 s)
on the layout after the ECO change that holds the top's cell outputs to 88%
of their capacitance limit, with the partition's passing fifth run beside it
and partly beside a CI run. It was made in a second checkout of the same
commit, whose build held the same partition GDS and an equal top layout
(``make final-top`` in this checkout wrote a DEF equal byte for byte). Every
check of the design passed. The run failed only on three pending rows under
which nothing failed any more (the rows are read when the run starts, and
were removed during it).

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1624 s
   PASS  electrical   28 of 28 items passed, 3272 s
   PASS  slack        72 of 72 items passed, 3274 s
   PASS  drc          3 of 3 items passed, 4528 s
   PASS  power        4 of 4 items passed, 4731 s
   FAIL  ir           2 of 3 items passed, 4862 s
           fail pending/*: nothing fails under the pending row tfe:ir: remove the row
   PASS  mutants      2 of 2 items passed, 5089 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row tfe:levels: remove the row
   PASS  faults       1 of 1 items passed, 13 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tfe:record: remove the row
   SIGNOFF FAIL tfe (not signed off): 29 passed; failed: ir, levels, record

======================  ===================  ===================
Figure                  First whole run      Second whole run
======================  ===================  ===================
Setup slack (slow)      +0.048 ns            +0.042 ns
Hold slack (fast)       +0.049 ns            +0.050 ns
Capacitance misses      11 outputs           none
Static drop (worst)     passed, not kept     0.754% (VSS, 8.14 mV)
Power                   49.0 mW              320.3 mW
DRC                     a deck was killed    0 violations
LVS                     partition unproved   clean
Mutants caught          not kept             96.7%, control 100%
Lines and branches      not kept             99.8% and 99.3%
======================  ===================  ===================

The first run's power of 49.0 mW is of the same size as the top's own
cells and memories, and its partition's own run had not ended then. In the
second, each copy of the partition counts with that run's power of 67.8 mW
(``signoff help levels``): 282 mW of the 320 mW are in the macros' figure,
which the four partitions and the strip's four memories make up. The fault entry (a stuck bit in the data
macros' model) failed the flat netlist MBIST, as it must. The clock checks
gave 2.45 ns of latency and 0.21 ns of skew over the top's own registers.
