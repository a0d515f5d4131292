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
