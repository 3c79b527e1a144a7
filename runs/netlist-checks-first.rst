First netlist checks
====================

The netlist checks simulate the gate-level netlists of both levels with the
kit's cell models (zero delay, no timing checks) and its SRAM models in their
functional form. They run with ``make scan-shift reset-xcheck mbist-netlist``,
and each has a planted fault of its own that must make it fail
(``scan-shift-bad``, ``reset-xcheck-bad``, ``mbist-netlist-bad``). Every run
writes its log to ``build/netlist/NAME.log``. The flat runs instantiate the
partition netlist four times as ``u_pipe0`` to ``u_pipe3`` under the top's
netlist.

The layout netlists are written from the latest database of each level. In
the recorded run that was the finished partition (``build/tfe_pipe/final``,
routed, with its clock tree) and the placed top (``build/tfe/place``, no
clock tree yet). You can name other databases with ``PIPE_LAYOUT_DB`` and
``TOP_LAYOUT_DB``, or other netlists with ``PIPE_LAYOUT_NETLIST`` and the
like.

.. list-table:: Netlists
   :header-rows: 1
   :widths: 40 30 30

   * - Netlist
     - Instances
     - Scan flops
   * - ``tfe_pipe``, synthesized
     - 44,951
     - none (plain flops)
   * - ``tfe``, synthesized, own cells
     - 26,780
     - none
   * - ``tfe_pipe``, routed (``final``)
     - 148,276, of which 89,096 fill and decap
     - 11,207
   * - ``tfe``, placed, own cells
     - 34,776
     - 7,371
   * - Flat, routed partitions under the placed top
     - 627,880, of which 356,384 fill and decap
     - 52,199

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Netlist
     - Result
   * - Scan shift
     - routed ``tfe_pipe``
     - 8 chains of 1,400 and 1,401 flops, each delivering its pattern after
       exactly its length
   * - Scan shift
     - flat
     - 40 chains: 32 of 1,400 and 1,401 in the pipes, 7 of 988 and 989 on
       ``clk`` and chain 39 of 452 on ``reg_clk`` in the strip; all 52,199
       flops on a chain
   * - Reset from X
     - synthesized and routed ``tfe_pipe``
     - 727 edges, no unknown control output, 12 probes and 32 misses
   * - Reset from X
     - flat synthesized, flat laid out
     - 727 edges, no unknown control output, 24 probes and 66 misses, ID
       read as ``0x54464531``
   * - MBIST
     - flat synthesized, flat laid out
     - ``MBIST_FAIL`` 0 after 5,281 core cycles from the register write
       (running seen 165 cycles after the write)
   * - MBIST, stuck bit
     - flat laid out, bit 41 of ``u_pipe2`` even bank 1 stuck at 1
     - ``MBIST_FAIL`` ``0x00008000``, bit 15 alone (pipe 2, macro 3)

The scan check traces every chain through the netlist from ``scan_in`` to
``scan_out``, across buffers and into the partitions, and counts its flops.
The simulation shifts a pseudo-random pattern of 2,866 bits (twice the
longest chain and 64 more) into every chain in shift mode (``scan_en`` and
``test_mode`` high, both clocks at 25 MHz) and finds the delay at which each
output repeats its own input. Each chain's delay must equal its traced
length, and the chains together must hold every scan flop. Each chain has its
own seed, so a chain that carried another chain's data would match at no
delay.

The reset check starts from all-X with ``rst_n`` and ``reg_rst_n`` low before
the first clock edge, holds them for 6 (partition) or 8 (top) core cycles,
then idles for 300 cycles and sends a few BC1 requests, with a strip or L2
model that answers every miss after 16 cycles. Every control output is
sampled at every rising edge of its clock from the first one on. At the top
that includes the partitions' strip-side and relay ports inside the top, so
the outer pipes' tied far-side inputs are covered too.

Planted faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Fault
     - Outcome
   * - ``scan-shift-bad``
     - SCD of ``u_back.u_texel_out.head[209]``, the middle flop of chain 3,
       tied to 0 in a copy of the routed partition
     - Chain 3 open after 700 flops in the trace, 10,506 of 11,207 flops on
       a chain, and no delay matching in the simulation
   * - ``reset-xcheck-bad``
     - reset of the ``tex_valid`` register tied high in a copy of the
       synthesized partition
     - ``tex_valid`` unknown from the first edge at 3.333 ns, 3,425 unknown
       values, no probe out
   * - ``reset-xcheck-bad``
     - reset of the strip's ``l2_fill_ready`` register tied high in a copy
       of the synthesized top
     - ``l2_fill_ready`` unknown at the first edge
   * - ``mbist-netlist-bad``
     - ``A_DOUT[41]`` of ``u_pipe2`` even bank 1 stuck at 1, by a wrapper
       around the kit's model in copies of both netlists
     - ``MBIST_FAIL`` reads exactly bit 15

The clean MBIST check was also run once on the planted netlists, expecting
``MBIST_FAIL`` 0: the bench stopped with exit 1 and the line
``mbist: MBIST_FAIL 0x00008000 differs from 0x00000000``.

The simulation of the broken chain reports::

   scan: chain 2 delivers the pattern after 1401 cycles
   ERROR: tests/netlist/scan_shift_tb.sv:55: scan: chain 3 delivers no pattern
   scan: chain 4 delivers the pattern after 1401 cycles

Reset at the start of the run
-----------------------------

The first version of the reset bench started with both resets high, ran
three cycles from X and only then asserted them. A register that had lost its
reset could then take a known value from its input in those three cycles and
read as known at every sample after the assertion. The planted
``l2_fill_ready`` register passed the check in that way. The bench now holds
both resets low from time zero, so a register without a reset has seen no
edge at the first sample and reads X there.

.. list-table:: Planted registers without reset
   :header-rows: 1

   * - Register
     - Reset asserted after 3 cycles
     - Reset low from the start
   * - ``u_front.req_ready`` (partition)
     - 1 unknown value, at 23 ns
     - not run
   * - ``u_strip.u_deliver.l2_fill_ready`` (top)
     - 0 unknown values, check passed
     - unknown at 3.333 ns, check failed
   * - ``u_back.u_texel_out.tex_valid`` (partition)
     - not run
     - 3,425 unknown values

Times
-----

The whole set, ``make netlist-checks``, took 43 s of wall time on 2 threads
in the recorded run. The flat scan shift took 4.1 s of it and each flat MBIST
run 4 s. The first runs of the same checks, on the placed and the globally
routed partition, took far longer for the same work: 47 s for the
partition's shift, and 223 s and then 110 s for the flat one. The cause was
not isolated. Even the slowest flat run is short enough, so MBIST runs on the
flat netlist alone, with no partition RTL in its place.

Not covered
-----------

- The top is only placed, so its layout netlist has no clock tree. Run the
  checks again once it is routed.
- The simulation has no delays. The SRAM models take ``A_DLY`` and timing as
  ideal, and MBIST at speed is left to static timing in the ``mbist`` mode.
- The cell models are a copy of the kit's with 100 ps on every flop output,
  made at run time under ``build/netlist/models``. With the kit's models
  unchanged the routed partition's shift passed too, so the copy only guards
  against the race that event simulators can show behind clock gates and tree
  buffers.
- The scan check shifts and never captures, so it proves the chains and not
  the test patterns.
- The reset check asserts both resets together from X. Each reset alone in
  mid-traffic, and an access in the first cycle after it, are tested by the
  testbench on RTL.
- Only a data macro of a pipe has a stuck-bit model. The tag macros and the
  fill buffer's two-port macros are not planted.
