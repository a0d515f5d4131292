Verification
============

The top-level testbench ``tb/brockville_ecc_tb.sv`` checks the block at its ports against :doc:`interface` and nothing else. It never looks inside the design, so the same bench runs on the RTL and on the netlists. A model controller per channel issues tags in order against its credits, the bench keeps its own Reed-Solomon encoder and decoder reference (``tb/rs36_reference_pkg.sv``), and it also reads the reference model's vectors from ``tests/cases/decoder_vectors.hex``. Every run ends with ``BENCH PASS`` or reports each fault with its cycle, and a watchdog stops a run whose traffic stops.

Runs
----

================ ===================================================================================================== ===========================================
run              what it checks                                                                                        interface rules and review rows
================ ===================================================================================================== ===========================================
``workload``     the power virus: two random symbol errors in every codeword on all eight pseudo-channels, egress      Egress, Latency; DR-1
                 ready high; every granule corrected and in order; prints ``egress_gbps`` and ``latency_cycles``
``backpressure`` the same traffic with egress ready toggling at random: no loss, no duplicate, order kept              Egress; DR-1
``ordering``     pseudo-channels returning out of order and one far behind the other, random gaps and egress ready,   Tags and credits; DR-1, DR-2
                 credits returned
``errors``       the reference model's 1,024 vectors (channel N in mode N), random codewords with up to eight errors  Code and correction, Mode changes; SR-4
                 under every severity and mode, MODE writes in mid-traffic
``protocol``     parity, range, duplicate in the decoder and in the buffer, several checks at once, not ready,        Input checks; DR-6, SR-2
                 credits exhausted with egress blocked, sticky flags and their clear
``reset_core``   core reset alone at its minimum length in traffic, a granule in the first ready cycle, an AXI access Resets; DR-2
                 caught by the reset
``reset_axi``    AXI reset alone in each phase of a transfer while traffic runs, the first access after it             Resets
``reset_both``   both resets together from a random state, then every register at its reset value                    Resets
``axi_regs``     every register, byte strobes, SLVERR, write ahead of a simultaneous read                              AXI4-Lite port, Register map
``counters``     snapshots against the bench's own tally, with events on both phases of ``axi_clk``, ``LOG_DROPPED``  Counters; DR-7, DR-9, SR-5
``log``          records of every pseudo-channel of every channel, every field, reads while records arrive, empty log  Error log; DR-8, SR-6
``bist``         a start refused with traffic, a stalled tag, records in the log or a granule in the decoder; a run on  Memory BIST; DR-5, SR-1, SR-3
                 an idle block after tags were released, and traffic going on at the next tag
================ ===================================================================================================== ===========================================

``tests/run_bench.sh`` builds the bench with Verilator and runs all twelve. The sign-off command runs them too (``signoff run signoff/brockville_ecc.toml --only bench``), at both levels, since the partition is tested where it stands in the top. All twelve runs take about 2 seconds of simulation together.

Smaller benches serve bring-up: ``tb/rs_decoder_tb.sv`` checks the decoder alone against random errors and the model's vectors (``tests/run_rs_decoder_tb.sh``), and ``tb/ecc_channel_smoke_tb.sv`` checks the partition alone at both accepted sizes of ``ENTRIES`` (``tests/run_ecc_channel_smoke.sh``). The project's own checks on the netlists are described in :doc:`signoff_checks`.

Mutants and coverage
--------------------

Both levels pass the mutant bars and the top passes the coverage bar. Each level leaves four survivors, and each is a missing test, not a design change:

* the BIST refusal when a granule passes the input check on pseudo-channel 0 in the drain window, or when only the read stage or the output FIFO holds a pair;
* the order in which the log takes the two pseudo-channels' waiting records when both wait;
* a regional reset register stuck inactive on channel 0, the AXI reset synchronizer's test-mode bypass, and two terms of the register file's response path.

These survivors stay listed here until the bench has a run that catches each of them.
