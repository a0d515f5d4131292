# Brockville-ECC

Brockville-ECC is the HBM4 return-path error correction and reorder engine of an AI accelerator, in ASAP7 at 1.0 GHz. It takes raw RS(36,32) codewords from four memory controllers on its south edge, corrects up to two symbol errors in each, merges the memory's on-die severity code into a status, and hands the corrected 32-byte granules to the fabric on its north edge in tag order, two per cycle per channel (256 GB/s for the block). Four identical hardened partitions (`ecc_channel`, one per HBM4 channel of two pseudo-channels) sit in a row under the top (`brockville_ecc`), which holds the pin registers, a 32-bit AXI4-Lite register file, counters, a 256-record error log and memory BIST.

![Placed partition ecc_channel: the eight completion macros in a row north of the middle, the two decoders south of it](runs/ecc_channel_place.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) (ports, registers and every outcome that verification checks). The review of the plan is [doc/design_review.rst](doc/design_review.rst), the protocol models are in [doc/protocol.rst](doc/protocol.rst), the test plan in [doc/verification.rst](doc/verification.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are routed to GDS at full size and have had a whole `signoff` run in every mode and corner; neither passes. The partition's last run (b18, recorded in `runs/signoff.csv`) ends SIGNOFF OPEN: it misses by 19.6 ps of setup on the `out_ready` paths into the output FIFO's clock gates and by three router violations, both listed in `signoff/pending`, and meets its IR drop (0.51% against 0.6%), clocks and every other check ([runs/ecc_channel_signoff.rst](runs/ecc_channel_signoff.rst)). The top's last run (t16, recorded) ends SIGNOFF OPEN: setup and hold, port-register skew and clock-pin slew, one slew miss, IR drop and the partition's open run are listed in `signoff/pending`, and DRC, LVS, routing, crossings and the rest pass ([runs/brockville_ecc_backend.rst](runs/brockville_ecc_backend.rst)). Each figure below names the run that made it (see `runs/runs.csv`) and the commit it was made at.

### RTL freeze

The RTL is frozen at commit b8f2007 (the files under `rtl/` and `macros/`). From here an RTL change needs a reason from a report, a review or a failing test. The outlines that follow from the 48% partition utilization and the top of about 7:2 along the PHY are:

| level | die (um) | area (um2) |
|---|---|---|
| `ecc_channel` | 133.92 x 133.92 | 17,935 |
| `brockville_ecc` | 620.35 x 168.48 (3.7:1) | 104,517 |

### Targets against results

| target (specification) | measured | run, commit |
|---|---|---|
| sustained egress, power-virus workload: at least 254 GB/s | 256 GB/s | `signoff` bench run `workload`, b17 and t14 at db31bf1 |
| head-of-line latency: at most 16 cycles | 12 cycles | same runs |
| bench, every run passes on RTL | 15 of 15 items (partition), 16 of 16 (top) | b18, t16 |
| mutants: 85% of 30 and 70% of 20 in control | partition 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20, 3 survivors (listed below) | runs tests_ch_mut2 and tests_top_mut2, f9ded57 |
| coverage: 90% of lines and branches, in CI | 99.5% of lines and 99.4% of branches at the top; 100% and 100% of the partition's | tests_top_bench at f9ded57, b17 |
| partition cells: about 26,000 (bar 52,000) | 34,068 after synthesis, 40,406 final | b17 at db31bf1 |
| top's own cells: about 15,000 (bar 30,000) | 26,831 after synthesis, 54,161 final, of them about 17,500 hold buffers; 152,939 over all levels | t14 |
| WNS at SS within 5% of the period (-50 ps) after placement | partition +12.2 ps, top +17.7 ps | b16 at db31bf1, t09 at 73a22ff |
| setup at SS, whole sign-off (bar 0) | partition -19.6 ps (21 endpoints); top -83.8 ps (238 endpoints, `egr_chN_ready` into the egress clock gates) | b18, t16 |
| hold, whole sign-off (bar 0) | partition +1.2 ps (FF); top -52.4 ps at FF in `func` (scan-in paths) and -324 ps in the scan modes (`rst_axi_n`) | b18, t16 |
| port-register skew within 5% of the period at every corner | partition passes; top 127.7 ps (SS), 102.5 (TT), 87.5 (FF) | b18, t16 |
| clock-pin slew at TT at most 60 ps | partition 33.8 ps; top 80.7 ps on 39 of 9,386 pins | b18, t16 |
| SLVT at most 28% of cells | partition 0.19%, top 0.07% | b16, t13 |
| partition utilization 48% | 47.7% final (cells, taps and macros over the core) | b17 |
| channels at the top at most 12 um | 11.664 um | t13 |
| global route without overflow; detailed route clean | partition 0 overflow, 3 router violations; top 0 overflow, 0 violations | b16, t13 |
| static IR drop: 0.6% in the partition, 1.8% at the top | partition 0.509% VDD, 0.502% VSS; top 6.02% VDD, 5.67% VSS (see below) | b18, t16; maps from b17 and t14 in runs/ |
| DRC and LVS | no marker outside the stock blocks' rules and LVS passes, at both levels | b18, t16 |
| scan shift through every chain and memory BIST, on the final netlists | pass at both levels (40 top chains, 8 per partition) | `make own-checks` on b17 and t14, 81282a0 |
| flat timing across the hierarchy, every mode at SS and FF | setup -99.7 ps in `func` at SS, hold -52.4 ps at FF and -318.4 ps in the scan modes | same run |
| port-register skew where the hierarchy hides it (5% of the period) | 138.4 ps (SS), 117.4 (TT), 105.0 (FF) from the mean | same run |
| no control output unknown after reset (Icarus) | passes at both levels | same run |
| whole sign-off | partition SIGNOFF OPEN (slack, routing); top SIGNOFF OPEN (ir, slack, clocks, electrical, levels); not signed off | b18, t16 |

The partition's IR maps before the hot-spot fix (b10, 0.756%) and after it (b17) are in runs/, as are the top's (t14). The top's worst nodes are exactly the four partition centres, where the analysis puts each partition's current at a single node in its middle band, which has no supply pin; the top's own cells read up to about 20 mV (2.9%) in the strips. This figure has not been separated into the top's own share and the partitions' yet.

Open items are listed in `signoff/pending` with their figures, among them the project's own checks. The three mutant survivors at the top are an early response to a MODE write, a reset register of channel 0's pipeline stage stuck inactive, and axi_rdata loading on write answers. The verification plan gives the reason no port check can see each of them.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS at every level counts as signed off. It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place. The protocol models need rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and the check that the committed vectors are current, the decoder's unit bench, `signoff run --only lock,design,bench,mutants` at both levels with coverage at the top, the flow through global placement of the partition with its constraint checks, `signoff run --early` at both levels, and the floorplan and scan check.

| target | what it does |
|---|---|
| `make` | both levels through placement |
| `make ecc_channel-views`, `make brockville_ecc-finish` | the partition to GDS with its hand-off views; the top to GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks, with the run times in `build/signoff_times.txt` (hours) |
| `make model` | the Murphi models of the credit protocol and the release pipeline (outside CI, about 4 minutes) |
| `make test` | the landing checks above |

`build/` may be a link to a folder elsewhere; stages rerun when the content of their inputs changes.
