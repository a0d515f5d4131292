Checks beside sign-off
======================

The ``signoff`` command judges both levels, but some of what :doc:`plan` and :doc:`interface` ask for lies outside its checks: the scan chains and memory BIST on the final netlists, unknown outputs after reset, the SLVT share, the partition's utilization, the channel width at the top, the clock skew that the hierarchy hides, and timing across the hierarchy. Short scripts under ``checks/`` cover these. None of them repeats a check of ``signoff``.

``checks/checks.mk`` has one target for each check, ``own-checks`` for all of them, and ``own-checks-planted``, which runs each check on a bad input and passes only if every one of them fails for the planted reason. Build output goes to ``build/checks/``. Every tool runs with at most four threads.

Checks
------

============== ============================ ===================================================== ===========
target         script                       checks                                                run time
============== ============================ ===================================================== ===========
scan-shift     ``checks/scan_shift.sh``     every chain of both levels shifts a pattern in        5 min
                                            exactly its length, with its inversion
mbist-netlist  ``checks/mbist_netlist.sh``  memory BIST passes on the netlists of both levels     1 min
four-state     ``checks/four_state.sh``     no control output of the RTL is X or Z after reset    10 s
own-targets    ``checks/targets.py``        SLVT share, utilization, channel width, port skew     under 1 min
flat-timing    ``checks/flat_timing.tcl``   setup and hold of the top and its four partitions,    not run yet
                                            flat, per mode at SS and FF
============== ============================ ===================================================== ===========

Inputs
------

Each check reads the final database of a level, which is the ``odb`` named under ``[files]`` in ``signoff/LEVEL.toml`` (now ``6_final.odb``). Until it exists the checks read ``5_place.odb``, and ``CHECK_STAGE=6_cts`` or any other stage name overrides both. The netlists are written from the database with ``write_verilog`` into ``build/checks/netlists``, and the top's netlist is simulated together with the partition's.

The flat timing and the port skew read what a sign-off run leaves for each level, ``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``. ``FLAT_NETLIST_LEVEL`` and ``FLAT_SPEF_LEVEL`` (with ``CORNER`` in the name) point elsewhere. A missing database, report, netlist or SPEF fails the check that needs it.

Netlist simulation
------------------

The scan and BIST benches run in Icarus on the gate-level netlist. The cells are the kit's combinational RVT models, with copies renamed to the LVT and SLVT suffixes made under ``build/checks/models``, and the flops and clock gates of ``checks/seq_cells.v``. We use our own sequential models because the kit's flops update in the active region, so in a zero-delay run a flop behind a clock gate or a tree buffer samples data that has already moved. Ours update with nonblocking assignments, and the clock gate is a latch that is open while ``CLK`` is low. Both benches have been run on the clock-tree database of the partition as well as on the placed ones.

Scan shift
~~~~~~~~~~

``checks/scan_chains.py`` follows each chain from ``scan_in[k]`` to ``scan_out[k]`` through the scan input of each ``SDFH`` flop, through buffers and inverters, and at the top through the partitions' scan ports. It fails on a chain that forks, loops or ends elsewhere, and on any difference in length or flop order from ``build/LEVEL/reports/scan_chains.txt``. The length and the inversion parity (one inversion per flop and per inverter) go to the bench.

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

Targets
~~~~~~~

``checks/targets.py`` reads each database in OpenROAD (``checks/layout_figures.tcl``). Taps, fill, decap cells and macros are left out of the cell counts.

=============== ============== ================================================================================ ==================
item            level          measure                                                                          bar
=============== ============== ================================================================================ ==================
SLVT share      both           SLVT cells over all standard cells of the level                                  at most 28%
utilization     ecc_channel    cells, taps and macros over the core area                                        48% +/- 3 points
channels        brockville_ecc gap between the boxes of neighbouring partitions, which must stand in one row    at most 12 um
port skew       flat           clock arrival at the capturing register less that at the launching register,     at most 30 ps
                               on every path through a partition's functional ports, at SS and FF
=============== ============== ================================================================================ ==================

The 3 points of the utilization allow for the tree, hold and repair cells, whose area the outline estimate in :doc:`plan` can only guess. The port skew runs in ``sta`` on the flat design (``checks/port_skew.tcl``), in the functional mode with derates and uncertainty removed so that it compares nominal arrivals. Its bar is the tighter of the two figures in sign-off's rule for registers on port paths in ASAP7 (5% of the period or 30 ps). It fails when every register has the same arrival, which is what ideal clocks give.

Flat timing
~~~~~~~~~~~

``checks/flat_timing.tcl`` runs one ``sta`` session for each mode (``func``, ``scan_shift``, ``scan_capture``) and corner (SS, FF). Each session reads the kit's Liberty for all three Vt flavours and the macros' typical Liberty, both netlists, links ``brockville_ecc``, reads the top's SPEF and the partition's SPEF four times with ``-path u_channelN``, and then the top's SDC for the mode with the tree propagated. It reports the worst setup and hold slack and counts the drivers of loaded nets that have no parasitics or only part of them. A negative slack, an unannotated net or a missing input fails it.

``checks/flat_dry_run.sh`` runs it, and the port-skew item, on the databases that exist, with parasitics estimated from placement and ideal clocks. It says so in its output, and its figures are not results.

Seen failing
------------

Each of these runs is in ``own-checks-planted``, which also checks that the failure names the planted fault.

================= ================================================================================ ========================================================================
check             bad input                                                                        how it failed
================= ================================================================================ ========================================================================
scan-shift        scan enable of the 400th flop of partition chain 3 tied low                      chain 3 read X from the first bit on; 257 of 257 bits wrong
scan-shift        the 300th flop of partition chain 5 fed from the 298th, skipping one             the trace found the chain forking into two flops
mbist-netlist     row 37 bit 17 stuck at 1 in completion macro 6 (``u_channel2`` only at the top)  ``mbist_fail`` 0x40; ``BIST_FAIL`` 0x0040_0000, channel 2 macro 6
mbist-netlist     row 200 bit 40 stuck at 1 in error-log macro 1                                    ``BIST_FAIL_LOG`` 0x2, log macro 1
four-state        ``ecc_mbist.sv`` without the reset of ``mbist_refused``                           ``mbist_refused`` unknown in all 368 checked cycles
own-targets       every third logic cell of the partition made SLVT                                 SLVT share 32.9%
own-targets       ``u_channel3`` moved 2 um east                                                    last channel 13.664 um
own-targets       no final netlist or SPEF                                                          port skew cannot be measured
flat-timing       one net of the partition left out of its SPEF (dry run)                           the net's driver reported as unannotated in every session
flat-timing       no final netlist or SPEF                                                          every session fails on the missing input
================= ================================================================================ ========================================================================

Results on the placed databases
-------------------------------

============== ============================================================================================ ======
check          result                                                                                       status
============== ============================================================================================ ======
scan-shift     8 partition chains (834 and 835 flops) and 40 top chains (32 through the partitions, 8 of
               1,185 and 1,186 flops) shift with the length and parity of the netlist and the report        pass
mbist-netlist  partition 1,297 cycles, nothing failed; top done within 2,580 cycles, 0x2, no fail bit        pass
four-state     partition: ``out_laneL_tag`` and ``out_laneL_status`` are unknown from reset until the first
               pair leaves, since the output FIFO places have no reset. Top: Icarus 13 does not parse the
               named assignment patterns (``'{mode: ...}``) at ``rtl/top/brockville_ecc.sv`` lines 418 and
               428, so the top does not compile                                                              fail
own-targets    SLVT 0% at both levels; channels 11.664 um; utilization 44.83% (46.25% after the partition's
               clock tree); port skew not measurable without final data                                      fail
flat-timing    no final netlist or SPEF                                                                      fail
============== ============================================================================================ ======

Before the top's RTL took its named assignment patterns, the top compiled, and its ``egr_chN_laneL_tag`` and ``egr_chN_laneL_status`` were unknown in the same way, since the egress slice's payload has no reset.

The flat timing and the port skew have not run on final data, because sign-off has not yet written the final netlists and parasitics. Their dry runs on the placed databases read the flat top with all four partitions and found every parasitic annotated, and the dry-run figures are not reported here.
