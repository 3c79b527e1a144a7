Flat timing of both clocks on release 1.0's outputs
===================================================

Until release 1.0, flat timing measured the tree of ``clk`` alone and judged
its skew without derates. The register port clock ``reg_clk`` was never
measured flat, although the specification's limits of 5.1 ns insertion and
0.6 ns skew hold for every clock. The check now measures each clock of the
mode in the same way (latest arrival at its register and macro clock pins,
spread of the late arrivals, and spread from the earliest early arrival as
the skew with derates) and holds each figure to those limits, the skew with
derates included. A mode that does not define both clocks, and a clock that
reaches none of its sinks, fail the check.

This run timed release 1.0's own outputs with the new check, from commit
``4a715e9``, reading them in the release run's build folder (``RELEASE``
below) without writing there.

Sign-off's outputs
------------------

::

  make -j 4 flat-timing THREADS=1 FLAT=build/flat \
    FLAT_TOP_NETLIST=$RELEASE/signoff/tfe/layout/final.v \
    FLAT_PIPE_NETLIST=$RELEASE/signoff/tfe_pipe/layout/final.v \
    FLAT_TOP_SPEF_slow=$RELEASE/signoff/tfe/parasitics/slow_1p08V_125C.spef \
    FLAT_TOP_SPEF_fast=$RELEASE/signoff/tfe/parasitics/fast_1p32V_m40C.spef \
    FLAT_PIPE_SPEF_slow=$RELEASE/signoff/tfe_pipe/parasitics/slow_1p08V_125C.spef \
    FLAT_PIPE_SPEF_fast=$RELEASE/signoff/tfe_pipe/parasitics/fast_1p32V_m40C.spef

The six sessions passed in 32 s. The lines of ``clk`` are those that the
previous script printed on the same inputs, character for character. The
summary, with the tree lines of ``func`` at the slow corner alone:

.. code-block:: text

   flat: func slow tree: strip 2.58 to 2.84 ns, u_pipe0 2.50 to 2.65 ns, u_pipe1 2.50 to 2.64 ns, u_pipe2 2.48 to 2.63 ns, u_pipe3 2.49 to 2.64 ns, 55255 sinks, 56 not reached
   flat: func slow reg_clk tree: strip 0.68 to 0.73 ns, 452 sinks, 0 not reached
   flat: func slow setup 0.192 ns (0 failing) hold 0.151 ns (0 failing) insertion 2.84 ns skew 0.36 ns (0.60 ns with derates)
   flat: func slow reg_clk insertion 0.73 ns skew 0.05 ns (0.11 ns with derates)
   flat: mbist slow setup 0.192 ns (0 failing) hold 0.151 ns (0 failing) insertion 2.84 ns skew 0.36 ns (0.60 ns with derates)
   flat: mbist slow reg_clk insertion 0.73 ns skew 0.05 ns (0.11 ns with derates)
   flat: shift slow setup 24.717 ns (0 failing) hold 0.151 ns (0 failing) insertion 2.84 ns skew 0.36 ns (0.60 ns with derates)
   flat: shift slow reg_clk insertion 0.73 ns skew 0.05 ns (0.11 ns with derates)
   flat: func fast setup 1.931 ns (0 failing) hold 0.039 ns (0 failing) insertion 1.29 ns skew 0.21 ns (0.32 ns with derates)
   flat: func fast reg_clk insertion 0.31 ns skew 0.03 ns (0.05 ns with derates)
   flat: mbist fast setup 1.931 ns (0 failing) hold 0.039 ns (0 failing) insertion 1.29 ns skew 0.21 ns (0.32 ns with derates)
   flat: mbist fast reg_clk insertion 0.31 ns skew 0.03 ns (0.05 ns with derates)
   flat: shift fast setup 27.709 ns (0 failing) hold 0.039 ns (0 failing) insertion 1.29 ns skew 0.21 ns (0.32 ns with derates)
   flat: shift fast reg_clk insertion 0.31 ns skew 0.03 ns (0.05 ns with derates)

The skew of ``clk`` with derates is 0.5992 ns at the slow corner, printed to
four places by a copy of the script, so it passes by less than a
picosecond. ``reg_clk`` reaches all of its 452 registers in every mode and no
macro; its tree lines are the same in the three modes of a corner.

The hand-off's views
--------------------

The same command on the hand-off's netlists and nominal parasitics
(``$RELEASE/handoff``, into ``FLAT=build/flat-handoff``) failed at the slow
corner in all three modes, on the skew with derates of ``clk``:

.. code-block:: text

   flat: func slow setup 0.236 ns (0 failing) hold 0.114 ns (0 failing) insertion 2.68 ns skew 0.40 ns (0.61 ns with derates)
   flat: func slow reg_clk insertion 0.70 ns skew 0.05 ns (0.11 ns with derates)
   flat: func slow FAIL skew with derates: 0.613 ns, at most 0.6 ns

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner
     - Sign-off's outputs
     - Hand-off's views
   * - ``clk`` skew with derates
     - 0.599 ns, passes
     - 0.613 ns, fails
   * - ``reg_clk`` insertion
     - 0.73 ns
     - 0.70 ns
   * - ``reg_clk`` skew and skew with derates
     - 0.05 and 0.11 ns
     - 0.05 and 0.11 ns

CI runs ``make flat-timing`` on the hand-off's views, so that step fails on
this layout until the skew of ``clk`` with derates comes down. The layout was
not changed here.

Planted faults
--------------

``make flat-timing-test THREADS=4`` with the sign-off inputs above:

.. code-block:: text

   flat-timing-test: wrong instance fails: flat: func slow FAIL parasitics: u_pipe3 has 62830 of 63169 drivers without parasitics
   flat-timing-test: untouched session, log in build/flat/test/untouched.log
   flat-timing-test: derates fails: flat: func slow FAIL skew with derates: 0.599 ns, at most 0.59 ns
   flat-timing-test: register_clock fails: flat: func slow FAIL reg_clk insertion: 0.73 ns, at most 0.72 ns
   flat-timing-test: register_clock fails: flat: func slow FAIL reg_clk skew: 0.05 ns, at most 0.04 ns
   flat-timing-test: reg_clk_held fails: flat: func slow FAIL tree: reg_clk reaches none of its 452 sinks

On the hand-off's views the test also passed, with the derates limit at
0.60 ns. With the judgement of the skew with derates taken out of the script
by hand, the test stopped with ``derates passed the check``.

Not run
-------

Neither ``make signoff`` nor ``make ci`` was run. The typical corner is not
part of flat timing.
