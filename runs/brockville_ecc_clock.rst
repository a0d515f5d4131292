Top clock structure (runs t17 to t19)
=====================================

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

Run t17 was the first build on the routed partition b19. The partitions' pins were fed from the nearest node of the best level, which left them between -23.3 and +39.5 ps from the top's mean at SS. It was stopped at global route. In run t18 each partition tried every driver of the structure, ranked by a line fitted through the level trials, and kept the best of six. t18's detailed route then ended with 102 markers, all of them Rect Only on the structure's nets, which had double width as well as double spacing:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 102.
       102 violation type: Rect Only   (clkstruct_u_channel3_rep2_net 12, clkstruct_0_1_0_1_net 9, axistruct_mux_net 9, ...)

A timing-only sign-off of t18 (``--only timing``) also showed what the taps' spread still cost. The egress registers sat 84 ps before the mean, hold repair had put a delay cell on ``egr_ch1_ready``, and setup missed by 82.5 ps. Run t19 keeps double spacing only, limits each tap to a 40 um run, gives the AXI domain four taps, and sizes the taps before the partitions and the AXI branch are matched (worst tap 17 ps from the mean, against 59 in t18).

====================================== ================ ================== ==================
figure                                 t16              t18                t19
====================================== ================ ================== ==================
hold buffers, tree and global route    about 17,500     3,783 + 360        5,171 + 611
register arrival, mean (SS/TT/FF)      645 ps (SS)      488 / 380 / 318    478 / 372 / 312
partitions' registers from the mean    --               -16 to +13 (SS)    -13 to +17 (SS), within 4 ps on average at every corner
router violations                      0                102 (Rect Only)    0
setup at SS, sign-off                  -83.8 ps         -82.5 ps           +39.8 ps
hold at FF in ``func``, sign-off       -52.4 ps         -40.9 ps           -25.2 ps (36 endpoints)
hold in the scan modes, sign-off       -324 ps          -83.5 ps           -119.4 ps (``rst_axi_n``)
port-register skew (SS/TT/FF)          127.7/102.5/87.5 --                 70.1/69.1/70.0, one register of 4,573
clock-pin slew at TT                   80.7 ps          --                 passes
====================================== ================ ================== ==================

The arrivals are from placement parasitics on the database after hold repair (``6_cts``); the sign-off figures are on sign-off's extraction of the routed layout. The partitions' registers land on the top's mean at every corner because the partition's own tree and the structure are made of the same kind of buffers and wires.

What remains
------------

One port register, ``u_error_log.write_pointer[1]``, is 70 ps after the mean at every corner. It sits in the west region, whose taps serve the register file's and the counters' gate clones, and those clones drive up to 24 registers over 20 um. ``rst_axi_n`` still misses hold in the scan modes by 119 ps: in test mode the AXI domain is clocked from ``clk`` through the mux, whose feed node was matched in ``func`` only. The 36 hold misses at FF in ``func`` are log records from ``u_channel2``'s west pipeline into ``u_error_log``. None of these was taken further in this build; the ECO stage is the place for the hold misses.
