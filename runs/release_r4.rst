Run r4
======

Run r4 is a whole ``make signoff THREADS=12`` in a fresh clone from an empty ``build/`` on a new machine, started at 12:47 UTC with commit dfc835e. It lays out two changes once, together: the AXI4-Lite slave's rule that a read which has waited through a write goes next, and a partition clock tree without useful skew on the output FIFO. The checkout moved once under the run: at 13:54, during the top's hold repair after global routing, it went to 574d07a, which adds the testbench run ``axi_arbiter``, narrows the top's timing row in ``signoff/pending`` to ``setup/func/SS`` and changes documents only. No input of a flow stage differs between the two commits. The partition's sign-off ran before the move, so it read the testbench and ``signoff/pending`` of dfc835e. The top's sign-off and the own checks ran at 574d07a.

The run used 12 threads, where r1 to r3 used 7, so its layouts are not comparable byte for byte with theirs.

================================ ========= ==========================================================
step                             seconds   note
================================ ========= ==========================================================
``ecc_channel``, RTL to views    3,594     detailed route 2,158 s; the ECO changed nothing
``ecc_channel`` sign-off         846       beside the top's back end
top, RTL through both ECO rounds 7,660     detailed route 1,598 s; ECO routes 1,205 and 1,892 s
top sign-off                     1,779     after the top's back end, at 574d07a
own checks                       1,459     on 4 threads
top sign-off again               2,241     on 8 threads at 01b0d22, beside the own checks
================================ ========= ==========================================================

The changes
-----------

AXI4-Lite slave. A read waited for as long as writes kept arriving, because the slave took a write whenever address and data were both valid. A flop ``read_owed`` is now set when a write is taken while ``axi_arvalid`` is high and cleared when a read is taken, and while it is set a waiting read goes before a waiting write. A read issued together with a write still follows that write. The other arbiters were read for the same fault and have none: the error log grants its four channels round robin, each partition's log select alternates its pseudo-channels on every send, and the log memory's single port gives an AXI read one core cycle, which cannot recur in every cycle because each access takes several ``axi_clk`` cycles.

Partition clock tree. ``flow/ecc_channel/cts.tcl`` gathered and rebuilt the logic between ``out_ready`` and the output FIFO's clock-gate enables, and clocked the gate clones of FIFO places 1 and 2 two ``BUFx2`` later. Since commit 9c23083 ``out_ready`` lands on a flop before it reaches the FIFO, so no enable takes the port and the chains served no path. The tree step still matched them by the enable's name. Both lists and the chains are removed, and the tree step now reports ``gate delays: 0 chains``.

The partition
-------------

The partition's ECO found nothing to repair on sign-off's extraction of the routed database and changed no cell. Its sign-off ended **SIGNOFF PASS** with 29 checks. Against r3, whose layout is r1's:

==================================== =================== ===================
figure (``ecc_channel``)             r3                  r4
==================================== =================== ===================
setup at SS                          +30.4 ps            +25.1 ps
hold at FF                           +2.1 ps             +5.5 ps
clock-pin slew at TT                 35.6 ps             37.1 ps
placed cells                         40,239              39,855
IR drop VDD / VSS                    0.51% / 0.50%       0.509% / 0.501%
power at the workload                94.8 mW             94.6 mW
==================================== =================== ===================

The worst setup path at SS is now the output ``log_record[19]`` (+25.1 ps, ``output_setup``), and the worst hold path at FF runs from ``scan_in[7]`` (+5.5 ps). The port-register skew reads 34.7, 31.4 and 29.4 ps at SS, TT and FF. The tree added 2,443 hold buffers and global routing 230. The layout differs throughout, since the run used another thread count, so the table does not isolate what the chains cost or gave.

The top
-------

The tree pass put the four partitions at -6.3, -3.8, -3.6 and -10.7 ps from the top's mean of 410.3 ps on its estimate, and hold repair added 3,037 buffers at the tree and 569 after global routing (r3: 2,991 and 2,024). Global routing had no overflow and the detailed route ended with no violation. On sign-off's extraction of ``8_final`` the ECO's clock pass found its 41 drivers from -17.0 to +25.9 ps about clk's mean of 411.5 ps, resized 29 of them, took 14 steps back, and ended from -10.8 to +13.0 ps (``u_channel3`` at -10.8 ps with its head copy at ``BUFx24``).

The ECO's figures, each on sign-off's extraction:

==================================== =========== ===========
figure (top)                         8_final     9_eco
==================================== =========== ===========
setup WNS at SS                      -89.5 ps    +4.6 ps
setup TNS at SS                      -117,708 ps 0
hold WNS at FF, ``func``             -16.3 ps    +1.3 ps
hold WNS at FF, scan modes           -16.3 ps    +1.3 ps
slew violations at SS                14          0
cells                                45,567      46,638
router markers                       0           106
==================================== =========== ===========

The first round's test-mode hold pass at FF added 1,056 buffers (1,031 endpoints, most of them ingress registers and scan hops), and its route of 2,187 nets left no marker. On the first round's extraction the second round's setup pass started from -18.7 ps (-23.7 ps against its 5 ps margin) on channel 0's egress registers, resized 17 cells and stopped at -2.8 ps (-7.8 ps against the margin), its test-mode hold pass added 7 buffers, and the route of 39 nets stopped once on a pin without access (``DRT-1231`` at ``counter_held[297]``'s ``SE``), routed that net again, and ended with 106 markers. 105 of them are spacing markers of the double-spaced clock-structure nets (``clkstruct_*`` and ``axistruct_*``), which sign-off does not count. One is a short on M2 between ``_17087_`` and ``net11193`` at (39.92, 31.09) um in the router's own report; sign-off's routing and LVS checks read no short and its DRC passes, so the marker was not looked into further. After that route, setup reads +4.6 ps on ``egr_ch0_lane0_data[212]`` from ``egr_ch0_ready``, so the reroute of the resized nets gained 7.4 ps where in r3 it lost 12.9 ps on the worst path. The margin is the same as in r3, so this is not a property of the flow: a rerun at another thread count can miss again.

The routed top after its ECO stage, M5 (red), M6 (violet) and M7 over the cells (``$PYTHON_EXE flow/layout_image.py build/brockville_ecc/9_eco.gds runs/brockville_ecc_route_r4.png --size 1200 --layers M5,M6,M7``):

.. image:: brockville_ecc_route_r4.png

Sign-off
--------

The top's sign-off in ``make signoff`` (1,779 s on 12 threads, at 574d07a):

.. code-block:: none

   FAIL  slack        54 of 55 items passed
         fail pending/setup/func/SS: nothing fails under the pending row brockville_ecc:slack:setup/func/SS: remove the row
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4433 % (at most 1.8), 24.1 mV at u_channel3 (549.072, 83.704) [open: tool: ...]
         fail drop/VSS: 3.0796 % (at most 1.8), 21.6 mV at u_channel0 (112.32, 83.32) [open: tool: ...]
   SIGNOFF FAIL brockville_ecc (not signed off): 28 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every one of the 54 timing items passes, among them ``setup/func/SS`` at +4.6 ps (``egr_ch0_ready`` to ``egr_ch0_lane0_data[212]``) and hold at FF at +1.3 ps in every mode (``gen_channel[0].gen_west[0].record[44]`` to ``u_error_log.count_up[4]``'s ``SI``). The check failed only because ``signoff/pending`` still waived ``setup/func/SS``. That row was removed at 01b0d22 and the top's sign-off was run again on the same build with its own output folder (``signoff run signoff/brockville_ecc.toml -j 8 --out build/signoff/brockville_ecc_r4b``):

.. code-block:: none

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4433 % (at most 1.8), 24.1 mV at u_channel3 (549.072, 83.704) [open: tool: ...]
         fail drop/VSS: 3.0796 % (at most 1.8), 21.6 mV at u_channel0 (112.32, 83.32) [open: tool: ...]
   SIGNOFF OPEN brockville_ecc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The IR item draws each partition's current at one node as before (the same coordinates as in r3), so its ``tool:`` row stays, with its stand-in passing.

==================================== =================== ===================
figure (top)                         r3                  r4
==================================== =================== ===================
setup at SS                          -5.8 ps             +4.6 ps
hold, worst mode at FF               +1.8 ps             +1.3 ps
port-register skew SS / TT / FF      16.3 / 18.4 / 20.0  21.9 / 23.1 / 23.5
clock-pin slew at TT                 38.3 ps             40.3 ps
worst slew at SS (bar 320)           315 ps              318 ps
placed cells                         47,018              46,638
power at the workload                420.0 mW            418.8 mW
IR drop VDD / VSS, sign-off's model  3.45% / 3.09%       3.44% / 3.08%
router markers counted               0                   0
==================================== =================== ===================

Own checks
----------

``make own-checks`` as ``make signoff`` runs it (1,459 s on 4 threads):

==================================== =============================================================================================================== ======
check                                result                                                                                                          status
==================================== =============================================================================================================== ======
four-state                           no control output unknown after reset, both levels                                                              pass
scan shift                           every chain of both levels (40 at the top, 8 in the partition)                                                  pass
memory BIST on the final netlists    every macro of both levels                                                                                      pass
flat timing                          hold -0.3 ps in ``scan_capture`` at FF (``scan_in[23]`` into ``u_channel2``); every other mode meets             fail
SLVT, utilization, channels          0.30% and 1.42% SLVT, 47.44%, 11.664 um                                                                         pass
port-register skew, flat             56.9 ps (SS) at the clock-gate clone ``_51646__leaf3``; 41.6 (TT) and 35.3 (FF) pass                            fail
no input port on a gate enable       none at either level                                                                                            pass
IR drop, partitions' current at pins partition pins 1.47% VDD and 1.61% VSS, the top's own cells 1.10% and 1.21%, against 1.8%                       pass
==================================== =============================================================================================================== ======

Flat timing. The one miss is a scan input of the top that enters a partition's chain:

.. code-block:: none

   248.3  248.3   clock network delay (propagated)
     2.1  250.4 v scan_in[23] (in)
    14.4  264.8 v input2476/Y (BUFx2_ASAP7_75t_R)
    15.4  280.2 v u_channel2/hold5238/Y (BUFx2_ASAP7_75t_R)
    18.0  298.2 v u_channel2/hold2864/Y (BUFx2_ASAP7_75t_R)
     2.3  300.6 v u_channel2/u_decoder_pc1.key_scaled_s1[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   286.6  286.6   clock network delay (propagated)   (capture)
            -0.3   slack (VIOLATED)

The flat budget counts the input from the mean of both levels' boundary registers (248.3 ps at FF), and the partition's scan flop takes its clock 38.3 ps later through the top's tree and its own. The partition's sign-off meets the same path from its own port by +5.5 ps, and the top's sign-off times ``scan_in[23]`` only up to the partition's pin, so the miss lies in what neither level sees. ``scan_in[15]`` into ``u_channel1`` meets by 0.2 ps.

Port-register skew. The check takes every register and clock-gate clone at the two ends of a path through a partition's functional ports. ``_51646__leaf3`` is an ``ICGx5`` clone in the west region whose enable, ``gen_channel[2].gen_west[0].u_record.enable``, is driven by ``u_channel2``. It hangs directly on the tap driver ``clkstruct_1_1_0_0_0`` (``BUFx24``), while the registers below that tap take the leaf tree, so its clock comes 56.9 ps before the mean of 404.5 ps at SS. The worst single path, from ``gen_channel[3].gen_east[1].east[1]`` into ``u_channel3``'s ``mbist_fail[4]``, has a launch-to-capture skew of -73.8 ps. The check passed in r3 at 48.3 ps. Neither miss has been worked on in this run; both stand in ``signoff/pending`` with their figures.

``make signoff`` ended ``signoff: FAIL: signoff-brockville_ecc own-checks (6 of 6 steps recorded)`` after 14,491 s of wall clock (15,338 s of steps, the partition's sign-off beside the top's back end). With the stale row removed, the top's sign-off is SIGNOFF OPEN and the own checks still fail on the two misses above.

Not run: ``make handoff`` and ``signoff run --release`` on r4, and IR maps of r4 (the top's grid is r2's, whose maps are in :doc:`brockville_ecc_ir`).
