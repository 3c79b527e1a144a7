Power recovery for release 1.1
==============================

Release 1.1 must draw at most 273 mW in the sign-off workload at the slow
corner, 15% under release 1.0's 321.3 mW, with each partition at most
57.7 mW. Each idea below was judged on a routed layout by sign-off's power
check alone (``signoff run signoff/tfe_pipe.toml --only power`` with an
output folder of its own), which simulates the workload of the locked
testbench on the layout's netlist and reads its parasitics. Such a run takes
about 25 minutes, most of it compiling the netlist. The breakdowns come from
``scripts/power_breakdown.py`` on those folders. No whole sign-off run has
been made on the new layouts yet.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Power
     - Worst setup (slow), hold (fast) of the final stage
     - Tree latency, slow
   * - Release 1.0
     -
     - 67.83 mW
     - +0.323, +0.069 ns
     - 1.38 to 1.67 ns
   * - A
     - banks read only for the blocks that a beat uses, no speculative read
       behind a queued beat, MBIST registers held while idle
     - 58.68 mW
     - +0.388, +0.117 ns
     - 1.29 to 1.57 ns
   * - B
     - A, and each entry of the probe queue and the texel buffer clocked
       through one gate of its own
     - 55.50 mW
     - +0.336, +0.042 ns
     - 2.01 to 2.45 ns
   * - C1
     - A, and no bank read again for the block that its output register holds
     - 51.52 mW
     - +0.430, +0.064 ns
     - 1.35 to 1.62 ns
   * - C2
     - B and C1
     - 48.13 mW
     - +0.285, +0.096 ns
     - 1.55 to 1.94 ns

C1 is kept. The entry gates of B save a further 3.4 mW, but the trees that
the builder puts behind a gate of 117 or 282 flip-flops use 1,100 more
buffers and lengthen the partition's tree by 0.2 to 0.8 ns, and the top's
flat skew with derates, which grows with the insertion delay, is already
over its limit. C1 is far enough under the partition's 57.7 mW without them.

The partition's groups, release 1.0 against C1:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - C1
     - Change
   * - Macros
     - 21.095 mW
     - 6.516 mW
     - -14.579 mW
   * - Clock tree buffers
     - 12.642 mW
     - 12.505 mW
     - -0.137 mW
   * - Clock gates
     - 4.849 mW
     - 4.884 mW
     - +0.035 mW
   * - Flip-flops
     - 22.886 mW
     - 21.046 mW
     - -1.840 mW
   * - Other logic
     - 6.285 mW
     - 6.488 mW
     - +0.203 mW
   * - Leakage
     - 0.075 mW
     - 0.077 mW
     - +0.002 mW
   * - Total
     - 67.832 mW
     - 51.516 mW
     - -16.316 mW

The four data banks fell from 4.8 to 4.9 mW each to 0.8 to 1.4 mW, and
``u_mbist`` from 1.480 to 0.125 mW. The clock network is unchanged at
17.4 mW, now a third of the partition.

Top
---

The top's layout on partition C1 was judged the same way with
``signoff run signoff/tfe.toml --only power``. Without a whole run of the
partition beside it, that run counts the partitions at nothing, so its
42.66 mW is the strip's own power. The strip drew 49.94 mW in release 1.0.

.. list-table::
   :header-rows: 1

   * - Strip group
     - Release 1.0
     - C1
     - Change
   * - Macros
     - 10.655 mW
     - 10.655 mW
     - 0.000 mW
   * - Clock tree buffers
     - 10.869 mW
     - 8.320 mW
     - -2.549 mW
   * - Clock gates
     - 2.228 mW
     - 2.562 mW
     - +0.334 mW
   * - Flip-flops
     - 19.545 mW
     - 14.458 mW
     - -5.087 mW
   * - Other logic
     - 6.595 mW
     - 6.611 mW
     - +0.016 mW
   * - Leakage
     - 0.050 mW
     - 0.050 mW
     - 0.000 mW
   * - Total
     - 49.942 mW
     - 42.656 mW
     - -7.286 mW

The slot state fell from 2.675 to 0.178 mW, the event counters from 2.942 to
1.282 mW and the fill buffer with its MBIST engine from 11.490 to 10.788 mW.
With the four partitions at 51.52 mW each, the top would draw about
248.7 mW, 22.6% under release 1.0's 321.3 mW and within the 273 mW target.
Only a whole sign-off run of both levels gives the figure that counts.

Mutants on the new RTL
----------------------

``signoff run signoff/tfe_pipe.toml --only mutants`` on the new RTL passed
both bars: 26 of 30 mutants caught (86.7%) and 17 of 20 in control. Two
survivors are new and lie in the changed logic:

* Survivor 6 holds bit 1 of a BC1 beat's even banks at 1, so bank 1 is read
  for a footprint that uses only bank 0. The texels are the same and only
  the power rises, so no bench, the locked one included, can tell it apart.
* Survivor 95 loads ``odd_bank1_out`` in every cycle. A bank that is not
  enabled keeps its output, so the register takes the value of its last
  read again in the kit's model, and the texels are the same. Only the power
  rises.

Both change the power alone, which the bench does not measure, and the
locked bench is not changed in this job. The other five survivors were not
analysed again in this session.

What was tried and not kept
---------------------------

* ``set_clock_gating -max_bits 24`` in synthesis cut the partition's clock
  gates from 2,061 to 1,581, but no gate took more than eight flip-flops,
  the kit's fanout limit, and the tree was unchanged.
* Evening out the top's tree on the global routes before the repairs made
  the core clock's skew 0.73 ns and was undone by the tree builder itself,
  and the repairs then left a setup miss of 0.496 ns. The top's global route
  stage is as in release 1.0.
* Letting the top's tree builder copy clock gates left the globally routed
  tree as it was (0.54 ns of skew, 0.74 ns with derates): the late groups
  sit behind one gate that drives one inverter, and the spread lies in the
  tree behind it.

Still open
----------

* The top's flat skew with derates. The top's layout estimate reads
  0.46 ns of skew and 0.66 ns with derates after routing, against 0.33 and
  0.55 ns for release 1.0, while the tree stage read 0.18 and 0.37 ns.
  About 30 of the strip's 6,927 register clock pins arrive 0.1 to 0.3 ns
  after the rest on the global routes, most of them in the miss table's
  ``entry_slot`` and ``entry_line`` groups. The latest,
  ``u_strip.u_table.entry_slot[18][6]``, is driven by a leaf inverter about
  550 um east and 350 um north of its clock gate ``clockgate$_201``, and the
  three levels of inverters behind that gate take 0.74 ns on the global
  routes. Flat timing of the hand-off views reads 0.48 ns of skew and
  0.670 ns with derates at the slow corner in every mode. The miss stands in
  the pending list as ``flat-skew-derates``, under which the flat check
  passes that miss alone. On release 1.0's hand-off views, with the row
  listed and the insertion limit set to 2.0 ns, the check still failed, and
  without the row it fails on the skew.
* Gathering the alpha fields of BC1 texels, which no lane reads (152
  flip-flops in each partition), was not changed.
