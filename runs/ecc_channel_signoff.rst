Partition sign-off, first whole run
===================================

``signoff run signoff/ecc_channel.toml`` ran whole on the first routed partition (``build/ecc_channel/8_final.odb`` and ``.gds`` from ``flow/backend.mk``, detailed route stopped at round 24). The configuration names ``6_final.odb`` and ``6_final.gds``, so both were links to the ``8_final`` files for this run. The run took 13 minutes and ended:

.. code-block:: none

   SIGNOFF FAIL ecc_channel (not signed off): 9 passed; failed: gatesim, equiv, crossings,
   placement, macros, grid, antenna, power, drc, corners, parasitics; open: rtl, structure,
   routing, ir, lvs, slack, clocks, electrical, record

Every check in the failed list failed only on its pending row (``nothing fails under the pending row ecc_channel:CHECK: remove the row``): equivalence, gate simulation, crossings, DRC (no marker outside the stock rules, 20,873 stock markers), grid, placement, macros, power, corners and parasitics passed their own items. Hold is met in every mode and corner, by 0.1 ps at FF.

============================= ====== ====== ====== ========
figure                        SS     TT     FF     bar
============================= ====== ====== ====== ========
setup slack, func (ps)        -13.0  +73.8  +106.1 0
setup slack, scan modes (ps)  +2,687 +2,774 +2,806 0
hold slack, every mode (ps)   +15.1  +7.4   +0.1   0
port register skew, func (ps) 72.8   54.6   47.7   50
mean clock arrival (ps)       235    171    135
clock pin slew (ps)                  62.0          60 at TT
============================= ====== ====== ====== ========

The static IR drop at the workload is 0.756% on VDD and 0.754% on VSS (5.29 mV), against 0.6%, and the router left 14 violations.

The design has 38,775 cells (5,749 um2), 47% utilization with taps and macros, 116 SLVT cells (0.3%) and 93.3 mW at the workload.

Failing items
-------------

.. code-block:: none

   fail output_setup/func/SS: -0.012955 ns (at least 0), log_record[19]$_DFF_P_/QN to log_record[19];
        5 of 618 endpoints miss, by 0.03536 ns in all
   fail slew/func/SS: 16 pins over; worst _31405_/A 0.3769 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.072802 ns (at most 0.05), out_lane1_data[22]$_DFF_P_/CLK at 0.3081,
        mean 0.2353; 213 of 1245 port registers over
   fail port_skew/func/TT/clk: 0.054638 ns (at most 0.05); 113 of 1245 port registers over
   fail slew/func/TT: 62.019 ps (at most 60), decoder_tag[7]$_DFF_P_/CLK; 5 of 6675 pins over
   fail rules/Metal_Spacing/M3: 9, rules/Metal_Spacing/M4: 2, rules/Short/M3: 2, rules/Short/M4: 1
   fail shorts: 3 shorts: VDD to u_output_fifo.place_data[0][423] on M3 at 87.928 107.190 um, ...
   fail drop/VDD: 0.75557 % (at most 0.6), 5.29 mV at output1665 (90.207, 105.57)
   fail drop/VSS: 0.75429 % (at most 0.6), 5.28 mV at output1543 (90.261, 105.3)
   fail constant_output: 2 constant outputs not listed: out_lane0_tag[7], out_lane1_tag[7]
   fail registers: 6 of 6711 registers' next states differ from the RTL: u_release.status[1][0], ...
   error run: runs/signoff.csv has no row for ecc_channel

Output setup and slew. The log record registers drive their west-edge pins through an inverter and the output buffer, which the tree step had moved next to its pin. Repair ran on placement and global-route estimates with no margin, and extraction gives more: the inverter drives 19.5 fF at 216 ps of slew. The 16 slew misses are of the same kind (``u_mbist.expected``, a few FIFO data inputs). A slew and capacitance margin in ``repair_design`` at both repair stages should cover both.

Port skew. The output FIFO's place 0 holds the egress registers. Its clock gate clones take one ``BUFx2`` more for the ``out_ready`` enable (useful skew), and the clones in the north strip are fed by the longest leaf nets, so those registers arrive up to 73 ps after the mean at SS. Place 0 must lose its skew buffer, and its enable needs the time back elsewhere (the enable logic itself, or a change of the ``out_ready`` budget). A trial pass to global route without that buffer shows the trade:

========================================= ============================ ======================
place 0 clones                            egress registers from mean   place 0 enable (SS)
========================================= ============================ ======================
one ``BUFx2`` late (this run)             63.0 ps SS, 51.1 ps TT       +0.3 ps
on their leaf nets                        17.5 ps SS, 12.5 ps TT       -17.6 ps
========================================= ============================ ======================

(global-route parasitics; sign-off read 72.8 ps where the trial's estimate read 63.0)

Clock slew at TT. Five registers on one clone (``_55089__leaf10``, 19 registers on 16 fF of wire) and one register hung on a second-level net of the tree. The clone clusters need a diameter bound as well as a count.

Routing and LVS shorts. The 14 violations left are all at the mouths of the macro row's pin channels (y = 106 to 108 um), where global routing had overflowed before M5 and M6 kept all their tracks. The three shorts in ``lvs`` are three of these.

IR drop. The map (VDD left, VSS right, 0 to 5.3 mV from green to red, grey where the rail has no cell pin) shows the drop along the top edge of the macro row, inside the upper reserved M6 band, where M5 alone carries the current and the FIFO, its clock gate clones and buffers are densest. A lighter stripe lies under the row in the middle band.

The maps are made by ``flow/ir_map.py build/signoff/ecc_channel/ir/VDD.voltage.csv runs/ecc_channel_ir_VDD.png --rail 0.7 --supply 0.7`` (and ``VSS`` with ``--rail 0``), from the voltage of every cell's M1 supply pin. The worst VDD node reads 5.29 mV and the mean 0.52 mV.

.. image:: ecc_channel_ir_VDD.png

.. image:: ecc_channel_ir_VSS.png

Constant outputs and RTL. ``out_lane0_tag[7]`` and ``out_lane1_tag[7]`` are constant with 128 entries. The register mismatches against the RTL are in the synthesized netlist already, since the final netlist equals it (``equiv`` passes).

.. image:: ecc_channel_route.png

The routed layout (``$PYTHON_EXE flow/layout_image.py build/ecc_channel/8_final.gds runs/ecc_channel_route.png --size 700 --layers M3,M4,M5,M6``) shows M3 (green), M4 (amber), M5 (red) and M6 (violet) over the cell outlines.

Not checked here: the top level with these views, the port-skew check of ``checks/targets.py``, and flat timing.

Second pass
===========

The second pass (runs b11 to b17, commits up to db31bf1) took the first whole run's misses one by one:

* ``out_ready`` gets 40% of the cycle inside the partition (the top's slice register stands over the pin), so the output FIFO's place 0 needs no late clock and the egress registers stay with the mean arrival;
* gate clone clusters are bounded to 20 um as well as to 24 registers, and a register that the tree builder hangs on a net above the leaves moves onto the nearest leaf net (``mbist_fail[5]`` in b15);
* repair keeps a 20% slew and capacitance margin, and global-route repair a 30 ps setup margin and a 10 ps hold margin, since extraction reads the log outputs slower than the estimates;
* the release status bits became a packed array, which the sign-off RTL comparison pairs correctly (RTL change b8f2007).

Wider M5 straps (0.216 um) against the IR drop took enough vertical tracks from the macro pin channels that global routing overflowed at their mouths (b12), so they went back to 0.12 um. Run b15, the whole sign-off of b14, then showed where the drop came from:

.. code-block:: none

   fail drop/VDD: 0.713 % (at most 0.6), 4.99 mV at _55989_ (89.991, 105.57)

The worst cells were egress output buffers in the mouths of the pin channels, just below the north strip. The legalizer keeps every cell that is not a member of a region out of it, and the buffers had been pushed out of the full north strip. In b16 the port buffers of the ports a region names join that region, the macro row stands 4.32 um lower (its lower edge at 52% of the height), so that its top edge lies below the upper M6 band and the north strip is taller, and the tied outputs' buffers stay put. The drop fell to 0.51%.

========================================= ============ ============ ============
figure                                    b10          b15          b17
========================================= ============ ============ ============
setup at SS, func (ps)                    -13.0        -5.6         -19.6
hold at FF (ps)                           +0.1         -1.6         +1.2
port-register skew at SS (ps, bar 50)     72.8         51.4         passes
clock-pin slew at TT (ps, bar 60)         62.0         66.8         33.8
router violations                         14           0            3
IR drop VDD / VSS (%, bar 0.6)            0.756/0.754  0.713/0.729  0.509/0.502
slew and capacitance                      16 misses    pass         pass
RTL comparison                            6 registers  pass         pass
cells (sign-off's count)                  38,775                    40,406
utilization (%)                           46.6                      47.7
========================================= ============ ============ ============

Run b17 is the whole sign-off of b16 and ends SIGNOFF FAIL on its pending rows and on two items: 21 paths from ``out_ready`` to the output FIFO's gate clone enables miss by up to 19.6 ps at SS, and the router left 3 spacing violations, two of them against the supply at the macro row's top edge. The detailed router took 2,589 s on 7 threads. Its per-rail IR maps (after the fixes) are ``ecc_channel_ir_VDD_b17.png`` and ``ecc_channel_ir_VSS_b17.png``; the maps above are those of b10, before them.

.. image:: ecc_channel_ir_VDD_b17.png

.. image:: ecc_channel_ir_VSS_b17.png

Third pass: registered ``out_ready`` and the halo rail (b19, b20)
-----------------------------------------------------------------

The 21 misses from ``out_ready`` into the output FIFO's gate clones were removed at their cause in the RTL. A clock gate's enable is timed against the gate's own clock, which comes a stage earlier than its registers', so a port path into an enable spends its budget twice. ``out_ready`` now lands on a flop and the FIFO head is popped in the following cycle, and the input registers' payload is clocked in every cycle rather than gated by ``in_pcM_valid`` (see Egress flow control in :doc:`../doc/plan`). The egress pins were spread over each lane's half of the partition at five tracks a pin. Run b19 is that build, and its whole sign-off met setup (+24.0 ps at SS) and hold (+3.7 ps at FF). It left one router violation beside a register file and failed on the VSS rail:

.. code-block:: none

   fail drop/VSS: 0.92943 % (at most 0.6), 6.51 mV at clkbuf_3_7_0_clk (96.282, 68.04)

The worst node was a clock buffer in the row just under the macro row. The VSS rail at y = 68.04 um lies exactly on the edge of the macros' placement halo, and the macro grid used the same halo, so that rail had no via stack to M5 anywhere under bank 1 (the nearest at x = 87.72 um). The rail's own resistance carried the buffer's current for 10 to 20 um. b18 had no large cell there and passed. In b20 the macro grid's halo is one row (0.27 um) inside the placement halo, so the rail keeps its vias; nothing else changed.

========================================= ============ ============
figure                                    b19          b20
========================================= ============ ============
setup at SS, func (ps)                    +24.0
hold at FF (ps)                           +3.7
router violations                         1            0
IR drop VDD / VSS (%, bar 0.6)            0.51/0.929
detailed route (s, threads)               2671, 8      2629, 7
========================================= ============ ============
