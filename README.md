# Brockville-ECC

Brockville-ECC is the HBM4 return-path error correction and reorder engine of an AI accelerator, in ASAP7 at 1.0 GHz. It takes raw RS(36,32) codewords from four memory controllers on its south edge, corrects up to two symbol errors in each, merges the memory's on-die severity code into a status, and hands the corrected 32-byte granules to the fabric on its north edge in tag order, two per cycle per channel (256 GB/s for the block). Four identical hardened partitions (`ecc_channel`, one per HBM4 channel of two pseudo-channels) sit in a row under the top (`brockville_ecc`), which holds the pin registers, a 32-bit AXI4-Lite register file, counters, a 256-record error log and memory BIST.

![Routed top brockville_ecc of run r5, after its ECO stage: the west region, four partitions in a row, the south and north strips; M5, M6 and M7](runs/brockville_ecc_route_r5.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) (ports, registers and every outcome that verification checks). The review of the plan is [doc/design_review.rst](doc/design_review.rst), the protocol models are in [doc/protocol.rst](doc/protocol.rst), the test plan in [doc/verification.rst](doc/verification.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 is run r5 ([doc/release.rst](doc/release.rst), [runs/release_r5.rst](runs/release_r5.rst)): a whole `make signoff THREADS=12` in a fresh clone from an empty `build/`, started at commit 85ff33d, whose top then took a third ECO round on its routed database, a new sign-off and the project's own checks, followed by `make handoff`. The checkout moved under the run, each time before the stage that reads the moved files, and the partition's inputs are the same at every one of those commits; the record lists them. The partition ends **SIGNOFF PASS** with 29 checks, also under `signoff run --release`. The top meets every timing item, setup +8.8 ps at SS and hold +2.1 ps at FF, and ends **SIGNOFF OPEN** (29 checks passed) with only the IR drop open on its `tool:` row (3.44%/3.08%), while the project's stand-in check (`ir-spread`) passes. Across the hierarchy the flat port-register skew passes at every corner and flat timing meets every mode at SS and FF (worst hold +2.1 ps at FF; r4: -0.3 ps). The design is therefore **not signed off**. Release 1.0 (run r1) held the AXI4-Lite slave in which back-to-back writes hold off a read. The runs r1 to r4 are recorded in `runs/`, and each figure below names its run (see `runs/runs.csv`) and commit.

### RTL freeze

The RTL was frozen at commit b8f2007 (the files under `rtl/` and `macros/`). Since then three changes went in:

- Commit 9c23083, with a sign-off report as its reason. In runs b18 and t16 the clock-gate enables fed by `out_ready` and `egr_chN_ready` missed setup by 19.6 and 83.8 ps, so no input port now reaches a clock-gate enable (`out_ready` is registered in the partition, the egress slice holds three pairs, and the ingress payloads are clocked every cycle).
- Commit ce80aeb, in `rtl/top/egress_slice.sv`, to keep the partition's `out_lane0_valid` off the slice's clock-gate enables across the partition's boundary budget (design review, CR-2). The slice prepares its next state from flops for both values of the pin's ready, so the late `egr_chN_ready` only selects between the two, and its clock gates open on its own flops only.
- Commit dfc835e, in `rtl/top/axi_lite_slave.sv`, so that a stream of writes cannot hold off a read. A read that has waited through a write goes before the next write, so a read waits through at most one write.

The outlines, which the locked limits hold as goals, are:

| level | die (um) | area (um2) |
|---|---|---|
| `ecc_channel` | 133.92 x 133.92 | 17,935 |
| `brockville_ecc` | 620.35 x 168.48 (3.7:1) | 104,517 |

### Targets against results

| target (specification) | measured | run, commit |
|---|---|---|
| sustained egress, power-virus workload: at least 254 GB/s | 256 GB/s | `signoff` bench run `workload` at both levels in r5, partition at 85ff33d and top at a0e4cfb (r1 and r4 the same) |
| head-of-line latency: at most 16 cycles | 12 cycles | same run |
| bench, every run passes on RTL | 16 of 16 items at the top, 15 of 15 in the partition | r5 |
| mutants: 85% of 30 and 70% of 20 in control | partition 30 of 30 and 20 of 20; top 28 of 30 and 18 of 20 (4 survivors, see doc/verification.rst) | r5; r1 and r4 the same |
| coverage: 90% of lines and branches, in CI | top 99.5% of lines and 99.4% of branches; partition 100% and 100% | r5 |
| cells per partition: estimate 26,000, corrected plan 33,900 at synthesis | 33,899 after synthesis, 39,855 placed (r1: 40,239) | r5 at 85ff33d (r4 the same layout) |
| the top's own cells: estimate 15,000, corrected plan 33,900 at synthesis | 34,547 after synthesis; 47,128 placed, of them 3,501 hold buffers from the flow and 1,656 cells from the ECO's three rounds (r4: 46,638 with 3,606 and 1,071; about 17,500 in t16) | r5 at a0e4cfb; r4 |
| all levels: estimate 119,000 | 169,529 at synthesis | r1 |
| setup at SS, whole sign-off (bar 0) | partition +25.1 ps; top +8.8 ps (r4: +4.6 ps; r3: -5.8 ps on 58 egress endpoints) | r5: partition at 85ff33d, top at a0e4cfb |
| hold, whole sign-off, every mode (bar 0) | partition +5.5 ps at FF; top +2.1 ps at FF (r4: +1.3 ps) | r5 |
| port-register skew within 5% of the period at every corner | partition 34.7 ps (SS), 31.4 (TT), 29.4 (FF); top 21.6, 22.7, 23.1 (r4: 21.9, 23.1, 23.5; r1: 41.7, 43.3, 45.9) | r5 |
| clock-pin slew at TT at most 60 ps | partition 37.1 ps; top 38.4 ps (r4: 40.3) | r5 |
| slew, capacitance, fanout, port buffers | both levels pass; worst slew 0.304 ns in the partition and 0.318 ns at the top, at SS | r5 |
| SLVT at most 28% of cells | partition 0.30%, top 1.50% | own checks of r5 |
| partition utilization 48% | 47.44% final (cells, taps and macros over the core) | same run |
| channels at the top at most 12 um | 11.664 um | same run |
| global route without overflow; detailed route clean | partition 0 overflow, 0 router violations; top 0 overflow, 0 markers after the flow's route, after the ECO's first round and after its third round, and sign-off's routing items pass; the second round's route left 79 markers (34 spacing markers of the double-spaced clock nets, 28 shorts, end-of-line markers) that routing their nets again did not clear, and which the third round's route cleared (r4: 106 after the second round) | r5 |
| static IR drop, at the workload's current: 0.6% in the partition, 1.8% at the top | partition 0.509% VDD and 0.501% VSS (0.64% and 0.63% at 1.25 times the current, against 0.75%); top 3.44% VDD and 3.08% VSS in sign-off's one-node model (r1: 5.04% and 4.65%); with each partition's current at its supply pins (own check `ir-spread`, which stands in) the partitions' pins pass at 1.47% and 1.61% and the top's own cells at 1.11% and 1.23% (r1: 2.71% and 2.88%, failed) | r5 with its own checks; runs/brockville_ecc_ir.rst |
| the specification's IR bar: 3% per rail at 1.25 times the power-virus current | partition 0.64%/0.63%; top 4.30%/3.85% in sign-off's one-node model, and 1.84%/2.01% at the partitions' pins by the own check, to which the partition's own 0.64%/0.63% adds (2.48%/2.64% against 3%) | r5; maps at 1.25 times in runs/release_r5.rst |
| DRC and LVS | no marker outside the stock blocks' rules, LVS passes, at both levels | r5 |
| scan shift through every chain and memory BIST on the final netlists, four-state check on the RTL | pass at both levels (40 top chains, 8 per partition) | own checks of r5; r1 to r4 |
| flat timing across the hierarchy, every mode at SS and FF | met in every mode: setup +12.6 ps in `func` at SS, hold +2.1 ps at FF in `func` and `scan_capture` (inside the top's egress slice) and +2.7 ps in `scan_shift`; the scan inputs into the partitions' chains, which r4 missed by 0.3 ps, now carry 16 ps of hold margin in the top's ECO | own checks of r5; r4 |
| port-register skew where the hierarchy hides it (5% of the period) | met: -43.3 ps (SS) at `u_channel3`'s `mbist_fail[4]`, +38.2 (TT) and +40.8 (FF) at log-record registers of channel 2, over 14,033 registers (r4, with the corrected check: -53.0 at SS at the gate clone `_51646__leaf3`, failed) | own checks of r5; r4 |
| no input port on a clock-gate enable (own check) | passes at both levels | own checks of r5 |
| whole sign-off | partition SIGNOFF PASS (r1 to r5); top SIGNOFF OPEN in r5, 29 checks passed, with only the IR drop open on its `tool:` row (r4 the same after its stale setup row went; r3: SIGNOFF FAIL with setup -5.8 ps); not signed off | r5: partition at 85ff33d, top at a0e4cfb |

The IR figures rest on typical-only memory models and are estimates. The locked power configuration adds 3 mW to each completion macro on top of the memory model's own 5.6 mW, so sign-off draws each macro at 8.6 mW against the specification's 3 mW and each partition at about 95 mW (94.6 mW in r5) against the plan's 60 mW; the top's drop is overstated by about the same share. This is listed in `signoff/pending`.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS at every level counts as signed off. It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place. The protocol models need rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and the check that the committed vectors are current, the decoder's unit bench, `signoff run --only lock,design,bench,mutants` at both levels with coverage at the top, the flow through global placement of the partition with its constraint checks, `signoff run --early` at both levels, and the floorplan and scan check.

| target | what it does |
|---|---|
| `make` | both levels through placement |
| `make ecc_channel-views`, `make brockville_ecc-eco` | the partition to GDS through the ECO stage with its hand-off views; the top to GDS through the ECO stage |
| `make own-checks` | the project's own checks beside sign-off (doc/signoff_checks.rst) |
| `make handoff` | the hand-off views of the last `make signoff` run, with a manifest (doc/integration.rst); `HANDOFF_COMMIT=` names the run's commit when the checkout has moved on |
| `make signoff` | every level from a clean checkout to GDS through the ECO stage, then `signoff run` at each level and the project's own checks, with the run times in `build/signoff_times.txt` (4 h 06 min on 7 threads in r1) |
| `make model` | the Murphi models of the credit protocol and the release pipeline (outside CI, about 4 minutes) |
| `make test` | the landing checks above |

`build/` may be a link to a folder elsewhere; stages rerun when the content of their inputs changes.
