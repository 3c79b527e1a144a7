Uklune-TFE integration notes
============================

These notes are for the chip's integration team. They list what the chip must
provide around ``tfe`` and what the hand-off views contain. The port and
register behaviour is in the interface guide (Uklune-TFE interface).

Clocks and resets
-----------------

``clk`` (150 MHz) and ``reg_clk`` (50 MHz) are independent, and no phase
relation between them is assumed. In scan shift both run at 25 MHz. Both
clock pins are on the west edge within the strip's span, and the chip's clock
tree must deliver them to those pins with the slew of an ``sg13g2_buf_4``
driving 20 fF or better.

``rst_n`` and ``reg_rst_n`` may be asserted at any time, asynchronously. They
are released inside ``tfe`` through synchronizers, so the chip's reset
controller needs no synchronization of its own. Either may be asserted alone:
the other domain keeps working.

L2
--

Connect L2 to the ``l2_miss_*`` and ``l2_fill_*`` ports. L2 must:

* return exactly one fill for each miss, carrying the miss's ``l2_miss_id``,
  in any order;
* return the full 16-byte line, byte ``k`` in bits ``8k+7:8k``;
* return no fill for a miss that it received before ``rst_n`` was last
  asserted. Reset L2's miss tracking with ``tfe``'s ``rst_n``, or have L2 drop
  the fills of misses from before the reset;
* keep its miss-to-fill latency at 16 cycles or less for the pipes to run at
  full rate. A longer latency is correct but slows the pipes.

``l2_fill_ready`` is high whenever ``tfe`` is out of reset, because every
outstanding miss owns its buffer slot. L2 may hold ``l2_miss_ready`` low at
any time.

Textures
--------

Texture images must be stored in the layout of the interface guide (section
Texture layout in memory): each block row starts on a 16-byte line, BC1 rows
are padded to whole block pairs, and the levels follow one another from the
base. A mip chain packed byte by byte is not read correctly.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` with a 9 ns budget
each way. To run MBIST, write 1 to ``MBIST_CTRL``, poll ``MBIST_CTRL`` until
bit 2 (done) is set, then read ``MBIST_FAIL``. The core refuses texture
requests from the request until the run ends, and a run takes about 5,200
``clk`` cycles after the pipes have drained.

Test
----

``scan_en`` and ``test_mode`` are static in functional operation and must be
tied to 0 there. The 40 chains map to the scan ports as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
   * - ``scan_in[8P+7:8P]``, ``scan_out[8P+7:8P]``
     - pipe P, chains 8P to 8P+7
     - ``clk``
   * - ``scan_in[38:32]``, ``scan_out[38:32]``
     - strip
     - ``clk``
   * - ``scan_in[39]``, ``scan_out[39]``
     - strip
     - ``reg_clk``

In test mode the reset synchronizers are bypassed, so ``rst_n`` and
``reg_rst_n`` act directly.

Supply
------

``tfe`` has five VDD and five VSS taps on TopMetal2, at 0.1, 0.3, 0.5, 0.7
and 0.9 of the die width on the north and south edges (north VDD, VSS, VDD,
VSS, VDD from west to east, south the opposite). These are its only supply
pins. The pad ring must feed every tap. The static drop inside ``tfe`` is held
to 1.6% of the supply at the sustained run's power, which leaves the chip 0.4%
of the 2% budget at 1.25 times that power for its own ring.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``, from
the final database of each level: the GDS (the top's with the four placed
partitions merged in), the LEF abstract, a Liberty view for each of the slow,
typical and fast corners (each written in a router session of its own), the
netlist with and without supply connections, the SPEF of each corner and the
SDC of each mode (``func``, ``mbist`` and ``shift``). ``build/handoff/MANIFEST``
holds the SHA-256 digest of each file. The contents, the extraction rules and
the limits of the views are described in the hand-off guide (Hand-off views
and flat timing).

The top's timing views take the partitions' arcs from the partition's views,
so paths inside a partition are seen only by flat timing across the
hierarchy, which the same guide describes (section Flat timing). Integration
should time the chip with the top's netlist and the partition's netlist
linked, and the partition's SPEF read once for each of ``u_pipe0`` to
``u_pipe3``.
