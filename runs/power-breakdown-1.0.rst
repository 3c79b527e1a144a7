Power breakdown of release 1.0
==============================

``make power-breakdown`` was run on the sign-off folders of the Release 1.0
run (commit ``9415e63``). The power is sign-off's, on the workload run of
the locked testbench, mode ``func``, corner ``slow_1p08V_125C``. Each group
holds the internal and switching power of its cells, and leakage stands
apart. Clock tree buffers are the cells that the tree builder named
``clkbuf_*``. The top counts each partition at the 67.83 mW of the
partition's own run, as the sign-off total does.

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - ``tfe_pipe``
     - Share
     - ``tfe``
     - Share
   * - Macros
     - 21.095 mW (6)
     - 31.1%
     - 10.655 mW (4)
     - 3.3%
   * - Partitions
     -
     -
     - 271.320 mW (4)
     - 84.5%
   * - Clock tree buffers
     - 12.642 mW (4,659)
     - 18.6%
     - 10.869 mW (2,673)
     - 3.4%
   * - Clock gates
     - 4.849 mW (2,017)
     - 7.1%
     - 2.228 mW (1,015)
     - 0.7%
   * - Flip-flops
     - 22.886 mW (12,082)
     - 33.7%
     - 19.545 mW (7,371)
     - 6.1%
   * - Other logic
     - 6.285 mW
     - 9.3%
     - 6.595 mW
     - 2.1%
   * - Leakage
     - 0.075 mW
     - 0.1%
     - 0.050 mW
     - 0.0%
   * - Total
     - 67.832 mW
     -
     - 321.262 mW
     -

By unit
-------

Synthesis flattens the logic, so cells without a hierarchical name (the
tree, repair and hold buffers and most gates of the logic) count under the
level's own cells.

.. list-table::
   :header-rows: 1

   * - ``tfe_pipe`` unit
     - Power
     - Share
   * - ``u_back.u_data_stage``
     - 25.966 mW
     - 38.3%
   * - Level's own cells
     - 23.835 mW
     - 35.1%
   * - ``u_front``
     - 4.379 mW
     - 6.5%
   * - ``u_back.u_texel_out``
     - 3.051 mW
     - 4.5%
   * - ``u_back.u_gather``
     - 2.031 mW
     - 3.0%
   * - ``u_back.g_lane[*]``
     - 1.736 mW
     - 2.6%
   * - ``u_mbist``
     - 1.480 mW
     - 2.2%
   * - ``u_lookup`` and its two tag stages
     - 3.729 mW
     - 5.5%

.. list-table::
   :header-rows: 1

   * - ``tfe`` unit
     - Power
     - Share
   * - Four partitions
     - 271.320 mW
     - 84.5%
   * - Level's own cells
     - 19.714 mW
     - 6.1%
   * - ``u_strip.u_buffer`` (four macros and the MBIST engine)
     - 11.490 mW
     - 3.6%
   * - ``u_strip.u_deliver``
     - 6.019 mW
     - 1.9%
   * - ``u_strip.u_counters``
     - 2.942 mW
     - 0.9%
   * - ``u_strip.u_table``
     - 2.876 mW
     - 0.9%
   * - ``u_strip.u_slots``
     - 2.675 mW
     - 0.8%
   * - ``u_strip.g_order_queue[*]``
     - 2.072 mW
     - 0.6%

What the function does not need
-------------------------------

The per-instance report and the workload's activity show the following.
The workload sends each pipe one BC1 trilinear request a cycle, eight in a
row on the same pair of lines at levels 0 and 1, and the fill port is busy
in every cycle.

* A flip-flop clocked in every cycle draws about 5 uW at this corner
  whether its data changes or not (``u_mbist.expect_0[3]``: 5.11 uW with no
  switching power), and one behind a closed clock gate draws about 0.7 uW.
  Of the partition's 12,082 flip-flops, 3,601 are clocked in nearly every
  cycle and draw 16.4 mW.
* The four data banks draw 4.8 to 4.9 mW each. Every beat read both banks of
  each level, while a BC1 footprint inside one block needs only the bank of
  its block column. At level 1 the workload's footprints never leave block
  column 0, and at level 0 two of eight cross into column 1. Within a group
  of eight requests every beat reads the block that the beat before it read,
  which the bank's output register still holds.
* The data stage read a beat ahead speculatively while the probe queue held
  a beat, although such a read can never be taken.
* The MBIST engine's address, data and expected-value registers (270 bits
  in each partition, 1.48 mW, and 134 bits in the strip) were loaded in every
  cycle while no run was on.
* The strip's slot state (512 bits, 2.6 mW) was loaded bit by bit with an
  enable of its own, so synthesis kept a multiplexer on each bit and the
  clock reached all of them in every cycle. The twelve event counters (384
  bits, 2.0 mW) loaded all 32 bits on every event.
* Synthesis puts at most eight flip-flops behind one clock gate, the kit's
  fanout limit, and the tree builder places two inverters behind each gate.
  The partition's 2,017 gates draw 4.8 mW, and 545 of them gate the probe
  queue's 40 entries, which are written about once in 40 cycles.
* The gather stage loads the alpha fields of every texel (152 bits) also
  for BC1, whose lanes never read them. This was left as it is.

The run record "Power recovery for release 1.1" gives what was changed and the figures after.
