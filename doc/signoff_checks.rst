Checks beside sign-off
======================

The ``signoff`` command judges both levels, but some of what :doc:`plan` and :doc:`interface` ask for lies outside its checks: the scan chains and memory BIST on the final netlists, unknown outputs after reset, the SLVT share, the partition's utilization, the channel width at the top, the port-register skew that the hierarchy hides, the clock-path slew where an SDC limits it, timing across the hierarchy, input ports on clock-gate enables, and the top's IR drop with each partition's current at its own supply pins, which sign-off does not model. Short scripts under ``checks/`` cover these. None of them repeats a check of ``signoff``.

``checks/checks.mk`` has one target for each check, ``own-checks`` for all of them, ``own-checks-planted``, which runs each check on a bad input and passes only if every one of them fails for the planted reason, and ``signoff``, the whole run described below. Build output goes to ``build/checks/``. Every tool runs with at most four threads.

Checks
------

============== ============================ ===================================================== ==================
target         script                       checks                                                run time
============== ============================ ===================================================== ==================
four-state     ``checks/four_state.sh``     no control output of the RTL is X or Z after reset    5 s
scan-shift     ``checks/scan_shift.sh``     every chain of both levels shifts a pattern in        25 s partition,
                                            exactly its length, with its inversion                5 min top
mbist-netlist  ``checks/mbist_netlist.sh``  memory BIST passes on the netlists of both levels     5 s partition,
                                                                                                  1 min top
flat-timing    ``checks/flat_timing.tcl``   setup and hold of the top and its four partitions,    30 s per session
                                            flat, per mode at SS and FF                           (dry run)
own-targets    ``checks/targets.py``        SLVT share, utilization, channel width, port-register under 1 min without
                                            skew across the hierarchy, clock-path slew            the flat items
port-gates     ``checks/port_gates.sh``     no input port in the fan-in of a clock-gate enable    10 s
                                            (ENA), on both synthesized netlists
ir-spread      ``checks/ir_spread.py``      the top's static drop with each partition's current   under 2 min
                                            at its own M6 pins (:doc:`../runs/brockville_ecc_ir`)
============== ============================ ===================================================== ==================

``own-checks`` runs them in this order, each even when one before it failed, writes the run time and outcome of each to ``build/checks/own_checks.tsv``, and fails at the end if any failed.

Inputs
------

Each check reads the final data of a level. The database is the ``odb`` named under ``[files]`` in ``signoff/LEVEL.toml`` (``build/LEVEL/8_final.odb``), and the netlist is the flow's own ``build/LEVEL/8_final.v``, which ``flow/finish.tcl`` writes from that database without taps and fill. There is no fallback to an earlier stage, so a check fails while its level has no final database. ``CHECK_STAGE=5_place`` (or ``6_cts`` and so on) points every level at another stage, and ``CHECK_STAGE_LEVEL`` one level only. Netlists of those stages are written with ``write_verilog`` into ``build/checks/netlists``. The top's netlist is always simulated together with the partition's, which it instantiates four times.

The flat timing, the port-register skew and the clock-path slew read what a whole sign-off run leaves for each level: ``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/CORNER.spef``. We take the parasitics from there, not from the flow's hand-off SPEF, for two reasons. They are the very files on which sign-off judged each level, and the flow writes a hand-off SPEF only for the partition (``make signoff`` builds the top through ``brockville_ecc-finish``). ASAP7 has one set of RC rules, so the three corner files of a level are the same extraction. ``FLAT_NETLIST_LEVEL`` and ``FLAT_SPEF_LEVEL`` (with ``CORNER`` in the name) point elsewhere, and ``FLAT_SDC_DIR`` replaces ``constraints/``. A missing database, report, netlist, SDC or SPEF fails the check that needs it.

Netlist simulation
------------------

The scan and BIST benches run in Icarus on the gate-level netlist. The cells are the kit's combinational RVT models, with copies renamed to the LVT and SLVT suffixes made under ``build/checks/models``, and the flops and clock gates of ``checks/seq_cells.v``. We use our own sequential models because the kit's flops update in the active region, so in a zero-delay run a flop behind a clock gate or a tree buffer samples data that has already moved. Ours update with nonblocking assignments, and the clock gate is a latch that is open while ``CLK`` is low.

Scan shift
~~~~~~~~~~

``checks/scan_chains.py`` follows each chain from ``scan_in[k]`` to ``scan_out[k]`` through the scan input of each ``SDFH`` flop, through buffers and inverters, and at the top through the partitions' scan ports. It fails on a chain that forks, loops or ends elsewhere, and on any difference in length or flop order from ``build/LEVEL/reports/scan_chains.txt``. The length and the inversion parity (one inversion per flop and per inverter) go to the bench. The top has 40 chains: ``scan_in[31:0]`` run through the partitions (eight each) and ``scan_in[39:32]`` through the top's own flops.

``tb/scan_shift_tb.sv`` holds ``scan_en`` and, at the top, ``test_mode`` at 1 and leaves every functional input open, so an X that reaches a chain shows at its output. It shifts random data into all chains for the longest chain's length plus 256 cycles, and compares every bit at ``scan_out`` with the bit sent exactly one chain length earlier, inverted by the chain's parity.

Memory BIST
~~~~~~~~~~~

At the partition, ``tb/mbist_netlist_tb.sv`` resets the netlist, pulses ``mbist_start`` and waits for ``mbist_busy`` to fall. ``mbist_refused`` and ``mbist_fail`` must then be 0, ``in_ready`` high again, and the test must have taken at least 1,280 cycles, which is March C- on 128 rows. At the top it writes 1 to ``BIST_CONTROL`` over AXI and polls ``BIST_STATUS`` every 50 cycles until busy falls. ``BIST_STATUS`` must read 0x2 (done, nothing refused), ``BIST_FAIL`` and ``BIST_FAIL_LOG`` must read 0, and the test must have taken at least 2,560 cycles. The macros are ``macros/fakeregfile_128x64.v`` and ``macros/fakeram_256x64.v``, and the script names each failing macro from the fail bits.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/four_state_tb.sv`` compiles the RTL of ``designs/ecc_channel.json`` or ``design.json`` in Icarus with ``-g2012``, drives every input, holds reset for 40 cycles and sends two pairs of zero codewords on tags 0 to 3, the second pair corrected on die so that a log record goes out. At the top it also reads ``ID`` and ``LOG_STATUS`` over AXI. From cycle 32 to cycle 400 every output below is checked at each falling edge of ``clk``.

============== ==================================================================================================
level          outputs checked
============== ==================================================================================================
ecc_channel    ``in_ready in_release out_laneL_valid out_laneL_tag out_laneL_status log_valid cnt_* protocol_flags
               mbist_busy mbist_refused mbist_fail scan_out``
brockville_ecc ``ing_chN_ready ing_chN_release egr_chN_laneL_valid egr_chN_laneL_tag egr_chN_laneL_status
               axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rresp scan_out``, and
               ``axi_rdata`` in the cycles in which ``axi_rvalid`` is high
============== ==================================================================================================

The data buses ``out_laneL_data``, ``egr_chN_laneL_data`` and ``log_record`` are not checked. A file that Icarus cannot compile fails the check with its file and line, and the RTL is not changed to suit Icarus. Icarus reports ``sorry: constant selects in always_* processes are not fully supported`` at ``rtl/partition/rs_correct_merge.sv`` lines 73 and 82, which only makes those processes sensitive to the whole of ``in_severity``.

Flat timing
~~~~~~~~~~~

``checks/flat_timing.tcl`` runs one ``sta`` session for each mode (``func``, ``scan_shift``, ``scan_capture``) and corner (SS, FF). Each session reads the kit's Liberty for all three Vt flavours and the macros' typical Liberty, both final netlists, links ``brockville_ecc``, reads the top's SPEF and the partition's SPEF four times with ``-path u_channelN``, and then the top's SDC for the mode with the tree propagated. The top's SDC cannot name the partitions' register files, so the session also applies the 10% derate on ``fakeregfile_128x64`` from the partition's SDC for the same mode. The other derates (5% on cells and nets, 10% on ``fakeram_256x64``) are the top's own. Note that the top's port budgets then count from the mean clock arrival over every register of the flat design, the partitions' included, where sign-off at the top counts only the top's own registers.

OpenSTA joins the two parts of a net that crosses a partition's pin. On the dry-run data, ``u_channel1/out_lane0_valid`` shows 14.9 fF of wire at its driver inside the partition, which is the partition's 5.07 fF to its pin and the top's 9.81 fF beyond it.

Each session reports its worst setup and hold slack, with recovery and removal among them, and counts the drivers of loaded nets that have no parasitics or only part of them. A negative slack, an unannotated net or a missing input fails the check, and so does a session that ends without its result line. The functional sessions also print the port-register skew below, which ``own-targets`` judges. ``FLAT_DESIGN=ecc_channel`` runs the same script on the partition alone, which is how its plants run.

``checks/flat_dry_run.sh`` runs the flat scripts on whatever databases exist, with parasitics estimated from placement (``checks/estimate_spef.tcl``, which reads the partition's hand-off Liberty for the top) and ideal clocks. It says so in its output, and its figures are not results.

Targets
~~~~~~~

``checks/targets.py`` reads each final database in OpenROAD (``checks/layout_figures.tcl``). Taps, fill and decap cells and macros are left out of the cell counts.

================ ============== ============================================================================= ====================
item             level          measure                                                                       bar
================ ============== ============================================================================= ====================
SLVT share       both           SLVT cells over all standard cells of the level                               at most 28%
utilization      ecc_channel    cells, taps and macros over the core area                                     48% +/- 3 points
channels         brockville_ecc gap between the boxes of neighbouring partitions, which must stand in one row at most 12 um
port skew        flat           clock arrival at every register and clock gate at either end of a path        within 50 ps of
                                between the top and a partition, in ``func`` at SS, TT and FF                 their mean
clock-path slew  each level     slew at every pin that a clock reaches, in every mode at SS, TT and FF        the SDC's
                                                                                                              ``-clock_path`` limit
================ ============== ============================================================================= ====================

The 3 points of the utilization allow for the tree, hold and repair cells, whose area the outline estimate in :doc:`plan` can only guess. The specification gives 48% and no band.

Sign-off holds the registers on each level's port paths within 50 ps of their mean clock arrival (5% of the period, the larger of its two ASAP7 figures). Across the boundary, the top's registers and the partition's registers at the two ends of one path are timed by different trees, and neither level's run sees the pair. The port skew item applies the same rule to them, flat (``checks/port_skew.tcl``). It uses the worst path to every endpoint through a partition's functional ports (``in_pc*``, ``cfg_mode``, ``rst_n``, ``out_ready``, ``log_ready`` and ``mbist_start`` in, the rest out), with derates and uncertainty removed. Each register then takes one clock arrival, midway between its early and late arrival, which is how the SDC's ``mean_clock_arrival`` measures the mean that the port budgets count from. A path's own figures would give a capturing register its early arrival and a launching register its late arrival, less the credit for the common part of the tree, and in run r4 at SS that moved a register by up to 18 ps with its role. The check also reports the worst launch-to-capture skew of a single path. It fails when every register has the same arrival, which is what ideal clocks give.

No SDC of either level sets ``set_max_transition -clock_path`` now, so the clock-path slew item reports N/A and names the reason. Once one does, ``checks/clock_slew.tcl`` reads that level flat (the top with its partitions), in each mode whose SDC sets the limit and at each corner, and takes the worst slew over every leaf pin of the clock network (tree buffers and inverters, clock gates, muxes and registers' clock pins).

Whole sign-off
--------------

``make signoff`` removes ``build/ecc_channel``, ``build/brockville_ecc``, their sign-off folders and ``build/checks``, and then runs these steps in order:

====================== ================================================================== ============
step                   command                                                            passes on
====================== ================================================================== ============
ecc_channel-views      ``make ecc_channel-views``: the partition to GDS, and its hand-off exit 0
                       LEF, Liberty, netlist and SPEF
brockville_ecc-finish  ``make brockville_ecc-finish``: the top to GDS                     exit 0
signoff-ecc_channel    ``signoff run signoff/ecc_channel.toml``                           SIGNOFF PASS
signoff-brockville_ecc ``signoff run signoff/brockville_ecc.toml``                        SIGNOFF PASS
own-checks             ``make own-checks``                                                exit 0
signoff-times          ``checks/signoff_times.py`` writes ``build/signoff_times.txt``     exit 0
====================== ================================================================== ============

Each step runs even when one before it failed, through ``checks/signoff_step.sh``, which keeps its log in ``build/signoff_run/STEP.log`` and appends its run time, threads and outcome to ``build/signoff_run/steps.tsv``. A sign-off run that ends OPEN or PARTIAL exits 0, but only PASS counts here. ``build/signoff_times.txt`` lists every flow stage that ran, with the seconds and threads from ``build/LEVEL/logs/STAGE.time``, then each step and each own check. The target fails at the end if any step did not pass. ``THREADS`` sets the flow's and sign-off's threads (8 by default), and ``SIGNOFF_KEEP=1`` skips the removal, so that only what changed is rebuilt.

Seen failing
------------

Each of these runs is in ``own-checks-planted``, which checks that the failure names the planted fault and runs every plant before it fails on any it missed. The flat plants run on the partition alone, in one session, and the two port-skew plants need the top's final data.

================== ================================================================= =============================================================
check              bad input                                                         how it failed (data)
================== ================================================================= =============================================================
scan-shift         scan enable of the 400th flop of partition chain 3 tied low       chain 3 read X from bit 0 on, 257 mismatches (b09)
scan-shift         the 300th flop of partition chain 5 fed from the 298th            the trace found the chain forking into two flops (b09)
mbist-netlist      row 37 bit 17 stuck at 1 in completion macro 6 (``u_channel2``    ``mbist_fail`` 0x40 (b09); ``BIST_FAIL`` 0x0040_0000, channel 2
                   only at the top)                                                  macro 6 (t06 around b09)
mbist-netlist      row 200 bit 40 stuck at 1 in error-log macro 1                    ``BIST_FAIL_LOG`` 0x2, log macro 1 (t06 around b09)
four-state         ``ecc_mbist.sv`` without the reset of ``mbist_refused``           ``mbist_refused`` unknown in all 368 checked cycles (RTL)
flat-timing        setup uncertainty of 10 ns in a copy of the partition's           ``scan_shift SS -7256.4 ... negative_slack`` (b10)
                   ``scan_shift`` SDC
flat-timing        the 500th net left out of the partition's SPEF                    its driver reported unannotated, ``func FF ... 1
                                                                                     unannotated_nets`` (b10)
flat-timing        the partition's netlist missing                                   ``FLAT FAIL: missing ...`` (no data read)
own-targets        every third logic cell of the partition made SLVT                 SLVT share 33.07% (b09)
own-targets        the partition's core 10% smaller each way                         utilization 57.58% (b09)
own-targets        ``u_channel3`` moved 2 um east                                    last channel 13.664 um (top placement t06)
own-targets        a 20 ps clock-path limit in a copy of the partition's ``func``    105.4 ps at SS, 101.3 at TT, 102.1 at FF (b10)
                   SDC
own-targets        1 ns on the buffers at ``u_channel2``'s clock pin, flat           not run on final data. Dry run on the top's tree:
                                                                                     ``u_channel2/out_lane0_data[29]`` +889.5 ps from the mean
own-targets        ideal clocks, flat                                                not run on final data. Dry run on the top's tree:
                                                                                     "every register has the same clock arrival" at SS, TT, FF
port-gates         a register bank whose gate takes its enable from a port           ``PORT GATES FAIL``, the port named (``tests/cases/port_gate_plant.v``);
                                                                                     the top's netlist of t13 failed on its eight ingress valids,
                                                                                     ``egr_chN_ready`` and the AXI valids
ir-spread          one partition strap left out of the current shares; the top's     ``IR SPREAD FAIL: VDD shares of 833 vias add up to 115.12 mA``;
                   power file missing                                                ``IR SPREAD FAIL: missing ...``
================== ================================================================= =============================================================

The two port-skew plants need the top's final data. On run r4's, with the check as it stands, both failed for their own reason: 1 ns on ``u_channel2/clkbuf_0_clk`` and ``u_channel2/delaybuf_0_``, the two buffers at the partition's clock pin, read +924.1 ps at ``u_channel2/out_lane0_valid``, and ideal clocks read that every register has the same clock arrival. With ``CHECK_STAGE_brockville_ecc=5_place``, the other plants ran as listed in under 4 minutes.

Results on final data
---------------------

``make own-checks`` ran on the final data of release run r5 (the top at commit a0e4cfb), in 21 minutes on 4 threads, and every check passed (:doc:`../runs/release_r5`).

==================================== ====================================================================================== ======
check                                result                                                                                 status
==================================== ====================================================================================== ======
four-state                           no control output unknown after reset, both levels                                     pass
scan shift                           every chain of both levels (40 at the top, 8 in the partition)                         pass
memory BIST on the final netlists    partition done in 1,297 cycles, top within 2,580, ``BIST_STATUS`` 0x2 with no fail bit pass
flat timing                          every mode met; setup +12.6 ps in ``func`` at SS, hold +2.1 ps in ``func`` and         pass
                                     ``scan_capture`` at FF and +2.7 ps in ``scan_shift`` at FF
SLVT, utilization, channels          0.30% and 1.50% SLVT, 47.44%, 11.664 um                                                pass
port-register skew, flat             -43.3 ps (SS) at ``u_channel3``'s ``mbist_fail[4]``, +38.2 (TT) and +40.8 (FF) at      pass
                                     log-record registers of channel 2, about means of 412.3, 322.3 and 272.0 ps over
                                     14,033 registers
no input port on a gate enable       none at either level                                                                   pass
IR drop, partitions' current at pins partition pins 1.47% VDD and 1.61% VSS, the top's own cells 1.11% and 1.23%,           pass
                                     against 1.8%
==================================== ====================================================================================== ======

The flat timing reads every net annotated:

============ ====== ============ ==========
mode         corner setup (ps)   hold (ps)
============ ====== ============ ==========
func         SS     +12.6        +22.5
func         FF     +186.1       +2.1
scan_shift   SS     +6,011.5     +20.6
scan_shift   FF     +6,366.7     +2.7
scan_capture SS     +5,241.0     +23.4
scan_capture FF     +6,072.7     +2.1
============ ====== ============ ==========

The worst hold at FF lies inside the top's egress slice (``gen_channel[3].u_egress.skid_payload[109]`` to ``skid_payload[641]``), where sign-off reads the same +2.1 ps. The scan inputs into the partitions' chains, which the flat budget counts from the mean of both levels' boundary registers, meet with more, because the top's ECO gives them 16 ps of hold margin.
