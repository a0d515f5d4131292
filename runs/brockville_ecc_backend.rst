Top back end
============

The top is built from the routed partition's hand-off views (``build/ecc_channel/handoff``): the abstract LEF, one Liberty model per corner written in a session of its own from an SDC without a driving cell, and the registers' mean clock latency behind the partition's clock pin, which ``flow/views.tcl`` writes beside each model (``ecc_channel_SS.latency``: 207.2 ps at SS, 155.0 at TT, 125.3 at FF for run b10's partition; 218.2, 163.4 and 132.1 for b14's).

Placement against the partition's latency
------------------------------------------

With the routed views the top's first placement (t08) missed by 243 ps, on the scan chains of the far partitions. Two things added up. The partition's outputs now carry its clock latency, while the top's clocks were still ideal, and the partitions' scan pins stood on the west edge, up to 550 um from ``u_channel3``:

.. code-block:: none

   scan_out[29] (output)                 670.00  913.31 -243.31 (VIOLATED)
   u_channel3/scan_in[3] (ecc_channel)   699.29  795.91  -96.62 (VIOLATED)

Before the tree, the flow now sets each partition's clock pin ideally its own latency early (``read_constraints`` in ``flow/common.tcl``), which is the schedule the tree will build. Each partition's eight chains enter and leave on the south edge under the partition, and only the top's own chains (32 to 39) stay west. Run t09 placed with +17.7 ps at SS.

Clock tree
----------

``clk`` enters at the middle of the south edge. The tree builder, given the whole die, clocked the top's registers between 323 and 668 ps at SS, the west region latest (it holds a quarter of the registers about 300 um from the pin), and the hold repair at FF then ran out of buffers (RSZ-0060). The tree is now built in three parts (``flow/brockville_ecc/cts.tcl``):

* the partitions' clock pins hang on their own feed, one buffer at the pin and one branch buffer midway between each pair of partitions, which are symmetric about the pin (73 and 218 um away);
* every clock driver of the top (leaf buffer or gate clone) whose registers are early on average gets delay stages in front of it, up to the 90th percentile of the drivers' means (645 ps at SS, 2,453 stages in t13);
* delay stages on the partition feed and on ``axi_clk`` then bring the partitions' registers (feed plus the views' latency) and the AXI registers to the top's mean.

.. code-block:: none

   clock balance: 0 top, 9 partition and 14 axi stages; partition registers 644.8 ps, top 637.9, axi 644.8

After balancing, the top's registers lie between 632 and 686 ps at SS and between 381 and 445 ps at FF. The delay stages scale with the corner more than the wire-dominated branches do, so the ``axi_clk`` registers come 53 ps ahead of ``clk`` at FF, and with 5% derates on a 650 ps tree the input and scan paths still need hold buffers: 19,927 in t10, 17,559 in t12 and 15,251 in t13 once the ingress registers were clocked a stage ahead of the mean. This is the weakest part of the top and the first thing to improve: a tree whose branches have the same makeup would need far fewer.

Global routing
--------------

Runs t10 to t12 ended with 942 overflow, all on M7 over the partitions, from six nets (four strip-to-strip repair nets and two clock nets) that crossed a partition straight from the south strip to the north strip, 157 global-routing cells each. Global routing finds no M7 capacity over a partition outside its bands, and its maze search stays inside a net's bounding box, so the nets never went round. Narrower M7 straps (0.288 um, t12) changed nothing. From t13 the route stage closes M7 to signals there and moves sinks across a partition from their driver behind a buffer in the nearest channel (8 nets), and global routing ends without overflow:

.. code-block:: none

   M6             1081261         98176            9.08%             0 /  0 /  0
   M7             1306516         10755            0.82%             0 /  0 /  0
   Total          5783904        663313           11.47%             0 /  0 /  0

The reserved M6 bands over the partitions carry the top's buses, and M6 stands at 9% of its capacity overall (DR-11).

============================== ========== ========= =========
figure (run t13)               SS         FF        bar
============================== ========== ========= =========
setup after the tree (ps)      -35.8                0
hold after repair (ps)                    +5.1      0
setup at global route (ps)     +21.0                0
hold at global route (ps)                 +5.5      0
cells after global route       51,903
SLVT share                     0.07%                28%
============================== ========== ========= =========

Detailed route, GDS and sign-off
--------------------------------

Detailed routing (t13) ended clean after 2,835 s on 8 threads. A first attempt was killed by the kernel for memory at 17 violations, with another 15 GB router running beside it: the top's router needs about 20 GB. The GDS merges the partition's layout (b16).

The whole run t14 (``signoff run signoff/brockville_ecc.toml --record``, 43.5 minutes on 8 threads) ends SIGNOFF FAIL. DRC has no marker outside the stock blocks' rules (249,485 stock markers in the 215 windows drawn), LVS, routing, the grid, placement, equivalence, the RTL comparison, gate simulation, coverage, mutants and the bench pass. Besides rows that the run found stale, it fails on:

.. code-block:: none

   fail setup/func/SS: -0.083822 ns (at least 0), egr_ch1_ready to _38363__leaf11/ENA; 238 of 21866 endpoints miss
   fail hold/func/FF: -0.052403 ns (at least 0), gen_channel[2].gen_pc[0].u_ingress.out_codeword[36]$_DFF_P_/QN
        to gen_channel[1].gen_pc[1].u_ingress.out_codeword[236]$_DFF_P_/SI; 1827 of 21862 endpoints miss
   fail hold/scan_shift/SS: -0.32425 ns (at least 0), rst_axi_n to u_axi_reset_sync.stage[0]$_DFF_P_/D
   fail port_skew/func/SS/clk: 0.12767 ns (at most 0.05), egr_ch0_lane1_valid$_DFF_P_/CLK at 0.7431, mean 0.6154
   fail slew/func/TT: 80.704 ps (at most 60), gen_channel[3].gen_west[1].u_west.out_data[14]$_DFF_P_/CLK; 39 of 9386 pins over
   fail drop/VDD: 6.0243 % (at most 1.8), 42.2 mV at u_channel2 (403.488, 83.704)
   fail unlisted/func: 684 crossings with no [[crossing]] entry: core_ack (clk) to request (axi_clk) ...

The crossings came from the configuration: its ``related_clocks`` line stood below the ``[vars]`` table and was read as a variable, so ``clk`` and ``axi_clk`` were taken as unrelated. It now stands above the table. The structure items (two constant AXI response bits and 22 unread AXI address, data and strobe bits) are listed under ``[[allow]]`` with the interface's reasons. Neither change has been through a whole run yet.

Against extracted wires the tree is less even than against the estimates that balanced it: the mean arrival at SS is 615 ps and the egress registers stand 128 ps after it. The egress slices' clock gate clones are clocked early against the registers behind them, so their enables from ``egr_chN_ready`` miss setup. The hold misses are scan-in paths, which the hold repair on estimated wires left a few ps short at FF, and ``rst_axi_n`` into the AXI reset synchronizer in the scan modes, where that register is clocked from ``clk`` through the test-mode clock mux. Each calls for an ECO on the routed database; the flow has none yet (a trial that reused sign-off's extraction repaired the partition's misses but its detailed route failed on guides that no longer matched the wires, so it did not land).

IR drop
~~~~~~~

The drop is 6.02% on VDD and 5.67% on VSS against 1.8%, with the bump array of the specification as the feed points. The worst nodes are exactly the four partitions' centres: the analysis draws each partition's current at one node in the middle of it, in the middle M6 band, where the partition has no supply pin. The top's own cells read up to about 20 mV (2.9%), highest in the north-east strip. How much of this a partition's current spread over its supply pins would leave has not been worked out. The maps below (VDD, then VSS, 0 to the worst node from green to red, grey where the rail has no cell pin) are the top's before any hot-spot fix.

.. image:: brockville_ecc_ir_VDD.png

.. image:: brockville_ecc_ir_VSS.png

Layout
~~~~~~

M5 (red), M6 (violet) and M7 over the cells, from ``$PYTHON_EXE flow/layout_image.py build/brockville_ecc/9_eco.gds runs/brockville_ecc_route.png --size 1200 --layers M5,M6,M7`` (the picture is now of build t21 after its ECO run e6; the earlier builds looked the same at this scale):

.. image:: brockville_ecc_route.png

========================================= ============
figure (whole run t14)                    value
========================================= ============
cells (top only)                          54,161
cells over all levels                     152,939
utilization, as sign-off counts it        78.2%
power at the workload                     419.8 mW
wire length                               384,045 um
M6 wire (the partitions' bands and rows)  55,203 um
M7 wire                                   5,940 um
========================================= ============

Run t16
~~~~~~~

A rerun after the configuration fixes (t15 was stopped: it had started while the partition's run b18 emptied its folder, so the top's power analysis took the partitions at 0 W) ends SIGNOFF OPEN in 31 minutes on 10 threads, with the figures of t14. Crossings and structure pass, and every item that fails stands on its row in ``signoff/pending``: slack, clocks, electrical, IR drop, and levels, which follows the partition's own OPEN run (b18). Its figures are recorded in ``runs/signoff.csv``.

Whole run t19
-------------

Build t19 carries the RTL of commit 9c23083 (no input port on a clock-gate enable, a three-pair egress slice) and the clock structure of :doc:`brockville_ecc_clock`, on the partition b20. Its whole run (``signoff run signoff/brockville_ecc.toml -j 8 --record``, 36 minutes) ends SIGNOFF OPEN with every miss on its pending row. The picture above was this layout until t21 replaced it.

.. code-block:: none

   OPEN  slack        45 of 54 items passed
         fail hold/scan_shift/SS: -0.11939 ns (at least 0), rst_axi_n to u_axi_reset_sync.stage[0]$_DFF_P_/D
         fail hold/func/FF: -0.025161 ns (at least 0), gen_channel[2].gen_west[1].record[18]$_DFF_P_/QN to u_error_log.place_record[108]$_DFF_P_/D; 36 of 26151 endpoints miss
   OPEN  clocks       15 of 18 items passed
         fail port_skew/func/SS/clk: 0.070097 ns (at most 0.05), u_error_log.write_pointer[1]$_DFF_P_/CLK at 0.5005, mean 0.4304; 1 of 4573 port registers over
   OPEN  electrical   12 of 19 items passed
         fail slew/func/SS: 9 pins over; worst _50900_/Y 0.4172 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[39]
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.038 % (at most 1.8), 35.3 mV at u_channel2 (403.488, 83.704)

========================================= ================= ======================
figure                                    t16               t19
========================================= ================= ======================
setup at SS (ps)                          -83.8             +39.8
hold at FF, func (ps)                     -52.4             -25.2
hold in the scan modes (ps)               -324.3            -119.4
port-register skew SS/TT/FF (ps, bar 50)  127.7/102.5/87.5  70.1/69.1/70.0 (one register)
clock-pin slew at TT (ps, bar 60)         80.7              passes
slew misses                               1                 9 pins (two tied outputs)
IR drop VDD / VSS (%, bar 1.8)            6.02/5.67         5.04/4.65
router violations                         0                 0
cells (sign-off's count)                  54,161            47,481 (own check's count)
hold buffers                              about 17,500      5,782
========================================= ================= ======================

The two slew misses are the buffers of the constant outputs ``axi_rresp[0]`` and ``axi_bresp[0]``: the flow moves every output buffer next to its pin except those whose input is tied, which stay where placement left them, here 180 um from their pins. ``scan_in[39]`` has no port buffer since chain 39 was stitched to start at an egress register in the north strip after the port buffers were inserted. Both are ECO work. The IR row is the command's model of a hardened block, with the own check ``ir-spread`` standing in (:doc:`brockville_ecc_ir`).

Whole run t21
-------------

Build t21 (commit 8e5f1dd for the flow to ``8_final``) is the first top built on the partition's ECO layout (b20's ``9_eco``, signed off in b22) and the first to pass the ECO stage. Its clock structure is t19's with the test-mode feed chosen by measurement and a detour for a partition that no driver serves within 10 ps (:doc:`brockville_ecc_clock`). The stages from the tree to ``8_final`` took 36 minutes on 7 threads (detailed route 1,623 s, clean), with 5,086 + 359 hold buffers.

On sign-off's extraction of ``8_final`` setup missed by 69.9 ps at SS (103,423 ps in all), every miss on the egress registers' inputs from ``egr_chN_ready``:

.. code-block:: none

   egr_ch1_ready (in)                               981.0
   hold11912/Y (HB4xp67_ASAP7_75t_R)        106.0  1087.0
   hold11264/Y (BUFx4_ASAP7_75t_SL)          31.7  1118.7
   ...
   egr_ch1_lane0_data[174]$_DFF_P_/D               1415.7   -69.9 ps
   clock network delay, launch reference    479.2
   clock network delay, egr_ch1_lane0_data  406.5

The hold repair of ``6_2_cts_hold`` had put a delay cell and a buffer on each ``egr_chN_ready``, from the placement's estimate of the clock, in which the north strip's registers lay 26 ps after the mean. Routed, they lie 73 ps before it, so the delay cells only cost setup. t19 had the same structure and met setup by 39.8 ps, because there the north strip was already early at placement and no delay cell went on the ports. The ECO's setup pass now turns a delay cell on a path that misses setup into the smallest buffer of its Vt in place (removing it stopped the incremental global route with GRT-0703), and the hold passes after it put back what hold needs, where setup allows (:doc:`eco_trials`, run e5). After the ECO the same path met setup by 9.6 ps.

Its whole run (``signoff run signoff/brockville_ecc.toml -j 8 --record``, 41 minutes on 8 threads, run t21) failed only on three pending rows that it had made stale (slack, clocks, levels) and stayed open on the IR drop (the ``tool:`` row) and on the slew of the two tied AXI response outputs:

.. code-block:: none

   FAIL  slack        54 of 55 items passed
         fail pending/*: nothing fails under the pending row brockville_ecc:slack: remove the row
   FAIL  clocks       18 of 19 items passed
         fail pending/*: nothing fails under the pending row brockville_ecc:clocks: remove the row
   OPEN  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst _50901_/Y 0.4933 ns (at most 0.32), _50900_/Y 0.4715 ns (at most 0.32)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL brockville_ecc (not signed off): 24 passed; failed: slack, clocks, levels; open: ir, electrical

========================================= ================= ======================
figure                                    t19               t21 (9_eco)
========================================= ================= ======================
setup at SS (ps)                          +39.8             +9.6
hold at FF, func (ps)                     -25.2             +1.5
hold at SS, func (ps)                     -24.1             +26.2
hold in the scan modes (ps)               -119.4            +1.5 (FF), +26.2 (SS)
port-register skew SS/TT/FF (ps, bar 50)  70.1/69.1/70.0    41.7/43.3/45.9
clock-pin slew at TT (ps, bar 60)         passes            41.3
slew misses at SS                         9 pins            2 pins (the tied outputs)
port buffers                              scan_in[39]       pass
IR drop VDD / VSS (%, bar 1.8)            5.04/4.65         5.04/4.65
router violations                         0                 0
placed cells (sign-off)                   --                47,203
hold buffers                              5,782             5,445 + 30 in the ECO
========================================= ================= ======================

The two tied outputs' drivers were left out by ``repair_design``, whose nets take a constant. The ECO's setup pass now upsizes any buffer that drives a pin over its slew limit (BUFx2 to BUFx3 and BUFx4 here, which a session on t21's ``9_eco`` showed to clear both pins), and the stage was run again on t21 as run e6.

Whole runs t22 and t23
----------------------

Run t22 is sign-off's whole run on e6's layout (commit 43ed816, 40 minutes on 8 threads). The slew of the tied outputs' drivers fell to 0.317 ns against 0.32, and every check passed except the IR drop, which stays open on its ``tool:`` row. Sign-off reads the pending list when it starts, and the electrical row had been removed from it only after the run began, so t22 ends FAIL on that stale row:

.. code-block:: none

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row brockville_ecc:electrical: remove the row
   PASS  slack        54 of 54 items passed
   PASS  clocks, routing, drc, lvs, levels, ...
   SIGNOFF FAIL brockville_ecc (not signed off): 27 passed; failed: electrical; open: ir

Run t23 is the same layout again with that row gone.

Run t23 (commit 43ed816, 43 minutes on 8 threads, beside the own checks) ends:

.. code-block:: none

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       18 of 18 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.0381 % (at most 1.8), 35.3 mV at u_channel2 (403.488, 83.704)
   SIGNOFF OPEN brockville_ecc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
