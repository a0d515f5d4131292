Verification
============

The top-level testbench ``brockville_ecc_tb`` checks ``brockville_ecc`` from its ports alone, against :doc:`interface`. It was written from that document and the reference model's vectors, without reference to the RTL's internals, and it runs unchanged on the RTL and on the synthesized and final netlists (scan ports held at 0, ``test_mode`` at 0).

How the testbench works
-----------------------

Each channel has a controller model that issues tags in order against its 128 credits, sends even tags on pseudo-channel 0 and odd tags on pseudo-channel 1, and returns each granule after a random delay, in or out of order within its pseudo-channel. Codewords are encoded by the testbench's own RS(36,32) encoder (``tb/rs36_reference_pkg.sv``) and get up to eight symbol errors and a random severity code. The same package decodes them with the Peterson and Chien method of :doc:`interface` (Decoder verdict) and merges the severity under the channel's mode, so every granule has an exact expected data, status, counter increment and log record. At the start of the ``errors`` run the package is checked against all 1,024 vectors of ``tests/cases/decoder_vectors.hex``, and a share of the injected patterns is decoded again as a cross-check.

A scoreboard per channel holds the granules by issue number rather than by tag, because a credit comes back when an entry is read into the output FIFO and the controller may present the tag's next use while the previous one still waits at the egress pins. Every transfer is checked for tag order, lane rules, data and status, and the egress outputs must hold while ``egr_chN_ready`` is low. Credits must never exceed the entries in use or arrive for an entry that has not been filled, and all 128 must be back after the final drain.

An AXI4-Lite master on ``axi_clk`` reads and writes the registers. It changes its inputs at the falling edge of ``clk`` in the first half of an ``axi_clk`` cycle and judges handshakes at the falling edge just before the next rising edge, so nothing depends on delta-cycle order. A monitor checks that write address and data are taken together, that responses hold until taken, that no response comes without a request, and the reset rules of :doc:`interface` (Resets).

The bench steps once per core cycle at the falling edge of ``clk``: it samples the outputs and drives the inputs for the next rising edge. A granule driven in a cycle counts as presented in that cycle, which is how the latency, the mode window and the not-ready check are judged.

Three rules need more than a scoreboard:

* Mode changes. A granule presented between a ``MODE`` write's address handshake and its response may use either mode, so the bench keeps both outcomes and accepts either for data, status, counters and record, but never a mixture.
* Counters. Each snapshot must lie between the events already released at egress when the ``GRANULES`` read was accepted and the events presented when it was answered. After the final drain the sum of all snapshots must equal the bench's own tally exactly.
* Error log. Records are matched to granules by channel, pseudo-channel, tag, timestamp and contents, because a tag returns on a pseudo-channel every 64 uses. Timestamps must increase. After the drain, the records read, the ``LOG_DROPPED`` total and ``LOG_STATUS`` must add up to the number of granules that left with a status other than clean.

No check runs before the first reset has acted, and the bench stops with ``BENCH FAIL`` when a run exceeds its cycle budget, when a channel holds a releasable granule for 1,500 cycles, or when an AXI access is not taken or answered within 400 ``axi_clk`` cycles.

Running it
----------

``tests/run_bench.sh`` builds the testbench with Verilator (``--binary --timing``, sources from ``design.json``, C++ unoptimized on ``THREADS`` jobs) in ``build/bench/`` and runs every test with ``+period_ns=1``. The build and all twelve runs took 66 s at commit 37bb8a8 on 4 threads. It prints one line per run and ends with ``N passed, N failed``, with a non-zero exit status when a run fails. Names given on the command line run only those tests, for example ``tests/run_bench.sh errors log``. Each log is kept as ``build/bench/test_NAME.log``.

A run is selected with ``+test=NAME``. ``+period_ns=N`` sets the core clock period, and ``axi_clk`` is twice that period with its rising edges on rising edges of ``clk``. ``+seed=N`` reseeds the bench's random numbers, and every run must pass for any seed. ``+verbose`` prints the delay range seen between a granule's presentation and its log record.

Partition bench
---------------

``tests/run_ecc_channel_smoke.sh`` builds ``tb/ecc_channel_smoke_tb.sv`` around ``ecc_channel`` alone, at 256 and at 128 entries, with the bench standing in for the top's registers. It drives ``out_ready`` at random and takes the head pair under the rule of Partition ports in :doc:`interface`: a pair moves in a cycle in which ``out_lane0_valid`` is high and ``out_ready`` was high in the cycle before, and a head that is not popped must hold every output. It checks order, data and status against the reference vectors, credits, counts, log records and BIST, a latency of 11 cycles to the partition outputs and a full pair in each of 200 cycles with ``out_ready`` held high. At commit 43fab82 it passed 53,058 checks over both sizes, and it failed on a copy of the partition that pops on the ``out_ready`` of the same cycle. ``tb/four_state_tb.sv`` and ``tb/mbist_netlist_tb.sv`` tie ``out_ready`` high, which the rule allows, and were not changed.

Test time
---------

``make test`` was timed step by step on 4 threads, where CI uses 8, on a machine shared with other runs. The first column is commit 9c23083 as it stood, the second is commit 37bb8a8, after the partition bench was brought to the ready-latency rule and the reference package's loops were kept rolled. The sign-off runs are ``ci_before_ch`` and ``ci_before_top``, then ``ci_after_ch`` and ``ci_after_top``, under ``build/signoff``.

============================================ ============== ==============
step                                         9c23083        37bb8a8
============================================ ============== ==============
reference model tests and vector check       5 s            5 s
decoder bench                                8 s            1 s (build kept)
partition smoke bench                        18 s, fails    21 s
sign-off of ``ecc_channel``                  558 s          430 s
sign-off of ``brockville_ecc``               727 s          495 s
``flow/ci_place.sh``                         47 s, fails    6 s, fails (synthesis kept)
total                                        1,362 s        958 s
============================================ ============== ==============

The smoke bench failed at 9c23083 because it still took ``out_ready`` as a ready of the same cycle. Most of the gain is in the bench's C++ build, which every sign-off check that simulates repeats. Unrolled, the reference loops made the bench about 80 MB of C++ with one function of 58.8 MB. ``flow/ci_place.sh`` stops in both at the partition's floorplan (``floorplan.tcl, 93 can't use non-numeric string as operand of "*"``), so its own time, the placement and early sign-off runs of both levels, is not in either total.

Test plan
---------

=============== ====================================================================================== =========================================================
run             what it checks                                                                         rules of :doc:`interface`
=============== ====================================================================================== =========================================================
workload        Power virus: random data with two symbol errors in every codeword on all eight         Codeword, Severity and mode, Tags and credits, Egress,
                pseudo-channels in every cycle, egress ready high, every completion macro written and  Latency, Error log
                read in every cycle, log records and counters read throughout. Every granule is
                checked, each channel must transfer a full pair in every cycle from its first
                transfer to its last, and the run prints ``FIGURE egress_gbps`` and
                ``FIGURE latency_cycles``.
ordering        Random return delays and reordering within each pseudo-channel (one phase keeps a      Tags and credits, Egress, Input checks (none may fire)
                pseudo-channel 150 cycles behind), valid gaps and random egress ready: no loss, no
                duplicate, strict tag order, data, status and credits.
errors          The 1,024 reference vectors with channel N in mode N, paced so that no record may be   Codeword, Decoder verdict, Severity and mode, Error log,
                dropped and every record is compared. Then random codewords with up to eight errors,   Mode changes
                every severity and random modes, and ten ``MODE`` writes in mid-traffic.
protocol        Parity, range (alone on each pseudo-channel, and with parity), duplicate with the      Input checks, Tags and credits, Register map
                first copy in the decoder and in the buffer, parity with duplicate, not ready (alone   (``PROTOCOL_STATUS``), Counters
                and with parity) during a refused BIST, credits exhausted with egress blocked and the
                resume, the sticky flags, their clear by writing ones under byte strobes, and
                ``PROTOCOL_ERRORS``.
reset_core      Core reset alone at 32 cycles in mid-traffic, ready within 8 cycles and a granule in   Resets, Latency, AXI4-Lite port
                the first ready cycle (released after exactly 12 cycles), registers after it, an ID
                read swept across the reset's start (SLVERR with data 0 or OKAY), and a write held
                off during the reset that takes effect after it.
reset_axi       AXI reset alone at 16 ``axi_clk`` cycles starting in each core cycle of a write and a  Resets, Mode changes, Test ports
                read (address phase, waiting, response held by a slow ready) while traffic runs; the
                first access after it must be taken within 4 ``axi_clk`` cycles, and ``MODE`` must
                hold the old or new value as the rules allow. Then, with ``test_mode`` high, a read of
                ``ID`` answered on ``clk`` whose held response must fall within two ``clk`` edges of
                ``rst_axi_n`` falling.
reset_both      Both resets from a random state of traffic and AXI activity, in random order and       Resets, Register map
                overlap, then every register at its reset value and traffic from tag 0.
axi_regs        ID, ``MODE`` with byte strobes, address bits [1:0] ignored, SLVERR with data 0 for     AXI4-Lite port, Register map
                unmapped addresses and read-only registers, ``BIST_CONTROL`` reading 0, a write and a
                read issued together, reads among back-to-back writes (as in ``axi_arbiter``),
                address and data offered in different cycles, slow response ready.
axi_arbiter     Under random traffic, a read of ``ID`` whose ``axi_arvalid`` rises with the first of   AXI4-Lite port
                100 writes to ``MODE`` sent back to back (each write's valids rise in the cycle after
                the previous write's response), then 16 back-to-back reads of ``MODE`` among 40 such
                writes. A read may wait through one write handshake at most, and through exactly one
                if a write was offered with it, and must return the documented or the last written
                value.
counters        Snapshots of all six counters under random errors, severities and modes, with          Counters, Error log (``LOG_DROPPED``)
                traffic in every cycle, even cycles only and odd cycles only so that counted events
                meet both phases of ``axi_clk``; snapshots of the four channels in consecutive
                accesses, re-reads of one snapshot, and ``LOG_DROPPED``.
log             Steady errors on all eight pseudo-channels: records from every pseudo-channel of every Error log, Partition ports (log order)
                channel, every field, increasing timestamps, reads while records arrive, the log
                emptied, and a read of the empty log returning zeros. Each channel's records must
                alternate between its pseudo-channels, starting with pseudo-channel 0 after reset.
bist            BIST refused by a busy channel, a stalled channel and a log holding records while the  Memory BIST, Input checks (not ready)
                idle channels run; BIST on the idle block with a second start while busy; traffic
                resuming at the next tag; a start with a granule in the decoder of one channel. Then
                two starts in which channels 0 and 1 each refuse for one reason alone: a granule
                presented on pseudo-channel 0 in the last cycle that ready is high, which leaves the
                channel before the decision, or released pairs held in the output FIFO behind a
                stopped egress.
backpressure    The workload with egress ready at random between 25% and 95% per phase: no loss and    Egress, Tags and credits
                the outputs held while ready is low.
=============== ====================================================================================== =========================================================

Every run ends the same way: traffic is drained, all 128 credits of each channel must be back, the counter snapshots must add up to the tally, the error log must balance, and ``PROTOCOL_STATUS`` must hold exactly the flags the run raised and did not clear.

Readings of the specification
-----------------------------

Where :doc:`interface` leaves a choice open, the bench takes the reading below.

* A granule dropped by the input checks is not counted in ``GRANULES`` and makes no log record. The dropped granules of the bench are clean, so only ``GRANULES`` depends on this.
* A write to ``MODE`` leaves bits [31:8] at 0.
* The slave's ready is registered, so it can rise for a write that an AXI reset then withdraws before the handshake completes. The bench accepts the new ``MODE`` value after such a reset only if the slave had raised its ready while the write was offered, under the rule that a request that has reached the core domain takes effect.
* The port conditions of a reset are checked from 16 core cycles after the pin falls, and ``ing_chN_ready`` must be seen high no later than the ninth rising edge after ``rst_core_n`` rises, which allows for the pin changing at the falling edge of ``clk``.
* A record is expected within 100 cycles of its granule's presentation, which covers the wait in the pseudo-channel's place and the log's round-robin.
* A granule presented in the last cycle in which ``ing_chN_ready`` is high after a BIST start was sent before the controller saw ready fall, so it passes its input check inside the drain window and the channel must refuse. The bench aims at that cycle with the delay it measured at the run's first start, from the ``BIST_CONTROL`` write's address handshake to the fall of each channel's ready, and checks afterwards that ready fell one or two cycles after the granule.
* With every granule making a record and both pseudo-channels presenting in every cycle, both places of a channel always hold a record, so the channel's records must alternate between its pseudo-channels. The log drops nothing at the top before it has taken 256 records since it was empty, so the check covers the first 256 records read in the ``log`` run.
* With ``test_mode`` high and the synchronizers bypassed, a register behind ``rst_axi_n`` is reset at the first or second rising edge of ``clk`` after the pin falls. The second allows for a reset pipeline register, while the two synchronizer flops alone would take three edges.

Not covered
-----------

Counter and ``LOG_DROPPED`` saturation would take more than 4 x 10^9 events and is not simulated. Writes to the read-clear registers, a ``PROTOCOL_STATUS`` flag raised in the cycle of its clear, and a BIST failure (which needs a faulty memory model) are not exercised. The scan chains and the BIST on the final netlist are checked by their own testbenches. Of functional behaviour in test mode, only the AXI clock select and the bypass of the AXI reset synchronizer are exercised. The bypass of the core reset synchronizer is not.

Results
-------

The sign-off run ``top_mut`` (``--only lock,design,bench,coverage,mutants``, commit af422f2) built the testbench with Verilator and ran all twelve runs on the RTL with ``+period_ns=1``. Every run passes, and so do the same twelve runs in the partition's runs ``ch_bench`` (``--only lock,design,bench``) and ``ch_mut`` (``--only lock,design,bench,coverage,mutants``) at the same commit, which test ``ecc_channel`` through the top in all four places:

============== ======= ============ ================ ===================
run            result  core cycles  granules checked log records checked
============== ======= ============ ================ ===================
workload       pass    3,556        24,024           52
ordering       pass    6,234        21,864           103
errors         pass    35,528       10,812           1,247
protocol       pass    2,620        9,398            0
reset_core     pass    3,004        4,225            0
reset_axi      pass    3,724        8,848            0
reset_both     pass    3,874        7,952            0
axi_regs       pass    2,340        5,787            0
counters       pass    4,904        17,143           0
log            pass    7,894        12,280           291
bist           pass    11,580       11,401           11
backpressure   pass    3,606        16,590           52
============== ======= ============ ================ ===================

``tests/run_bench.sh`` also runs ``axi_arbiter``, a thirteenth run. Sign-off takes its runs from ``design.json``, which holds twelve, so the same check also runs inside ``axi_regs``. At commit 3c6b64f all thirteen runs pass in ``tests/run_bench.sh``, and the sign-off run ``fair_test`` (``--only lock,design,bench,coverage,mutants``) passes with lines at 99.5% and branches at 99.4%.

The workload gives these figures:

======================== ========== =====================
figure                   measured   specification
======================== ========== =====================
``bench_egress_gbps``    256.0      at least 254
``bench_latency_cycles`` 12         at most 16
======================== ========== =====================

Before commit f9ded57 the runs also passed for seeds 1 to 8, 100 to 107, 200 to 205 and 300 to 305, each given both as ``+seed`` and as Verilator's own seed, and with a 2.5 ns period. Since then the ``bist``, ``log`` and ``reset_axi`` runs have been repeated for seeds 2, 3 and 7 only, and pass.

The checks were seen to fail on three faulty copies of the design, in which the top was wrapped by a shell that changes only its outputs, and on hand-made copies of the RTL outside the repository for the checks added at commits e470eb7 and 3c6b64f:

==================================================== ============================================================
fault                                                runs that failed
==================================================== ============================================================
status bit 0 inverted for tag 5 on channel 2 lane 1  all twelve, with a status mismatch
lanes of channel 1 swapped when lane 0 holds tag 40  all twelve, with a tag out of order
a count of 1 on ``ing_ch3_release`` raised to 2      nine, with a credit returned for an entry not yet filled; the
                                                     workload, log and backpressure runs release in pairs only, so
                                                     the fault never acts there
egress slice's count of skid entries off by two      workload, ``channel 0: 1061 cycles without a full pair under
                                                     the workload``
range check of pseudo-channel 1 removed              protocol, ``channel 0 tag 73: status 00, expected 10``
the AXI slave before commit dfc835e                  axi_arbiter and axi_regs, ``read 0 of 0000 taken after 100
                                                     write handshakes and 601 axi_clk cycles, more than one write``
``read_owed`` not cleared when its read is taken     axi_arbiter, ``read 1 of 0004 taken before the write offered
                                                     with it``
==================================================== ============================================================

Mutants and coverage
--------------------

The same run ``top_mut`` measured the top's coverage over all twelve runs at 99.5% of lines (754 of 758) and 99.4% of branches (343 of 345), against a bar of 90%. The lines left are in the counters' saturation and the error log's ``LOG_DROPPED`` saturation, which no run reaches. The partition's run ``ch_mut`` reads 100% of lines (403) and branches (180). Note that the figure depends on how the bench's reference loops are written: with ``unroll_disable`` marks on them (run ``top_mut_pragma``, commit 322d5b2), the check also counted 89 lines of the constant functions in ``rtl/partition/gf256_pkg.sv`` and read 91.6%, so the marks were replaced by variable loop bounds.

Mutants are drawn by ``signoff`` 1.6d with its own seed, 30 over all modules and 20 more in control logic at each level. The partition is tested where it stands, so its mutants act in all four ``u_channelN`` and are caught by the top's bench. Each run below is named after its output folder under ``build/signoff``.

================== ======= ================== =========== =============
level              commit  run                all modules control logic
================== ======= ================== =========== =============
``ecc_channel``    31d76ff ``tests_ch_mut``   28 of 30    18 of 20
``ecc_channel``    f9ded57 ``tests_ch_mut2``  30 of 30    20 of 20
``brockville_ecc`` 31d76ff ``tests_top_mut``  27 of 30    19 of 20
``brockville_ecc`` f9ded57 ``tests_top_mut2`` 28 of 30    19 of 20
``ecc_channel``    9c23083 ``ci_before_ch``   30 of 30    20 of 20
``brockville_ecc`` 9c23083 ``ci_before_top``  27 of 30    17 of 20
``ecc_channel``    af422f2 ``ch_mut``         30 of 30    20 of 20
``brockville_ecc`` af422f2 ``top_mut``        28 of 30    18 of 20
``brockville_ecc`` 3c6b64f ``fair_test``      28 of 30    18 of 20
================== ======= ================== =========== =============

The bars are 85% and 70%. At commit 31d76ff the runs left eight survivors, and five of them are now caught by checks added to the ``bist``, ``log`` and ``reset_axi`` runs. The mutants runs show each new check failing on its mutant:

====== ====================================================================== ========= ========================================================================
mutant change                                                                 run       first failure
====== ====================================================================== ========= ========================================================================
ch 12  ``decoder_valid[0]`` stuck at 0 in ``granule_passed`` of ``ecc_mbist`` bist      ``BIST_STATUS reads 0000004a after the test, expected 0000004e``
ch 95  ``passed_seen`` of ``ecc_mbist`` stuck at 0                            bist      ``BIST_STATUS reads 0000004a after the test, expected 0000004e``
ch 107 ``pipeline_busy`` of ``ecc_mbist`` stuck at 0                          bist      ``BIST_STATUS reads 00000046 after the test, expected 0000004e``
ch 13  ``turn`` of ``ecc_log_select`` inverted                                log       ``channel 0: first log record after reset came from pseudo-channel 1``
top 23 ``test_mode`` stuck at 0 in the bypass of ``u_axi_reset_sync``         reset_axi ``test mode: axi_rvalid still high two clk cycles after rst_axi_n fell``
====== ====================================================================== ========= ========================================================================

The inverted ``turn`` register toggles in every cycle without a send, and a channel's sends under steady errors are 6 or 8 cycles apart, so it still alternates there. It shows at the first send after reset and whenever the log's single port delays a channel's next credit by a cycle.

The RTL of commit 9c23083 (registered ``out_ready``, three-entry egress slice, AXI valids as data selects) moved the draw at the top. Run ``ci_before_top`` left six survivors there, two of them new and visible at the ports, and commit e470eb7 added the checks that catch them:

======= ======================================================================= ======== ===================================================================
mutant  change                                                                  run      first failure
======= ======================================================================= ======== ===================================================================
top 19  bit 1 of ``skid_count_next`` inverted in ``held_next`` of channel 0's   workload ``channel 0: 1061 cycles without a full pair under the workload``
        egress slice
top 102 ``range_error[1]`` of ``u_channel0`` stuck at 0                         protocol ``channel 0 tag 73: status 00, expected 10``
======= ======================================================================= ======== ===================================================================

The first halves channel 0's rate with egress ready held high, which the workload printed as a lower ``egress_gbps`` without failing. The second needs an out-of-range tag alone on pseudo-channel 1, which the protocol run used to send only with the wrong parity.

Four survivors remain at the top, the same in runs ``top_mut`` and ``fair_test``. The draw of ``fair_test`` holds no mutant of the read-after-write rule (``read_owed``, ``read_first``) in the AXI slave. None of them changes a port or register in a way that :doc:`interface` specifies, and the interface now says so for the first, second and fourth:

* ``register_file.sv`` line 108, ``!mode_write`` stuck at 1 in ``complete`` (mutant 16). A ``MODE`` write is then answered when its request is taken, without waiting for the new mode to pass the pipeline stages to the partitions. The mode register still loads at the request, and the answer still has to cross to ``axi_clk`` and its response register, so the new mode reaches every partition before a granule presented in the first cycle of ``axi_bvalid``. We measured this on the ``errors`` run with the mutant applied by hand to a copy of the RTL outside the repository and a probe on ``part_cfg_mode``: over 12 ``MODE`` writes the least margin fell from 2.5 to 1.5 cycles, and the run passed. That measurement was made before the AXI slave changed in commit 9c23083 and has not been repeated. Only the response latency changes, which Mode changes in :doc:`interface` leaves free.
* ``reset_pipeline.sv`` line 12, the reset register of channel 0's east pipeline stage stuck inactive (mutant 22). Every input of that stage comes from a register cleared by the same core reset, so one cycle after those registers reset the stage holds their reset values, and it stays equal to a reset stage from then on. A core reset lasts at least 32 cycles, so the difference could only show with a reset shorter than the interface allows, and Resets in :doc:`interface` leaves that outcome unspecified. This was read from the RTL, not proved: the sign-off tool did not try survivors for unused differences because the design is too large.
* ``axi_lite_slave.sv`` line 141, ``write_ready`` stuck at 1 as the load enable of ``request_data`` and ``request_strobe`` (mutant 105). The register's next state already holds its value in every cycle without a write handshake, so the open enable only reloads the same value and no output can differ. This too was read from the RTL and not proved, for the same reason.
* ``axi_lite_slave.sv`` line 148, ``!request_write`` stuck at 1 in the load of ``axi_rdata`` (mutant 107). ``axi_rdata`` then also loads when a write is answered, so it changes while ``axi_rvalid`` is low. Every read answer loads it again before ``axi_rvalid`` rises, and the AXI4-Lite port in :doc:`interface` now states that ``axi_rdata`` is defined only while ``axi_rvalid`` is high.
