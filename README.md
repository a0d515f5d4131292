# Brockville-ECC

Brockville-ECC is the HBM4 return-path error correction and reorder engine of an AI accelerator, in ASAP7 at 1.0 GHz. It takes raw RS(36,32) codewords from four memory controllers on its south edge, corrects up to two symbol errors in each, merges the memory's on-die severity code into a status, and hands the corrected 32-byte granules to the fabric on its north edge in tag order, two per cycle per channel (256 GB/s for the block). Four identical hardened partitions (`ecc_channel`, one per HBM4 channel of two pseudo-channels) sit in a row under the top (`brockville_ecc`), which holds the pin registers, a 32-bit AXI4-Lite register file, counters, a 256-record error log and memory BIST.

![Placed partition ecc_channel: the eight completion macros in a row north of the middle, the two decoders south of it](runs/ecc_channel_place.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) (ports, registers and every outcome that verification checks). The review of the plan is [doc/design_review.rst](doc/design_review.rst), the protocol models are in [doc/protocol.rst](doc/protocol.rst), the test plan in [doc/verification.rst](doc/verification.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are placed at full size and meet the placement target at SS. The partition is routed, filled and streamed to GDS with its hand-off views, and its first whole `signoff` run ends SIGNOFF FAIL on output setup (-13.0 ps at SS), slew, port skew, clock-pin slew, 14 router violations and IR drop (0.756% against 0.6%); hold is met everywhere ([runs/ecc_channel_signoff.rst](runs/ecc_channel_signoff.rst)). The top has not been routed. Each figure below names the run that made it (see `runs/runs.csv`) and the commit it was made at.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained egress, power-virus workload: at least 254 GB/s | 256 GB/s | `signoff --only bench`, top bench run `workload`, d8099d8 |
| head-of-line latency: at most 16 cycles | 12 cycles | same run |
| bench, every run passes on RTL | 16 of 16 items (12 runs) at both levels | `signoff --only bench`, d8099d8 |
| mutants: 85% of 30 and 70% of 20 in control | partition 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20, 3 survivors (listed below) | runs tests_ch_mut2 and tests_top_mut2, f9ded57 |
| coverage: 90% of lines and branches | 99.5% of lines and 99.4% of branches at the top | run tests_top_bench, f9ded57 |
| partition cells: about 26,000 (bar 52,000) | 33,872 after synthesis, 36,016 placed | `runs/synthesis.rst`, p06 |
| top's own cells: about 15,000 (bar 30,000) | 26,510 after synthesis, 33,045 placed | t06 at d8099d8 |
| placed WNS at SS within 5% of the period (-50 ps) | partition +10.3 ps, top -12.3 ps | p06 at 7d7c0a2 RTL, t07 at b4d0fc7 |
| partition after clock tree and global route, SS | setup +0.3 ps, hold +2.9 ps (estimated parasitics) | partition back end, d8099d8 RTL |
| SLVT at most 28% of cells | partition 0.30% (final), top 0% (placed) | `make own-targets` on b09, t06 |
| partition utilization 48% | 46.64% final (cells, taps and macros over the core) | `make own-targets` on b09 |
| channels at the top at most 12 um | 11.664 um | t07 |
| clock uncertainty 30 ps setup, 8 ps hold; port budgets | in every SDC; `signoff --early` passes lock, sdc, constrained and exceptions at both levels | `flow/ci_place.sh` |
| static IR drop: 0.6% in the partition, 1.8% at the top (3% at 1.25 times the power-virus current) | partition 0.756% VDD, 0.754% VSS (maps in runs/); top not measured | partition sign-off run b10 |
| scan shift and memory BIST in simulation on the final netlists | partition final netlist: pass; top: not routed yet (its placed netlist around the final partition passes both) | `make scan-shift mbist-netlist` on b09 and t06 |
| setup, hold, DRC, LVS, IR and the rest of a whole sign-off run | partition: SIGNOFF FAIL, items in `signoff/pending`; top: not run | b10 |

The four-state check in Icarus finds no control output unknown after reset at either level (`make four-state`, this commit). The flat timing across the hierarchy has not run on the top, which is not routed yet. On the final partition alone it reproduces sign-off b10 (-13.0 ps setup in `func` at SS). "Checks beside sign-off" in the documentation lists what each own check ran on.

Open items are listed in `signoff/pending` with their figures. The three mutant survivors at the top are an early response to a MODE write, a reset register of channel 0's pipeline stage stuck inactive, and axi_rdata loading on write answers. The verification plan gives the reason no port check can see each of them.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS at every level counts as signed off. It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place. The protocol models need rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and the check that the committed vectors are current, the decoder's unit bench, `signoff run --only lock,design,bench,mutants` at both levels, the flow through global placement of the partition with its constraint checks, `signoff run --early` at both levels, and the floorplan and scan check.

| target | what it does |
|---|---|
| `make` | both levels through placement, and the partition's views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks, with the run times in `build/signoff_times.txt` (hours) |
| `make model` | the Murphi models of the credit protocol and the release pipeline (outside CI, about 4 minutes) |
| `make test` | the landing checks above |

`build/` may be a link to a folder elsewhere; stages rerun when the content of their inputs changes.
