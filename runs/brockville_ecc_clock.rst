Top clock structure (runs t17 and t18)
======================================

Run t16 signed off a top whose clock was the tree builder's, with chains of delay cells on its early branches to meet the late west region and the partitions' pins. It read 127.7 ps of port-register skew at SS, 102.5 at TT and 87.5 at FF against 50, 80.7 ps of clock-pin slew at TT, and it needed about 17,500 hold buffers. The chains were cell-heavy and the branches they were matched to were wire-heavy, so a match at SS came apart at FF. We replaced the whole distribution with a structure of our own (``flow/brockville_ecc/cts.tcl``, described in Clock distribution in :doc:`../doc/plan`): a trunk up the channel beside ``clk``, a balanced tree of pre-placed ``BUFx16f`` drivers down to 32 taps with the same number of repeaters on every branch of a level, and one stage below each tap (a gate clone, or a leaf buffer for up to 20 ungated registers). The tree builder is not used.

Trials on the placed top
------------------------

The structure was brought up on a scratch build of the new RTL placed against the partition's earlier views, one tree pass at a time. Arrivals are at SS with placement parasitics.

===== ======================================================= ================================================================
trial change                                                   what the log showed
===== ======================================================= ================================================================
A     taps by halving the whole set, 60 um repeater spacing    33 taps (a share bug), taps at 506 ps; ``in_ready`` of the egress slice 116 ps before the port registers' mean, setup -77.6 ps
B     south and north halves first, 100 um spacing,            taps at 407 ps, but the AXI registers at 700 ps: the test-mode mux's
      tree builder below the taps                              clk input sat on a 300 um wire without repeaters, and the tree builder's subtrees differed by up to two levels
C     own leaf stage, mux feed through repeaters               regions within 12 ps of each other at SS; all registers from 403 to 522 ps
D     tap drivers sized to the mean                            registers from 452 to 520 ps at SS; but 13,607 hold buffers at FF, 2,389 endpoints on the ingress pins, and the AXI registers 115 ps early at FF
E     mux gates at their strongest LVT drive, a structure      at FF the regions within 8 ps of each other (south 319, north 312, AXI 319 ps)
      driver right after the mux
===== ======================================================= ================================================================

Trial D showed the trap that the structure is meant to avoid. The mux, an ``AO21x1`` from synthesis, drove a long wire at SS, and its delay shrank at FF much more than the buffers' did, so a branch matched at SS was 115 ps early at FF. Trial E gives the mux a driver of the structure's own kind right at its output.

The ingress registers take their pins 0 ps after the mean clock arrival, so they need hold delay at FF whatever the tree does. With plain buffers that was 2,389 endpoints and most of the 13,607 hold buffers of trial D. The top's hold repair now may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), each of which does the work of two to four buffers.

Builds
------

Run t17 was the first build on the routed partition b19. The partitions' pins were fed from the nearest node of the best level, which left them between -23.3 and +39.5 ps from the top's mean at SS. It was stopped at global route. In run t18 each partition tries every driver of the structure ranked by a line fitted through the level trials, and keeps the best of six.

================================== ============ ============
figure                             t16          t18
================================== ============ ============
hold buffers, tree and global route 17,509      3,783 + 360
partition registers from the mean  --           -15.6 to +12.9 ps (SS, before tap sizing)
register arrival, mean (SS/TT/FF)  645 ps (SS)  488 / 380 / 318 ps
north strip registers (SS)         --           475 to 497 ps
south strip registers (SS)         --           477 to 513 ps
west region registers (SS)         --           429 to 536 ps
setup after global route (SS)      +21.0 ps     +20.4 ps
hold after global route (FF)       +5.5 ps      +6.0 ps
================================== ============ ============

The arrivals are from placement parasitics on the database after hold repair (``6_cts``). The partitions' registers land at the top's mean within about 10 ps at every corner (SS 477, TT 370, FF 309 ps against 488, 380 and 318), because the partition's own tree and the structure are made of the same kind of buffers and wires.

What remains
------------

The west region and the AXI domain spread the most (429 to 536 ps at SS). Their taps serve long runs of the region, up to 67 um, and the AXI domain had one tap for its 18 clock sinks across the region. The taps were balanced after the partitions had been matched, which moved the top's mean by 11 ps. The flow now limits each tap to a 40 um run, gives the AXI domain at least four taps and sizes the taps before the partitions are matched; those changes have not yet been through a build.
