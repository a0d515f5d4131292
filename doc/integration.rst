Integration notes
=================

Brockville-ECC is delivered as one hard block, ``brockville_ecc``, of 620.352 x 168.48 um. It is placed along the PHY with its south edge toward the four memory controllers of a stack eighth and its north edge toward the fabric, so a chip with eight stacks holds 64 instances. Inside it, four identical hardened partitions ``ecc_channel`` serve one channel each. The ports and registers are specified in :doc:`interface`, the floorplan and budgets behind these notes in :doc:`plan`, the power grid in :doc:`power_grid` and the state of the release in :doc:`release`.

Figures on this page come from release run r5, whose views release 1.1 hands over, unless another run is named. In r5 the partition is signed off and the top is not (:doc:`release`).

Outline
-------

Both levels have a 1.08 um core margin, and every partition is placed unrotated (R0).

============================== =========================== ========================== ==========================================
item                           x (um)                      y (um)                     contents
============================== =========================== ========================== ==========================================
``brockville_ecc``             0 to 620.352                0 to 168.48                the block
west region                    0 to 45.36                  0 to 168.48                AXI slave, register file, counters, error
                                                                                      log, MBIST controller
error-log macros               2.16 to 18.88               21.6 to 63.6, 109.104 to   two ``fakeram_256x64``, mirrored, pins
                                                           151.104                    facing east
``u_channel0`` to              45.36, 190.944, 336.528,    17.28 to 151.2             one partition each, 133.92 um square,
``u_channel3``                 482.112 (lower-left x)                                 11.664 um channels between them
south strip                    0 to 620.352                0 to 17.28                 ingress registers, under each partition
north strip                    0 to 620.352                151.2 to 168.48            egress slices, over each partition
============================== =========================== ========================== ==========================================

In the partition, the eight ``fakeregfile_128x64`` register files stand in one row from y = 69.12 to 102.72, bank 0 in the west half and bank 1 in the east half, with the decoders south of the row and the release logic and output FIFO north of it. Three horizontal bands of M6, 14.88 um each (y = 14.88 to 29.76, 59.52 to 74.40 and 104.16 to 119.04 in the partition), are left to the top's buses. Over the partitions the top routes signals on M6 in those bands only, and it keeps M7 free of signals over a partition outside the bands.

Pins
----

Every pin is a 0.024 x 0.192 um rectangle on M5 on the south and north edges, and on M4 on the west edge.

================== ====== ==========================================================================================
level              edge   pins
================== ====== ==========================================================================================
``brockville_ecc`` south  ``ing_chN_*``, each straight under the partition pin that it feeds or is fed from;
                          ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` under ``u_channelN``; ``rst_core_n`` and
                          ``clk`` at x = 330.7, in the channel between ``u_channel1`` and ``u_channel2``
``brockville_ecc`` north  ``egr_chN_*``, each straight over the partition pin that drives it or is driven by it
``brockville_ecc`` west   from y = 74.652 to 93.804: ``scan_out[39:32]``, ``scan_in[39:32]``, ``scan_en``,
                          ``test_mode``, ``rst_axi_n``, ``axi_clk`` and the AXI4-Lite ports
``ecc_channel``    south  ``in_pc0_*`` centred at a quarter of the width, ``in_pc1_*`` at three quarters, and between
                          them ``in_ready``, ``in_release``, ``rst_n``, ``clk``, ``cfg_mode``, the counts, the flags,
                          memory BIST and scan, all at 0.144 um (three tracks)
``ecc_channel``    north  ``out_lane0_*`` over the west half and ``out_lane1_*`` over the east half at 0.24 um (five
                          tracks), ``out_ready`` in the middle
``ecc_channel``    west   ``log_valid``, ``log_ready`` and ``log_record[14:0]`` in band 0, ``log_record[29:15]`` in
                          band 1 and ``log_record[44:30]`` in band 2, at 0.144 um
================== ====== ==========================================================================================

The channels run from 0 in the west to 3 in the east. In the partition, ``out_lane0_*`` run from x = 1.548 to 65.388 um and ``out_lane1_*`` from 68.508 to 132.348, the south pins from x = 12.012 to 121.884, and the log pins on the west edge from y = 21.180 to 112.620. The partition's abstract gives every partition pin. The top has no abstract yet, and the exact position of every top pin is its labelled pin shape in the top's GDS (all 4,744 ports are labelled).

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz and must be divided from ``clk`` outside the block with its rising edges aligned to rising edges of ``clk`` at the pins. The block's constraints time the crossings between the two as synchronous paths, so any skew between the clocks at the pins counts against those paths and must be included in chip timing. In the scan modes ``clk`` runs at 100 MHz and the AXI domain is clocked from it, and ``test_mode`` and ``scan_en`` must be low in functional operation.

A partition's registers are clocked some time after its ``clk`` pin. ``flow/views.tcl`` measures the mean of that latency over every register, with the partition's own tree and extracted wires, and writes it beside each timing model. A top that places the partition balances its own tree against these figures.

========= ====================================================
corner    mean register latency behind the ``clk`` pin (r5)
========= ====================================================
SS        206.4 ps
TT        155.5 ps
FF        126.4 ps
========= ====================================================

In r5 the top's port registers are clocked on average 415 ps after the ``clk`` pin at SS, 327 ps at TT and 278 ps at FF (sign-off's analysis of the routed and extracted layout), through the clock structure of Clock distribution in :doc:`plan`, and every port register lies within 24 ps of that mean at each corner. The offset between the rising edges of ``axi_clk`` and ``clk`` at the pins must stay within the 8 ps of hold uncertainty.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port registers, with 30 ps of setup and 8 ps of hold uncertainty. The outside share below is what the chip may use, and a negative figure means the block missed its own share. Sign-off meets setup and hold on every budget in every mode and corner in r5.

=============== ===================== =========== ========== ========== ============================================= ========================================
interface       ports                 clock       input      output     met at                                        setup, run r5 
=============== ===================== =========== ========== ========== ============================================= ========================================
ingress         ``ing_chN_*``         ``clk``     450 ps     450 ps     the top's ingress registers, and the          met
                                                                        ``ready`` and ``release`` registers, in the
                                                                        south strip under each partition
egress          ``egr_chN_*``         ``clk``     500 ps     500 ps     the egress slices in the north strip over     met, +8.8 ps at SS from ``egr_ch1_ready``
                                                                        each partition                                into the slice's data selects
AXI4-Lite       ``axi_*``             ``axi_clk`` 1,100 ps   1,100 ps   the AXI slave in the west region              met
scan            ``scan_*``            ``clk``     30%        30%        the first and last flop of each chain         met
                                                  of the     of the
                                                  period     period
other ports     everything else       ``clk``     30%        30%        in ``scan_shift`` and ``scan_capture`` only   met
resets          ``rst_core_n``,                   1,000 ps   none       the first flop of each two-flop               met
                ``rst_axi_n``                     at most               synchronizer
=============== ===================== =========== ========== ========== ============================================= ========================================

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving each ingress input and 4 fF on each ingress output, and ``BUFx4_ASAP7_75t_R`` and 8 fF on every other port. Since commit 9c23083 ``egr_chN_ready`` selects data in the egress slice instead of enabling a clock gate.

Egress handshake
~~~~~~~~~~~~~~~~

At the block's pins the egress handshake is unchanged: a pair moves in each cycle in which ``egr_chN_lane0_valid`` and ``egr_chN_ready`` are both high. Inside, the handshake between a partition and the top's egress slice now has a ready latency of one cycle, because the partition registers ``out_ready`` before it pops its output FIFO (:doc:`interface`, Partition ports). The slice holds three pairs, a main entry at the pins and two skid entries, and it lowers its ready toward the partition while the pairs it holds and the one that may still arrive would leave it no place.

Partition budgets
~~~~~~~~~~~~~~~~~

A top that places ``ecc_channel`` must meet the partition's side of each boundary path.

================================================= ================= ================= ==============================
ports                                             outside           inside            run r5
================================================= ================= ================= ==============================
every port but the log ports, ``out_ready`` too   500 ps            470 ps            met
``log_valid``, ``log_record``, ``log_ready``      700 ps            270 ps            met, +25.1 ps at SS on the
                                                                                      output ``log_record[19]``
================================================= ================= ================= ==============================

Since commit 9c23083 ``out_ready`` lands on a flop in the partition and has the common 500 ps budget (before, it went straight to clock-gate enables with 600 ps outside, and missed).

Resets
------

Both resets are asynchronous and active low at the pins, may be asserted in any order and may overlap.

=============== ========================= ======================================
reset           held low for at least     must be reset together with
=============== ========================= ======================================
``rst_core_n``  32 ``clk`` cycles         the four memory controllers
``rst_axi_n``   16 ``axi_clk`` cycles     the AXI master
=============== ========================= ======================================

A core reset sends the release pointers back to tag 0, and the controllers must restart with all their credits. An AXI reset abandons a transaction in progress without a response. ``ing_chN_ready`` rises within 8 cycles after ``rst_core_n`` rises, and the slave accepts a transaction within 4 ``axi_clk`` cycles after ``rst_axi_n`` rises. Inside the block, each partition's ``rst_n`` is synchronous and comes from the top's reset register of its channel, and the partition registers it once more.

Power
-----

The block has no supply pins. It is fed from the chip's bump array through its own M9 straps: 2 um wide, ``VSS`` at x = 3.08 + 8k and ``VDD`` at x = 7.08 + 8k, over the whole height. The bumps must lie at 50 um pitch in a ``VDD`` and ``VSS`` checkerboard centred on the block, 13 columns and 4 rows with the first pad centred at (10.176, 9.240) um from its lower-left corner and ``VDD`` where column plus row is odd. Each pad is taken as 16 um square and covers two M9 straps of its own net, and the IR results hold only for pads of at least this size. This pad size is the specification's assumption. ``brockville_ecc_grid.json`` lists every pad with its net.

Each partition's supply pins are its 18 ``VDD`` and 18 ``VSS`` straps on M6, 0.288 um wide at 5.4 um per net, outside the bands. The top's M7 straps, 0.544 um wide every 8 um per net, drop onto every one of them. :doc:`power_grid` gives every layer and the IR figures.

Test access
-----------

Scan
~~~~

The block has 40 scan chains on their own pins. With ``test_mode`` high the AXI domain is clocked from ``clk`` through the test-mode clock mux and the reset synchronizers are bypassed. ``scan_en`` high shifts the chains, at up to 100 MHz (the 10 ns period of the scan modes). In ``scan_capture`` ``scan_en`` is timed as an ordinary input.

============== ============================= ===================== ===========================
chains         pins                          flops per chain       pins stand
============== ============================= ===================== ===========================
partition N    ``scan_in[8N+7:8N]``,         834 or 835 (r5)       south edge, under
               ``scan_out[8N+7:8N]``                               ``u_channelN``
top            ``scan_in[39:32]``,           1,441 or 1,442 (r5)   west edge
               ``scan_out[39:32]``
============== ============================= ===================== ===========================

The scan flops (``SDFH``) have only an inverting output, so a chain inverts its data once per flop, and a bit comes out inverted when the chain is odd in length. The chain lengths and flop order of each build are in ``build/LEVEL/reports/scan_chains.txt``. No stuck-at pattern set is delivered. The shift test of :doc:`signoff_checks` (random data through every chain, for the longest chain plus 256 cycles, compared with the inversion of each chain) passed on the final netlists of r5.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- with solid backgrounds, at speed, on all 32 completion macros and both log macros. Software starts and reads it over AXI:

=========== ====================== ================================================================
offset      register               use
=========== ====================== ================================================================
0x0010      ``BIST_CONTROL``       write 1 to bit 0 to start
0x0014      ``BIST_STATUS``        poll until bit 0 (busy) falls; bit 1 done, bits [5:2] channel N
                                   refused, bit 6 log refused
0x0018      ``BIST_FAIL``          bit 8N+K: completion macro K of channel N failed
0x001C      ``BIST_FAIL_LOG``      bit K: error-log macro K failed
=========== ====================== ================================================================

A channel runs only when it is idle. It lowers ``ing_chN_ready``, waits 16 cycles, and refuses if a granule passed the input checks in that window, an entry is reserved, or anything is in the read stage or output FIFO. The block cannot see tags that a controller has issued but not yet returned, so only the system can make a channel idle, and BIST must be started only after the controllers have stopped returning granules. Every start holds ``ing_chN_ready`` low for at least 16 cycles, and a refused channel carries on unchanged only because the controller holds its granules while ready is low. The log runs only when it holds no record. The test takes about 1,300 cycles on the completion macros and 2,600 on the log macros. At the end a channel clears its entries and keeps its release pointer, so the controller continues with the tag after the last one released. On the final netlists of r5, ``BIST_STATUS`` read 0x2 after 1,297 cycles in the partition and within 2,580 cycles at the top, with no fail bit.

Memory controller
-----------------

The rules are given in Tags and credits and in Input checks in :doc:`interface`. In short, the controller must:

- start after reset with 128 credits and issue tags in order from 0, wrapping from 127 to 0, only while it holds a credit
- send even tags on pseudo-channel 0 and odd tags on pseudo-channel 1
- present a granule only in a cycle in which ``ing_chN_ready`` is high at the pin
- have stopped returning granules before memory BIST is started, because every start holds ``ing_chN_ready`` low for at least 16 cycles, also on a channel that refuses
- take back one credit per count on ``ing_chN_release``, in tag order, and reuse a tag no earlier than the cycle after its count appears
- encode with symbol j as the coefficient of x^(35-j), as in the example codeword

A granule that is dropped by an input check returns no credit, and the release then stops at its tag until the controller and the core domain are reset together.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff/`` from the databases of the last ``make signoff`` run, and refuses a database or view that its level's sign-off run did not judge or that was made before that run started. ``RUN=name`` names the run in the manifest, and ``HANDOFF_COMMIT`` names the commit of the run when the checkout has moved on since. ``manifest.json`` lists every file with its sha256, the commit and the run, and ``SHA256SUMS`` serves ``sha256sum -c``.

=================================== ====================================================================================
file                                contents and how it is read
=================================== ====================================================================================
``brockville_ecc.gds``              The block's layout with the four partitions merged. The memories are empty cells
                                    (the kit's memory models have no layout), so their layout must be merged in by the
                                    chip.
``ecc_channel.gds``                 The partition's layout. ``make handoff`` checks that it equals the merged
                                    partition in the top's GDS, cell by cell.
``ecc_channel.lef``                 The partition's abstract, read after the kit's technology LEF: signal pins, the
                                    M6 supply pins as they lie, M1 to M5 closed over the whole partition and M6 closed
                                    outside the bands.
``ecc_channel_SS.lib`` (TT, FF)     The partition's timing model at one corner, read one corner per session. It holds
                                    no derate, so the level above applies its own. Its arcs count from the ``clk`` pin
                                    and include the partition's own tree.
``ecc_channel_SS.latency`` (TT, FF) The mean register latency behind the ``clk`` pin, in ps, for balancing a tree.
``brockville_ecc.v``,               Final netlists without fill or taps, written by sign-off from the databases that it
``ecc_channel.v``                   judged. The top instantiates ``ecc_channel`` four times, so a flat reading needs
                                    both.
``LEVEL_SS.spef`` (TT, FF)          Sign-off's own extraction at each level. ASAP7 has one set of RC rules, so the
                                    three corners hold the same values. For a flat view, read the top's SPEF and then
                                    the partition's once per instance with ``-path u_channelN``.
``LEVEL.func.sdc`` (``scan_shift``, The constraints of each mode at both levels, as signed off. They source the sign-off
``scan_capture``)                   command's ``sdc.tcl`` to count the port budgets from the mean clock arrival.
``LEVEL_grid.json``                 The grid description of :doc:`power_grid`.
``brockville_ecc.bumps.toml``       Sign-off's supply feed points.
``LEVEL_ir_VDD.png`` (VSS)          The per-rail IR maps.
``record.json``                     The ``make signoff`` run, each level's sign-off report with its verdict, and the
                                    database and GDS that each view came from, with their sha256.
``files.json``, ``gds_check.txt``   Where each file was copied from, and the result of the GDS comparison.
=================================== ====================================================================================

Known limits
------------

* The partition is signed off in r5 and the top is not (:doc:`release` lists the open items).
* The top has no abstract and no timing model of its own, only its GDS, netlist, parasitics and constraints.
* The memories have typical-only models. Every Liberty figure that passes through a memory, and every power and IR figure, is an estimate.
* The SDCs need the sign-off command's helper. Without it, the same numbers can be applied against ``-clock clk`` and ``-clock axi_clk``, but the budgets then count from the clock pin and not from the mean arrival at the port registers.
* In the top's GDS, 122 standard cells carry each shape twice, once from each stream. DRC and LVS passed on it in r5, but the file is larger than it needs to be.
* No stuck-at scan patterns are delivered.
* The top's IR drop is open in sign-off: 3.44% VDD and 3.08% VSS against 1.8% in its one-node model of each partition's current (r5). With each partition's current at its own supply pins, the project's own check reads 1.47% and 1.61% at the partitions' pins and passes (:doc:`power_grid`).
