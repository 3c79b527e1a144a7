Protocol models
===============

Two Murphi models check the parts of the design in which requests meet on one
line or one resource. The first holds the miss and fill protocol between the
pipes, the strip and L2, one message at a time. The second holds one pipe's
tag and data pipeline, one clock cycle at a time. Rumur translates each model
into a C program that visits every reachable state and checks every property
in each of them.

The models come before the RTL. What they found, and what had to be decided to
write them, is listed at the end of each model's section for the interface
specification to take up.

Running the models
------------------

Run ``make model`` from the top of the checkout. It is not part of CI. The
target runs, one after another on one thread:

* ``model-check-miss_fill`` and ``model-check-pipeline``, which must find no
  error;
* six fault runs (``model-fault-NAME``), each of which changes one rule in a
  copy of a model and must find its own violation.

Each run translates its model into ``build/model/NAME.c``, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs the checker under a limit of 300 s. A model
run fails on a violated invariant or assertion, a deadlock, a violated
liveness property, a cover property that is never reached, a time-out or any
error of the tools. It prints its cover counts, then its states and seconds. A
fault run fails unless the checker stops on the property that the run names,
and it leaves that counterexample in ``build/model/fault_NAME.trace``. You can
run any one of them by its target name.

Miss and fill protocol
----------------------

The model is ``model/miss_fill.m``. Each rule firing is one message or one step
of one unit, and the units run in any interleaving. Lines, fill buffer slots
and miss table entries are scalarsets, so the checker visits one state for
each renaming of them.

.. list-table:: Contents of the miss and fill model
   :header-rows: 1

   * - Unit
     - Model
     - Design
   * - Pipes
     - 2: pipe 0, outer, reaches the strip through the relay in pipe 1
     - 4, on two buses
   * - Relay
     - Misses, miss credits, fills and fill credits, each passed on in order
       after any delay
     - One register in each direction
   * - Miss queue and miss credits
     - 2 entries for each pipe
     - 8
   * - Arbiter
     - Takes any queue head that is not refused
     - Round-robin
   * - Miss table
     - 2 entries
     - 48
   * - Fill buffer
     - 2 slots, each with its count of deliveries owed
     - 256
   * - Order queue
     - 2 entries for each pipe
     - 32
   * - Fill queue and fill credits
     - 1 entry for each pipe
     - 8
   * - L2
     - Takes a miss from the L2 miss register and returns any outstanding
       fill
     - Any order and latency
   * - Lines
     - 3
     - 2^28
   * - Misses outstanding
     - At most 3 for each pipe
     - Limited only by the queues
   * - Core reset
     - Any time, with L2 dropping every miss sent before it
     - ``rst_n``

The size is the smallest at which requests collide in every way that the
protocol must handle. Two pipes are the fewest that can merge into one slot,
and with one of them behind the relay, the two pipes of one bus are covered.
Two slots and two table entries are the fewest with which L2 can return fills
out of order and a slot can be freed and taken again while another is live.
With three lines, a third line can wait for a slot while two others hold both
slots, and a slot that was freed early is taken for a different line, which is
what corrupts data. An order queue of two lets one pipe owe one slot twice, a
miss queue of two lets a credit come back while another miss waits, and one
fill queue entry is enough to close the fill-credit loop through the relay.

The limit of three outstanding misses for each pipe is the cut that keeps the
run inside 300 s. With five, as many as the queues allow, the model had 6.6
million states and its liveness proof did not finish in time. Three misses can
still fill the miss queue behind a refused head or fill the order queue with
one more miss waiting.

.. list-table:: Checks of the miss and fill model
   :header-rows: 1

   * - Property
     - Checks
   * - Every live slot owes one delivery for each order-queue entry
       (invariant)
     - Ownership: no slot is freed before its last delivery, and a merge in
       the cycle of the last delivery leaves the count at one
   * - A free slot is not queued, tabled or outstanding (invariant)
     - Ownership: no slot is taken again while anything refers to it
   * - A table entry names a slot that waits for its line (invariant)
     - A merge joins a slot that will receive the merged line
   * - Fill buffer slot holds another line (assertion at every delivery)
     - Data
   * - Fill out of the pipe's miss order (assertion in the pipe)
     - Order: each pipe receives its fills in its own miss order
   * - Fill that the pipe does not expect, miss or fill without a credit,
       credit not owed, fill without an outstanding miss, slot already
       outstanding at L2, delivery not owed, merge into a slot without a miss,
       fill without a table entry (assertions)
     - A message that its receiver's state does not expect
   * - Every miss is delivered (liveness)
     - From every reachable state, a state in which no pipe waits for a fill
       can be reached
   * - No state without an enabled rule (deadlock detection)
     - Progress
   * - Four cover properties
     - A merge in the cycle of a slot's last delivery, one pipe owing one slot
       twice, both pipes waiting for one slot, and an early fill waiting in
       the buffer behind another slot are all reached

Rumur's liveness property means that the goal stays reachable from every
state. Because the model is finite and L2, the relay and the pipes can always
act, every miss is delivered once L2 is fair. A cycle in which an unfair
arbiter serves one pipe forever is not ruled out, and the round-robin order
that prevents it is outside the model.

The model leaves out the south bus and pipes 2 and 3, which repeat the north
ones. It delivers a fill that both pipes of a bus wait for as two steps, not as
one bus transfer with two valid bits. It leaves out the L2 latency and the
sizes that full rate needs, ``STATUS.fill_error``, the drain before MBIST, the
register port and ``reg_rst_n``. The pipes send any line at any time and take
fills at any time, because their tag and data stages are in the second model.

Decisions in the miss and fill model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. A fill stays in the L2 input register for one cycle. In that cycle its
   table entry still matches, so the arbiter can merge into the slot, and the
   fill can go straight to every pipe whose order queue has the slot at its
   head. At the end of the cycle the fill is written into its slot, the table
   entry is released, and the slot is freed only if its count is zero after
   every merge and delivery of that cycle. Freeing it at the delivery instead
   loses the merge (fault run ``slot_freed_in_arrival_cycle``).
#. A head that matches an outstanding miss is refused only while its pipe's
   order queue is full. A full table, no free slot or a busy L2 miss register
   refuse only a head that needs a new slot. The specification's list of
   refusals can be read as applying to every head. Because the model lets the
   arbiter wait in any state, its safety results hold for either reading.
#. The strip returns a miss credit when the arbiter takes the head, whether
   it merges or sends a new miss. The outer pipe's credit passes through the
   relay.
#. The strip sends a fill to a pipe only while it holds a fill credit for it,
   and the pipe returns the credit when its data stage takes the fill.
#. A core reset clears the pipes, the relay and the strip at once. A fill
   whose slot has no outstanding miss is an error in the model, because with
   the reset rule for integration it can't occur. The design drops such a
   fill and sets ``STATUS.fill_error``.

Tag and data pipeline
---------------------

The model is ``model/pipeline.m``. Each rule firing is one clock cycle of the
even cache's tag stage and of the pipe's data stage. The inputs of a cycle are
chosen freely: the next lookup (one of three lines, or none), whether the
strip takes a miss, whether a fill arrives, and two inputs that stand for the
odd cache, a hold that it adds and a miss that it adds to the beat. A beat that
misses in both caches therefore takes two fills, the even one first.

.. list-table:: Contents of the pipeline model
   :header-rows: 1

   * - Unit
     - Model
     - Design
   * - Tag macro
     - 2 sets, single port
     - 256 sets
   * - Lines
     - 3: lines 0 and 1 in set 0, line 2 in set 1
     - 2^28
   * - Write buffer
     - 2 entries
     - 2
   * - Read stage and compare stage
     - The lookup, its reuse flag and its registered tag
     - Cycles 9 and 10
   * - Previous lookup
     - Its line, for reuse
     - The same
   * - Probe queue
     - 3 beats
     - 32
   * - Miss queue in the pipe
     - 3 entries, room for two misses needed
     - Not sized in the specification
   * - Strip and L2
     - Take misses and return fills in miss order, after any delay
     - The miss and fill protocol
   * - Data banks
     - The line held at each set
     - Two 64-bit banks
   * - Odd cache
     - A free hold in any cycle and a free miss in any beat
     - A second tag stage in step

Two sets are the fewest in which another set's lookup can sit between two
lookups of one set, so that a buffered write of one set and a held lookup of
the other are both present. Three lines, two of them in one set, let a set
change owner while a third line is elsewhere. The write buffer is the
specification's two entries. Three beats in the probe queue let the buffer be
full while the probe queue is not, so each of the three causes of a hold can
occur alone.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Property
     - Checks
   * - False hit (assertion at every compare)
     - A lookup hits only where a sequential direct-mapped cache, updated at
       each compare in lookup order, holds its line
   * - Duplicate miss (assertion at every compare)
     - A lookup misses only where that cache does not hold its line
   * - Probe uses another line's data (assertion in the data stage)
     - Every beat's data is its own line's
   * - Fill out of miss order (assertion in the data stage)
     - Each miss takes its own fill, in order
   * - Every lookup leaves the data stage (liveness)
     - From every reachable state, a state with no lookup in either stage and
       an empty probe queue can be reached
   * - Five cover properties
     - A held lookup taking a drained tag, a hold on a full write buffer, a
       reused result, the data stage waiting for a fill and a beat waiting for
       two fills are all reached

The two assertions at the compare together require that every lookup hits or
misses exactly as the sequential cache does.

The model leaves out the odd cache's own tags, which behave as the even
cache's. It leaves out the probe generator, because the beats of a probe are
consecutive lookups, and BC2 and BC3 pairs, whose two indices behave as two
lines. It leaves out the speculative bank read in the compare cycle, decode,
the texel port, the tag clear after ``rst_n`` and MBIST.

Decisions in the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The hold of a cycle depends only on registered state at the start of the
   cycle. The stage holds its compare stage when a write buffer holds two
   writes, when the probe queue is full or when the pipe's miss queue has room
   for fewer than two misses. A full write buffer holds even a lookup that
   would hit.
#. While the stage holds, the read stage does not read the tag macro. A lookup
   reads the macro in the cycle in which it moves to the compare stage. A
   read stage that reads while held keeps a tag that a later drain makes
   stale, and that gives a false hit (fault run ``read_while_held``).
#. A buffered write drains in every cycle in which its cache does not read:
   in a hold, in a cycle with no lookup and in a cycle whose lookup reuses
   the previous result. The compare of a cycle sees the buffer as it was at
   the start of the cycle, including a write that drains in that cycle.
#. While the compare stage holds a lookup, a drain to its set replaces its
   registered tag, as the specification states. Without this, the model
   finds a false hit (fault runs ``held_tag_kept`` and
   ``held_tag_kept_directed``).
#. While the stage holds, no lookup enters the read stage, even when the read
   stage is empty.
#. A lookup of the same line as the previous lookup of its cache, however
   many cycles earlier, is a hit and does not read the macro.
#. The data stage takes its head beat only when every fill that the beat
   needs is in the fill queue, and it takes the even fill first.

Counterexamples
---------------

Each fault run changes one rule, and each counterexample is also a directed
bench case (see *Directed cases from the protocol models*).

``slot_counted_once_per_pipe`` counts one delivery for each pipe that queued
a slot rather than one for each order-queue entry, the rule that the design
review rejected. Pipe 1 sends two misses of one line, the first takes slot 1
and the second merges into it. The slot then owes one delivery with two
order-queue entries, so it would be freed at the first delivery. This confirms
the specification's count of deliveries owed (case MF-1).

``slot_freed_in_arrival_cycle`` frees a slot at its last delivery while the
fill is still in the L2 input register. Pipe 1 misses a line, L2 returns it,
and the straight delivery frees the slot while the table entry and the input
register still name it. A merge in that cycle would then join a free slot.
This led to decision 1 of the miss and fill model (case MF-2).

``l2_fill_after_reset`` lets L2 keep its misses across a core reset. Pipe 1
misses line 1, which takes slot 0 and reaches L2. After a reset, pipe 1
misses line 2, which takes slot 0 again, and L2 returns the old fill for slot
0. The strip delivers line 1's data as line 2. This confirms the reset rule for
integration (case MF-3).

``held_tag_kept`` removes the rule that a drain replaces the held lookup's
tag, and checks for false hits alone. In 7 cycles, line 0 misses, line 1
misses, line 0's write drains, and line 0 is looked up again and reads its own
tag. It is held because the miss queue has room for only one miss, and line
1's write drains to set 0 during the hold. The lookup then compares with an
empty buffer and a registered tag that still names line 0, so it hits while
line 1 is resident (case TD-2). With the duplicate-miss check left on, the run
first stops on a shorter duplicate miss: line 0, line 2, line 0, where line 0's
own write drains while the second line 0 is held (case TD-5).

``held_tag_kept_directed`` removes the same rule and fixes the lookups to line
0 and then lines 1, 2 and 0 back to back. Lines 1 and 2 miss and fill the write
buffer, the second line 0 is held, and line 1's write drains. The lookup hits
falsely in cycle 14 (case TD-1).

``read_while_held`` lets a lookup read the macro in the read stage while the
stage holds. In 7 cycles, lines 0, 1, 1 and 0 are looked up. The second line 1
reuses the first one's result and is held by the odd cache. During the hold,
line 0 reads its own tag in the read stage, and in the next cycle line 1's
write drains. Line 0 reaches the compare stage with a stale tag and hits
falsely. This led to decision 2 of the pipeline model (case TD-3).

Last run
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Seconds
   * - ``miss_fill``
     - no error
     - 1,605,840
     - 10,724,312
     - 87
   * - ``pipeline``
     - no error
     - 273,878
     - 17,528,192
     - 81
   * - ``slot_counted_once_per_pipe``
     - found, 4 steps
     - 79
     - 266
     - 0
   * - ``slot_freed_in_arrival_cycle``
     - found, 5 steps
     - 194
     - 732
     - 0
   * - ``l2_fill_after_reset``
     - found, 8 steps
     - 2,087
     - 7,221
     - 0
   * - ``held_tag_kept``
     - found, 7 cycles
     - 46,460
     - 772,672
     - 1
   * - ``held_tag_kept_directed``
     - found, 14 cycles
     - 86
     - 208
     - 0
   * - ``read_while_held``
     - found, 7 cycles
     - 60,661
     - 1,058,688
     - 2

The whole of ``make model`` took 3 minutes 10 seconds on one thread with
Rumur 2025.02.02.
