Protocol models
===============

Ordering and credits are one of the main jobs of a partition, so the credit
protocol and the release pipeline are model-checked with rumur before the
completion buffer and release RTL is trusted. There are two Murphi models, both
at ``ENTRIES`` = 4 (two rows per bank), which is the smallest size at which tags
wrap, both banks are busy and a pair release meets a single one:

* ``protocol/credit_protocol.m`` covers the messages and states of one channel:
  the controller, the partition's input check, decoder, scoreboard and release,
  memory BIST and core reset. Each rule is one message or one event.
* ``protocol/release_pipeline.m`` covers the release pipeline cycle by cycle:
  write stage, scoreboard and head, read stage, output FIFO, the partition's
  ``out_ready`` register, the top's egress slice and the credit registers. Its
  only rule is one clock edge.

``protocol/run_models.sh`` generates C with rumur, compiles it with
``cc -O2 -mcx16 -pthread``, runs each verifier for at most 5 minutes on two
threads and prints the states explored. It fails if rumur is missing, if a
verifier does not build, times out, or finds an error. It then runs every broken
variant listed under `Counterexamples`_ and fails if one of them does not fail
with its expected message, so each check is seen to bite on every run. With
``--keep-traces`` it rewrites the traces in ``protocol/counterexamples/``.
Scratch files go to ``build/protocol/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - ``credit_protocol``
     - 1,106,688
     - 9,378,304
     - 48 s
     - no error, liveness proved
   * - ``release_pipeline``
     - 589,099
     - 2,780,054
     - 36 s
     - no error, liveness proved, cover hit

These figures are from ``make model`` at commit af422f2, where the whole
script, with the 16 variants on one thread each, took 3 minutes 35 seconds.
Most of that is the liveness variant of the credit model, which has to explore
the full state space before it can report. The release pipeline model grew from
209,888 states when the slice was a two-entry skid buffer popping the FIFO
directly.

Credit protocol model
---------------------

Contents
~~~~~~~~

The controller holds a credit count and the next tag. It issues tags in order,
one credit each, and flips a one-bit lap token of the tag at every issue. Each
issued tag is later sent to the partition, in any order, while the controller
sees ready high. The token travels with the granule as its data.

The partition runs the input check on arrival, then places a passing granule in
its pseudo-channel's decoder, a FIFO of up to three granules. A decoder writes
its oldest granule to the bank and sets ``valid`` at any later step. The release
rule takes one or two granules at ``head`` while the output FIFO (3 places, a
count only) has room, clears ``valid`` and ``reserved`` and sends one credit per
granule. Credits reach the controller one at a time at any later step. The
fabric takes a pair from the output FIFO at any step.

Memory BIST, core reset and protocol errors fire at any step. Protocol errors
are limited to one per run and come in five kinds:

.. list-table::
   :header-rows: 1

   * - Fault
     - How it is injected
   * - duplicate
     - a copy of a tag that the partition holds (in a decoder or valid), with
       either data value
   * - wrong pseudo-channel
     - any tag on the other pseudo-channel
   * - out of range
     - a tag between ``ENTRIES`` and 2 x ``ENTRIES`` - 1
   * - send while ready low
     - any tag sent while the controller sees ready low
   * - late duplicate
     - a copy of a tag already released (variant ``LATE_DUPLICATES`` only)

A ghost owner per entry (credit, issued, decoding, valid, returning) follows
each tag, and a ghost ``quiet`` flag, which the model can set once, stops
further resets, BIST starts and faults. Bank words are undefined after a
release, a BIST run and a reset, so any read of a stale word is an error.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - ownership: every entry has one owner, credits + issued + reserved +
       returning credits = ``ENTRIES``, the controller's credits are the tags
       after its next tag, ``reserved`` and ``valid`` agree with the owner
     - invariants, and assertions on issue, write and credit arrival
   * - data: a released granule carries the token of its own send in this lap
     - assertion at release, and rumur's error on reading an undefined word
   * - order: releases follow issue order, and ``head`` + outstanding tags =
       next tag
     - invariant and assertion at release
   * - BIST: the controller sees ready low and the scoreboard and decoders are
       empty while the banks belong to BIST, no bank write or release then
     - invariants and assertions
   * - no false protocol error from a compliant controller
     - invariant
   * - deadlock: once ``quiet`` is set, a state is reachable where every credit
       is back, the output FIFO is empty, BIST is idle and the controller sees
       ready high
     - liveness, plus rumur's stuck-state check

Rumur's liveness holds when the property is reachable from every reachable
state. In a finite model, under a fair schedule that takes every rule enabled
infinitely often, that gives "every issued tag is eventually released". The
fabric's pop is one such rule, which is how fair egress enters. The ``quiet``
flag is needed because a core reset would otherwise always reach the empty
state and make the property empty.

Left out
~~~~~~~~

The model has no cycle timing. Ready reaches the controller after an arbitrary
delay, and the drain window is a guard (see `Decisions`_). A controller send and
the partition's input check are one step, which is exact because the ingress
path has a fixed delay and the partition's 2-cycle-delayed ready is, by
construction, the value the controller saw when it sent. The output FIFO and
the egress slice are a count of places, and their order is left to the pipeline
model. Counters, the error log, correction modes, status codes, the sticky
flags' AXI readout and AXI timing are not modelled. Controller and partition
reset in the same step. One fault per run is allowed.

Release pipeline model
----------------------

Contents
~~~~~~~~

Every register below is stepped on each clock edge, and each right-hand side
reads the state before the edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register or table
     - Behaviour
   * - 8
     - write stage, one per bank
     - the bank samples the write and ``valid[tag]`` is set at the end of the
       cycle
   * - 9
     - scoreboard ``valid``, ``head``
     - release check on ``valid[head]`` and ``valid[head+1]``, 0, 1 or 2
       granules, only while fewer than 3 pairs are in the read stage and the
       output FIFO, read address sampled at the end of the cycle, ``head``
       advanced on the same edge
   * - 10
     - read stage
     - macro word of the address sampled on the last edge, lane swap when
       ``head`` is odd, pushed into the output FIFO
   * - 11
     - output FIFO, 3 places of one pair
     - popped when ``out_ready`` was high in the cycle before, through the
       partition's own register of ``out_ready``
   * - 12
     - top egress slice, a main entry and 2 skid entries
     - takes the FIFO head in a cycle in which it is valid and the slice's ready
       was high in the cycle before; the main entry drives the pins and the
       fabric takes it in a cycle in which its ready is high; ``out_ready`` is a
       flop loaded with "pairs held after this edge + ``out_ready`` now <= 2"
   * - 10, 11
     - ``release`` in the partition, then at the top
     - the controller reissues the returned tags in the cycle it sees them

The memory is modelled as a 1R1W macro that returns the old word when a read
and a write of the same row are sampled on one edge. There is no bypass from a
pop to the release check in the same cycle, and no other stall or bypass. The
free inputs are the fabric's ready and, per bank, whether an issued tag's
granule reaches the write stage. Any issued tag may arrive from the cycle after
its issue, in any order, which is far earlier than the real decoder allows.

Egress loop
~~~~~~~~~~~

Two loops set the depths at the egress. In the release loop a place of the
output FIFO is taken at the release (cycle 9), holds its pair in the read stage
(cycle 10) and at the FIFO head (cycle 11), and is seen free by the release one
cycle after the pop. Each place therefore serves one pair every 3 cycles, and
3 places carry a pair per cycle.

In the handshake loop the slice sets its ready at an edge, the partition
registers it at the next edge and pops at the one after, so a pair reaches the
slice 2 cycles after the ready that let it go. When the slice lowers its ready,
up to 2 pairs may still be on their way: one for the ready of the current cycle
and one for the ready being loaded. The slice therefore raises ready only while
the pairs it will hold after the edge plus its ready now come to at most 2, and
needs 3 places in all: the main entry, which the fabric empties in every cycle
of its ready, and 2 skid entries for the pairs in flight. For example, with the
main entry and one skid entry full and ready high, one more pair may arrive in
the next cycle, and a ready loaded high would let another arrive in the cycle
after, one more than the slice can hold, so ready falls. With 2 places the
slice would lower its ready whenever the main entry is full and carry a pair
only every other cycle (trace ``slice_one_skid_entry``).

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - no output FIFO or egress slice overflow
     - assertions at each push
   * - handshake: the partition pops exactly the pairs that the slice takes,
       each with a ready latency of one
     - assertion, checked in every cycle
   * - no loss and tag order: the fabric sees every tag once, in sequence,
       lane 0 first
     - assertion at the fabric
   * - read after write: the read returns the word of this lap and is never
       sampled on the edge of its own write, and a read one edge after the
       write is reachable
     - assertions at the read, cover
   * - ownership of entries through write, release and credit return
     - assertions
   * - one pair per cycle: after 3 cycles of fabric ready high, a release is
       never stalled by a full FIFO, a pair in the FIFO is always popped and
       the slice's ready is high
     - assertions, checked in every cycle
   * - deadlock: the pipeline can always drain
     - liveness, plus rumur's stuck-state check

The 3 cycles are the smallest count that holds. With 2 cycles the check fails
(trace ``steady_after_two_cycles``), because the slice's ready rises a cycle
after the fabric's and the partition's register adds one more, so the FIFO
still holds the pairs gathered while the fabric was stalled. With ``ENTRIES`` =
4 the credit loop, not the FIFO, sets the rate, so the throughput check is
stated on the FIFO, the pop and the slice's ready rather than as a count of
pairs per cycle. The top bench checks the count itself (see :doc:`verification`).

Left out
~~~~~~~~

The decoder, the input check, BIST and reset are not in this model. The
controller always issues at once, and arrivals do not respect the decoder's
latency, which only adds behaviour.

Decisions
---------

The rules as first written left the points below open. The models take the
choice given here. Where :doc:`interface` now states the rule, it agrees with
the model unless the item says otherwise.

#. The controller's credit gates the issue of a tag, in order. Ready gates the
   transfer of each returned granule, and returns come back in any order, on
   either pseudo-channel and within one. A controller that transfers in issue
   order is a subset of this.
#. The drain window is modelled as "the controller has seen ready low and both
   decoders are empty". In cycles, if the partition's ready is first low in
   cycle *s*, the controller sees it low in *s* + 1, and its last legal granule
   enters the partition in *s* + 1 and is written at the end of *s* + 8. The
   start decision must therefore look at the scoreboard, read stage and output
   FIFO in cycle *s* + 9 or later. The 16-cycle wait in Memory BIST of
   :doc:`interface` meets this. Legal granules that arrive in *s* or *s* + 1
   count as arrivals in the window and refuse the start.
#. The model refuses the start on any arrival in the window. This is stricter
   than the rule in :doc:`interface`, under which the start is refused only if
   a granule passed the input checks in the window. A granule sent while ready
   is low is dropped there and does not refuse the start. A by-hand run that
   counts only granules that passed the input check also found no error
   (1,106,688 states), so either rule is safe. A dropped granule is never
   written.
#. A BIST start while a run or its drain window is in progress is ignored.
#. Core reset aborts a BIST run and leaves the bank contents unknown.
#. The model keeps its protocol error flag across a core reset, although the
   register is cleared by it. The flag is read only by the "no protocol error
   without a fault" invariant, which this makes stricter.
#. ``out_ready`` is the slice's ready flop, loaded with "pairs held after the
   edge + ``out_ready`` now <= 2", and the partition registers it once more
   before it pops. A ready from the pairs held alone lets the slice overflow
   (trace ``ready_ignores_flight``), and a partition that pops on the
   ``out_ready`` of the same cycle hands the slice pairs that it does not take
   (trace ``pop_on_same_cycle``).
#. A release takes both granules when ``valid[head]`` and ``valid[head+1]`` are
   set. The controller may issue a tag in the cycle its credit arrives, which is
   one cycle earlier than :doc:`interface` allows.

Counterexamples
---------------

Each trace below is kept in ``protocol/counterexamples/`` under the name in the
first column. The variant is the model with one constant changed. A trace starts
with the start state and lists only the changes after each rule. It ends with
the rule that failed, or for a liveness trace, at a state from which the
property can no longer be reached.

.. list-table::
   :header-rows: 1

   * - Trace
     - Variant
     - Check that fails
     - What happens
     - Rule that fixes it
   * - ``old_duplicate_rule``
     - ``OLD_DUPLICATE_RULE``
     - data, then ownership
     - Tag 0 passes the input check, and a copy arrives while the first is
       still in the decoder. The old check tests ``valid``, which is still
       clear, so both are written. In the first trace the copy overwrites the
       bank word and tag 0 is released with the copy's data. In the second
       tag 0 is released between the two writes, and the copy sets ``valid``
       on an entry whose credit is already on its way back.
     - The input check tests ``reserved``, set at cycle 1 and cleared at
       release.
   * - ``bist_resets_head``
     - ``BIST_RESETS_HEAD``
     - order
     - Tag 0 is released, so the controller's next tag is 1. A BIST run then
       sets ``head`` to 0, and the next releases would wait for tag 0 of the
       following lap and come out of issue order.
     - BIST clears ``valid`` and ``reserved`` only and leaves ``head``.
   * - ``bist_skips_drain``
     - ``BIST_SKIPS_DRAIN``
     - BIST
     - The test starts in the step that lowers ready, while the controller
       still sees ready high and can send a granule into banks that belong to
       BIST.
     - The start waits for the drain window.
   * - ``refusal_keeps_ready_low``
     - ``REFUSAL_KEEPS_READY_LOW``
     - deadlock
     - A start is refused because of a late arrival, ready stays low, and the
       controller holds four issued tags that it can never send.
     - A refused start raises ready again.
   * - ``refusal_keeps_ready_low_liveness``
     - the same, without the stuck-state check
     - liveness
     - The same fault found by the liveness property.
     - As above.
   * - ``one_credit_per_release``
     - ``ONE_CREDIT_PER_RELEASE``
     - credit conservation
     - A pair is released and one credit is returned.
     - ``release[1:0]`` carries one credit per granule.
   * - ``late_duplicate``
     - ``LATE_DUPLICATES``
     - ownership
     - A copy of tag 0 arrives after tag 0 was released and before the
       controller reuses it. The entry is free, so the copy passes and
       reserves an entry whose credit is on its way back to the controller.
     - None in the rules. See `Open points`_.
   * - ``fifo_two_places``
     - ``FIFO_PLACES`` = 2
     - one pair per cycle
     - With the fabric ready for 3 cycles, one pair in the FIFO and one in the
       read stage fill both places, and the release of a valid ``head`` stalls.
     - The output FIFO has 3 places.
   * - ``steady_after_two_cycles``
     - ``STEADY_CYCLES`` = 2
     - one pair per cycle
     - Shows that the steady state starts 3 cycles after the fabric's ready
       rises, not 2.
     - None needed, the bound is 3.
   * - ``read_stage_not_counted``
     - ``COUNT_READ_STAGE`` = false
     - FIFO overflow
     - With the fabric stalled, the release counts only the FIFO, so a pair in
       the read stage is pushed into a full FIFO.
     - The release counts pairs in the read stage as used places.
   * - ``pop_on_same_cycle``
     - ``POP_REGISTERED`` = false
     - handshake
     - The partition pops on the slice's ready of the same cycle while the
       slice takes a pair on its ready of the cycle before. Ready rises, and
       the partition pops a pair that the slice does not take.
     - The partition registers ``out_ready`` before the pop.
   * - ``ready_ignores_flight``
     - ``READY_COUNTS_FLIGHT`` = false
     - egress slice overflow
     - Ready counts only the pairs held after the edge. With the fabric
       stalled it stays high while the main entry and one skid entry are
       full, and the two pairs already let go arrive into one free place.
     - Ready also counts the pair that the present ready lets go.
   * - ``slice_one_skid_entry``
     - ``SKID_PLACES`` = 1
     - one pair per cycle
     - With the fabric ready, the slice lowers its ready whenever the main
       entry is full.
     - The slice has 2 skid entries.
   * - ``write_registered_twice``
     - ``WRITE_REGISTERED_TWICE``
     - read after write
     - The bank write is registered once more than ``valid``, so the first read
       is sampled on the edge of the write and returns the old word.
     - ``valid`` is set on the edge at which the bank samples the write.
   * - ``no_lane_swap``
     - ``NO_LANE_SWAP``
     - tag order
     - ``head`` is odd after a single release, and the pair 1, 2 leaves with
       tag 2 on lane 0.
     - The read data is swapped when ``head`` is odd.
   * - ``fabric_stalls_forever``
     - ``FABRIC_STALLS_FOREVER``
     - liveness
     - The fabric's ready never rises, so the pipeline cannot drain. This is a
       bad environment rather than a design fault, kept to show the property
       fails.
     - Fair egress.

Open points
-----------

A duplicate is caught only while the first copy holds its entry. A copy that
arrives after the release of the first, and before the controller reuses the
tag, finds the entry free and is written (trace ``late_duplicate``). When the
controller then sends the next lap of that tag, its granule finds the entry
reserved and is refused as a protocol error, and the late copy is released in
its place with the previous lap's data. The protocol error flag is set, but one
lap later and on the wrong granule. The specification should state this outcome
or require that the controller never sends a tag twice.

Bench cases
-----------

Each counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - duplicate in the decoder
     - send tag *t*, then a copy of *t* with other data 1 to 7 cycles later
     - copy refused, protocol error counted and flagged, one release of *t*
       with the first data, one credit
   * - late duplicate
     - copy of *t* after its release, then the next lap of *t*
     - the outcome the specification chooses for the open point
   * - BIST after released tags
     - release tags 0 to *k*, run BIST to the end, continue from *k* + 1
     - ``head`` unchanged, releases continue in order from *k* + 1
   * - BIST start under traffic
     - start BIST while granules are sent in the cycles before ready falls
     - ready low at the controller one cycle after the partition, start
       refused while any granule is in flight, no bank write during the test
   * - BIST refused, then traffic
     - start BIST with outstanding entries or a granule sent in the window
     - refused flag, ready rises, every outstanding tag released
   * - credits per pair
     - releases of pairs and singles
     - ``release[1:0]`` = 2 for a pair, seen 2 cycles after the release
   * - egress stall
     - stream pairs, then fabric ready low for 1 to 4 cycles, then high
     - no loss, no reorder, output FIFO never above 3 pairs, egress slice
       never above 3
   * - steady egress
     - scoreboard full, fabric ready high
     - from 3 cycles after ready rises, one pair leaves every cycle
   * - ready latency one
     - random ``out_ready`` at the partition's ports
     - the head moves only in a cycle after ``out_ready`` was high and holds
       otherwise, no loss, no reorder
   * - first read after write
     - a granule that is ``head`` when written
     - released the next cycle with the data just written
   * - odd head
     - release tag 0 alone, then tags 1 and 2 together
     - lane 0 carries tag 1, lane 1 tag 2

The egress cases of the new loop were each seen failing on a faulty copy of the
RTL made outside the repository. Ready latency one is checked by the partition
smoke bench (``tests/run_ecc_channel_smoke.sh``), which fails on a partition
that pops on the ``out_ready`` of the same cycle: an unpopped head changes and
tags come out of order. With that partition under the new slice, 7 of the 12
top bench runs fail as well. Egress stall is covered by the top bench's runs
with random egress ready, where a slice overflow shows as a lost tag. With the
slice's ready counting only the pairs held, 10 of the 12 runs failed. Steady
egress is the top bench's ``workload`` run, which requires a full pair in every
cycle of each channel. With the slice's count of skid entries off by two,
channel 0 fell 1,061 cycles short of a full pair.
