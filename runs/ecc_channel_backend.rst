Partition clock tree and routing
================================

These runs took ``ecc_channel`` from its placed database through the clock tree and global route, and into a first detailed route (``flow/backend.mk``: ``build/ecc_channel/6_cts.odb``, ``7_route.odb``, ``8_final.odb``, 8 threads). No routed database, GDS or sign-off run of the partition had been written when this record was committed. Setup is repaired and judged at SS and hold at FF, each pass with only its own corner loaded, in the functional SDC with ``scan_en`` free as in placement. Figures before routing use placement or global-route parasitics.

The output FIFO's clock gates
-----------------------------

Synthesis put one ``ICGx1`` in front of each of the three places of the output FIFO (about 530 flops each), with ``out_ready`` in the enable. ``out_ready`` has 300 ps inside the partition. With a stock tree the gate sits at the root of its own three-level subtree, so it is clocked a whole subtree before the registers that the port budget counts from:

.. code-block:: none

   out_ready (in) ... _55072_/ENA (ICGx1_ASAP7_75t_R)   -157.7 (VIOLATED)
       264.7  clock network delay of the mean register (input delay reference)
        98.9  clock network delay at the gate's CLK
       -73.9  library setup time

We moved the gates to the leaves and took the rest out of the path step by step, judging each at the tree (SS, after ``repair_timing``):

=========================================================================== ========== ===================================
run                                                                         WNS (ps)   worst path
=========================================================================== ========== ===================================
c01 stock tree, gates at the top of their subtrees                          -155.8     FIFO gate enable
c02 each gate split into clones of 20 registers, each clone its own subtree -160.8     FIFO gate enable
c03 clones drive their registers directly (tree on ``clk`` only)            -115.3     FIFO gate enable
c04 as c03, ``out_ready``'s logic moved next to the gates                   -106.2     FIFO gate enable
c05 as c04, FIFO places 1 and 2 clocked 2 x 6 buffers late                  -70.9      ``has_room``, mean arrival moved
c06 as c04, ``out_ready`` rebuilt as the last select (see below)            -26.6      FIFO gate enable
c07 as c06, FIFO places clocked 1, 2 and 2 buffers late                     +0.8       FIFO gate enable
c08 as c07, far output buffers at their pins, enable buffer per 8 clones    +9.3       FIFO gate enable
=========================================================================== ========== ===================================

Placement had left the logic between ``out_ready`` and the gates under the macro row, 60 um from both the pin and the gates, and synthesis had put the port five gates deep (INV, NOR2, INV, AO21, OAI21) in the FIFO's ``load`` terms. The tree step now rebuilds every register and gate input that ``out_ready`` reaches as ``out_ready ? f1 : f0``, where ``f1`` and ``f0`` are copies of the logic with the port tied high and low, reduced where a gate turns constant. The function is unchanged and the port passes an inverter and an ``AO22`` (ten inputs rebuilt). Useful skew does the rest: the clones of place 0 take one ``BUFx2`` more and those of places 1 and 2 two more. Place 0 holds the output registers, which must stay within 50 ps of the mean arrival, and the skew moves the mean too, so more than this costs the other ``out_ready`` paths what it gives the gates (c05).

The register files' clock pins are taken off the tree builder and driven after it by one ``BUFx12`` each from the nearest leaf net. Hung one level higher, they lengthened trunk nets across the macro row. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and the tree has 2 to 3 ``BUFx12``/``BUFx8`` (LVT) levels above 328 clock gate clones (``ICGx5``) and 592 ungated flops.

Global route
------------

=================================================================== ========= ========= ==============================================
run                                                                 overflow  WNS (ps)  note
=================================================================== ========= ========= ==============================================
g01 routed before the SDC was read                                  42        -301.7    no clock nets known to the router, tree on M2/M3
g02 SDC first, 15 rounds                                            62                  channel mouths at the top of the macro row
g03 SDC first, 60 rounds                                            37
g04 M5 and M6 adjustment 0.10                                       0                   48 again on the next placement
g05 every port buffer moved to its pin                              92                  input buffers crowd the edges; dropped
g06 M5 and M6 adjustment 0                                          0         -41.5     one ``BUFx16f`` drives 24 gate enables
g07 as g06, one enable buffer for every 8 clones                    0         +0.3
=================================================================== ========= ========= ==============================================

The router takes clock nets from the timer, so the constraints must be read before ``global_route``; without them the tree was routed as signals and one branch of ``clknet_3_3__leaf_clk`` took 163 ps. The remaining overflow sat in the mouths of the macro row's pin channels (y = 106 um) while M5 was used at 20% overall, so M5 and M6 now keep all their tracks.

Detailed route
--------------

The first detailed route (end iteration 64) went from 16,852 violations to 5 by its 31st round and then spent half an hour in stubborn-tile rounds, to round 43, without removing them. It was stopped, and the flow now ends detailed routing at round 24, which left 14 (all at the mouths of the pin channels, see ``runs/ecc_channel_signoff.rst``).

Stage figures
-------------

The last pass, from the current placement (slack at the corner named, with placement or global-route parasitics; cells without taps and filler):

=============================== ======== ======== ========= ======== ========== ====== ============
stage                           WNS (ps) TNS (ps) hold (ps) overflow violations cells  run time (s)
=============================== ======== ======== ========= ======== ========== ====== ============
tree, before repair, SS         -126.2   -5,091   -64.3
tree, repaired, SS              +9.3     0        -64.3                         38,181 61
hold pass, FF                   +99.8    0        +5.6                                 30
global route, before repair, SS -51.2    -1,689   +2.9      0
global route, repaired, SS      +0.3     0        +2.9      0                   38,233 129
hold pass, FF                   +104.5   0        +5.3      0                          44
before detailed route, SS       +0.3     0        +18.1
detailed route                                                       14                4,320
fill, DEF, netlist, GDS                                                         38,775 25
=============================== ======== ======== ========= ======== ========== ====== ============

The tree pass added 1,415 hold buffers at FF and the global-route pass 542 more. SLVT stayed at 116 cells (0.3%), and utilization with taps and macros ends at 47%. Every pass ran on 8 threads. The hand-off views took 16 (LEF), 25 (SPEF and netlist), 33, 30 and 29 s (SS, TT, FF Liberty).
