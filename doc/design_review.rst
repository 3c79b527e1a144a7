Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second reading of the plan
against the requirements added R2-1 to R2-4. Cases found while closing the first
signed-off layouts were added as C-1 and onwards, and findings of the power
recovery for release 1.1 as P-1 and onwards, and faults in a released
layout that sign-off did not show as L-1 and onwards. Each row gives the failing case,
its severity, what the design does about it and the test or run that covers it.
The status of each test is in the README's results table and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Probe A misses line X in set 5 and writes its tag in the compare
       cycle, while probe B, one cycle behind, has already read the old tag of
       set 5. B misses X a second time, or hits the old line of another
       texture.
     - Every lookup is compared with the buffered tag writes, youngest
       first. The same index and line is a hit on the new line, the same index
       with another line a miss.
     - Pipeline model; bench run ``collisions`` (one cold line, two textures
       on one set)
   * - DR-2
     - high
     - A BC3 pair needs two entries of a bank and lands on entries that a BC1
       tag still names, so a later BC1 probe decodes BC3 color data.
     - One index holds one 16-byte line for every format, written across both
       banks by one fill, with its own tag entry. A BC2 or BC3 block is one
       line, and its pair takes two consecutive indices. Lines of different
       formats never share an entry, because every fill rewrites the tag of
       the index that it fills.
     - Bench run ``collisions`` (BC1 and BC3 lines on colliding indices)
   * - DR-3
     - high
     - The tag macro has one port. With a miss in most lookup cycles, lookups
       and tag writes cap the rate near 0.8 to 0.89 probes a cycle.
     - Tag writes wait in a two-entry buffer for a cycle without a read. A
       lookup of the same line as the previous one does not read the macro.
       The stage stalls only when the buffer is full.
     - Bench run ``workload`` (``probes_per_1000_cycles``)
   * - DR-4
     - high
     - The outer pipe's miss round trip through the relay outgrows a 32-entry
       probe queue at long L2 latency, and a refusal reaches the outer pipe
       three cycles late, so misses in flight are lost.
     - The specification fixes the L2 latency covered at full rate at 16
       cycles and the probe queue is sized to the outer pipe's round trip.
       Misses are credited against an eight-entry queue for each pipe in the
       strip, with credits returned through the relay.
     - Protocol model with credits; bench runs ``workload`` (outer pipes at
       16 cycles) and ``misses`` (full miss queue)
   * - DR-5
     - high
     - Pipe 0 queues slot 7 twice. Freeing the slot at its first delivery lets
       line Z reuse it, and the second delivery returns Z's data as X. A merge
       in the cycle of a slot's last delivery fails the same way.
     - Each slot counts the deliveries still owed and is freed at zero. A
       merge and a last delivery in one cycle leave the count at one.
     - Protocol model; bench run ``misses``
   * - DR-6
     - high
     - ``rst_n`` falls with misses at L2. After release slot 0 is reused and
       L2's late fill for the old id is delivered as the new line. Tags left
       from before the reset, or random at power-up, hit lines whose data
       never arrived.
     - The L2 port is in the ``rst_n`` domain, and L2 returns no fill for a
       miss sent before the reset (integration rule). Every tag is cleared
       after ``rst_n`` while ``req_ready`` is low.
     - Bench run ``reset_core``
   * - DR-7
     - high
     - MBIST starts while fills are outstanding, so a fill is lost and its
       slot returns March data as texels, and tags left holding a background
       can hit. The macros also forbid any access in the cycle before and
       after ``A_BIST_EN`` changes.
     - MBIST starts only after new requests are refused and every pipe, miss
       and slot has drained. The engines hold every enable low around each
       ``A_BIST_EN`` edge and gate the BIST clock on before it rises and off
       after it falls. The run ends with every word at zero, so every tag is
       invalid.
     - Bench run ``mbist_traffic``
   * - DR-8
     - medium
     - A counter on ``reg_clk`` sees one event in three at full rate, and a
       read that waits on the core hangs while ``rst_n`` is low.
     - Counters count on ``clk``. The register block answers from a copy
       refreshed through a synchronized handshake, also while ``rst_n`` is
       low.
     - Bench runs ``registers`` and ``reset_core``
   * - DR-9
     - medium
     - The outer pipes' far-side inputs face the die edge, float in silicon
       and read X in four-state simulation.
     - A 15 um margin on the north and south edges holds their ties.
     - Floorplan check in CI (every partition input driven)
   * - DR-10
     - high
     - Four 702.83 um two-port macros in a row need 2,811 um in a strip of
       about 2,600 um.
     - The fill buffer's macros form a two-by-two block at the strip's west
       end.
     - Top floorplan run, macro legality in the floorplan check
   * - DR-11
     - high
     - A single 30 um TopMetal2 trunk fed at one end drops about 5.3% at
       1.25 times a lower bound of the power.
     - Each tap feeds a group of straps of at most 30 um each, sized from the
       first power estimate, tied on TopMetal1 in the strip and every channel.
       The 2% limit at 1.25 times the sustained power is shared as 1.2% for
       the top and 0.4% for a partition at the sustained power.
     - Static drop check on the top's grid before placement; signoff ir
   * - DR-12
     - high
     - A four-cycle probe left at cycle 19, one over the hit-latency limit of
       18.
     - The data read of the probe at the queue head moves into the compare
       cycle, so a probe of n cycles leaves at 13 + n.
     - Bench run ``latency`` (``hit_latency_cycles``)
   * - DR-13
     - medium
     - A compare over all 256 live slots costs about 16,600 instances, 59% of
       the top's own budget.
     - The miss table compares only the 48 outstanding misses, each pointing
       to its slot.
     - Cell count of the top at the first synthesis
   * - DR-14
     - medium
     - One buffer read a cycle can't keep up with one write a cycle when reads
       are lost to idle cycles and repeated merged slots, so the buffer fills
       and the fill port stops.
     - A fill that is the next one owed goes from the L2 input register to
       its bus, the buffer serves only early fills, and the two buses can
       carry different fills in one cycle.
     - Bench run ``workload`` asserts that ``l2_fill_ready`` never falls
   * - R2-1
     - high
     - Line O is resident at index i. Lookups X (index i, miss), Y (index j,
       miss) and O follow back to back. O reads tag O, the buffer holds X and
       Y, the stage stalls, and X's tag drains into index i while O waits. O
       still matches its registered tag and hits, and returns X's texels.
     - A buffered write that drains to the index of a held lookup replaces
       the tag that the lookup read, so O misses.
     - Pipeline model, with a run that leaves the rule out and finds the
       false hit; bench run ``collisions``
   * - R2-2
     - high
     - With a mip chain packed byte by byte, a BC1 level one block wide
       shares a line with the next level, so the design reads the wrong bank
       and shows the wrong level.
     - The specification fixes the layout: every block row starts on a line,
       BC1 rows are padded to whole block pairs, and levels follow one another
       from the base.
     - Bench run ``formats`` (levels one block wide)
   * - R2-3
     - high
     - MBIST is requested while a held texel port keeps 20 hits in the probe
       queue. With no miss outstanding the engines would start at once and the
       queued hits would return March data.
     - The run starts only when every pipe reports that it holds no probe from
       its request register to its texel output and that its miss and fill
       queues are empty, in addition to the strip's own drain.
     - Bench run ``mbist_traffic``
   * - R2-4
     - high
     - The texel port carries no marker of a request's last probe, so the
       filter can't group probes into pixels.
     - Bit 287 of the texel word marks the last probe of a request. The
       bilinear and level weights fit in bits 256 to 275.
     - Every bench run separates requests by bit 287 alone
   * - C-1
     - medium
     - The utilization check failed only above 62% and counted the top's
       channels and margins, so a top whose strip was far under-filled, or a
       partition far under its target, passed it.
     - The partition is measured over its core and the top over its strip,
       the region that the floorplan sizes, and each level must lie within
       two points of 62% on either side.
     - ``make utilization-test`` with an over-filled and an under-filled top
   * - C-2
     - high
     - Under each group of eight TopMetal2 straps of one net, the other
       net's Metal1 rails ran about 270 um between feeds, and near the feeds
       the rails reached 98% of the current density bar at 1.25 times the
       sustained run's power.
     - TopMetal1 spurs of the missing net in every second gap of each group
       feed those rails at most about 80 um apart. Metal inside a cell's
       supply pin is judged at that cell's own current.
     - ``make power-checks LEVEL=tfe`` and its planted stub, on each whole
       sign-off run
   * - C-3
     - medium
     - The bench's SRAM models let the fill buffer's two-port macro be read
       and written at one address in one cycle, which its datasheet leaves
       undefined, and the latency run had no beat that looks up the odd cache
       alone. Mutants of the fill buffer's BIST read enable and of the data
       stage's even lookup survived.
     - The models fail a run on such a conflict and on any write with the
       read enable high, and the latency run checks a beat that looks up the
       odd cache alone. The RTL is unchanged.
     - Bench runs ``mbist``, ``mbist_traffic`` and ``latency`` (record Mutant
       survivors of the first signed-off draws)
   * - P-1
     - medium
     - The register clock's tree was never timed flat, so its insertion delay
       and skew went unchecked against the specification's clock limits,
       which hold for every clock.
     - Flat timing measures each clock of a mode, ``reg_clk`` beside ``clk``,
       and fails when either is over its insertion or skew limit or reaches
       none of its sinks.
     - ``make flat-timing`` and ``make flat-timing-test`` (record Flat timing
       of both clocks on release 1.0's outputs)
   * - P-2
     - high
     - The core clock's flat skew with derates was 0.60 ns on sign-off's
       parasitics and 0.61 ns on the hand-off's, at and over the 0.6 ns
       limit, and no check judged it.
     - Flat timing judges the skew with derates against the same limit. The
       top's clock gates share their registers out by place, the tree is
       built of buffers alone and evened out on the routed wires, which
       brings it to 0.48 ns on the hand-off views.
     - ``make flat-timing`` (records Power recovery for release 1.1 and Top
       clock skew for release 1.1)
   * - P-3
     - medium
     - The top's floorplan and placement stages printed a drop of 1.41% and
       1.58% against the top's 1.2% and went on, while sign-off read 0.61%.
       The estimate's power was 1.2 times too high, was compared with the
       budget of the wrong power basis, and the router's solver read 1.3 to
       1.5 times sign-off's drop on the same inputs.
     - The stages solve the drop in sign-off's solver at 1.25 times the
       sustained power and stop over the top's 1.5% at that basis. On
       release 1.0's layout the estimate agrees with sign-off within 15%.
     - ``make drop-estimate-test`` (record Top drop estimate against the
       sign-off)
   * - P-4
     - medium
     - The data banks were read in pairs on every beat and read again for a
       block that their output registers held, the MBIST engines and the
       strip's slot state and counters were clocked in every cycle, so the
       workload drew 321.3 mW where the function needs far less.
     - Each bank is read only for a block that a beat's texels use and that
       its output register does not hold, and the idle registers load only
       when they change.
     - ``make power-breakdown`` on each whole sign-off run (records Power
       breakdown of release 1.0 and Power recovery for release 1.1)
   * - P-5
     - medium
     - The top's own tree report left out the buffer macros' BIST clock
       pins, which were the latest sinks, so it read 0.47 ns of skew with
       derates where flat timing read 0.68 ns on the same layout.
     - The report counts every clock pin of the buffer macros.
     - The ``tree:`` lines of the top's stages against ``make flat-timing``
       (record Top clock skew for release 1.1)
   * - P-6
     - high
     - The partition's floorplan sized its core from the netlist's cells, so
       release 1.1's larger cache logic grew the die to 2,888,600 um2 and the
       top's to 14,136,800 um2, past the outlines frozen at RTL freeze, and
       only sign-off's goals found it.
     - The floorplan keeps the rows that fit the frozen outline and prints
       when it holds the core to them. The cells then stand at 62.0%.
     - The ``floorplan:`` line of the partition's floorplan stage and
       sign-off's ``goals`` (record Working sign-off of release 1.1)
   * - P-7
     - high
     - The fill buffer's macro block had its columns three gcells apart, so
       206 of the 307 nets between the strip's logic north and south of it
       went round its ends, 466 mm of wire. The strip's compare path ran
       through five nets of 1.6 to 2.6 mm for pins 320 um apart, which the
       flow timed at +0.45 ns and sign-off's slow corner at -0.273 ns.
     - The columns stand 16 gcells apart, and each column edge lies between
       two supply straps. With cells in the gap, 119 nets crossed, 38 of
       them round the ends, 120 mm of wire, and sign-off's slow corner read
       +0.152 ns. The gap now holds no rows (P-9): 347 nets cross without
       cells between, 61 of them round the ends, 259 mm of wire.
     - ``make buffer-crossings`` and sign-off's ``slack`` (record Working
       sign-off of release 1.1)
   * - P-8
     - medium
     - The partition's ECO judged capacitance against the full Liberty
       limits on the flow's nominal extraction, so sign-off's slow
       parasitics found one inverter at 312.4 fF against 300 fF.
     - The partition's ECO holds every output to 88% of its limit, as the
       top's does, and repairs when a limit is over.
     - The ``eco:`` lines of the partition's ECO and sign-off's
       ``electrical`` (record Working sign-off of release 1.1)
   * - P-9
     - high
     - The rows in the fill buffer's column gap lay under VSS straps only,
       and the grid builder fed their VDD rails from a TopMetal2 stripe of
       its own, 2.37 um wide and 297 um long, 4.3 um from the 19 um VSS
       straps beside it. TopMetal2 needs 5.0 um beside a wide line over
       50 um of parallel run, and the top's sign-off marked it twice
       (rule TM2.bR). No line of the floorplan asks for that stripe.
     - The floorplan drops the 77 rows between the columns, so the gap is a
       routing channel with no rails and the stripe is not drawn.
     - The ``floorplan:`` line of the top's floorplan stage and sign-off's
       ``drc`` (record Working sign-off of release 1.1)
   * - L-1
     - high
     - The top's fill buffer macros stood in two abutted rows (releases 1.0
       to 1.2). Each macro's N-well and edge Metal2 reach its outline, so
       along the shared edge the wells stood 0.01 um apart against 0.62 um
       (NW.b) and the Metal2 0.06 um against 0.21 um (M2.b). Sign-off's
       ``drc`` takes the kit's macros as black boxes and counts no marker
       inside their outlines, so it passed the layout.
     - The rows stand 3.36 um (eight Metal3 pitches) apart. The floorplan
       check holds every two SRAM macros at both levels 3.2 um apart or more
       (``macro_gap``), and ``make macro-drc`` runs the kit's main and
       maximal decks on a window round the facing edges of every two macros
       less than 10 um apart.
     - ``make check-floorplan`` and ``make macro-drc``, each with a planted
       abutment that must fail, in CI (record Buffer macro rows apart)
