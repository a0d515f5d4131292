Top clock structure (runs t17 to t21)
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

Run t20: taps by load, test-mode feed and partition detours
-----------------------------------------------------------

Three changes went into run t20 (commit c1a455c), each tried first on t19's placement in a scratch tree pass:

* The test-mode mux takes ``clk`` from the driver of the structure that brings the AXI registers' mean nearest the ``clk`` mean with ``test_mode`` held at 1, out of six drivers tried. In t19 it took the node of the level whose arrival matched, which left out the feed branch and the mux's gate, and the AXI registers came 160 ps late in the scan modes.
* A partition that no driver serves within 10 ps is fed from the nearest early driver through a detour of the structure's makeup along the south strip, whose length is found in up to three trials. Repeaters added to the direct branch, tried first, only sped it up (``u_channel2`` from ``clkstruct_root``: -82.1 ps, then -92.9, -77.3 and -60.5 with one to three repeaters added).
* Taps shared between the regions by load as well as by sinks, a gate clone counting as one load and a cluster of 20 registers as another, with at least one tap for every 32 loads. In t19 the west region's gates shared one tap of 58 loads (39 gates) with a 92 ps slew, and its registers came 70 to 90 ps after the mean, among them the port register ``u_error_log.write_pointer[1]``.

The tree pass's log (placement parasitics, SS):

.. code-block:: none

   clock structure: u_channel2 from clkstruct_root with a 182 um detour, -14.7 ps
   clock structure: u_channel2 from clkstruct_root with a 222 um detour, +12.5 ps
   clock structure: u_channel2 from clkstruct_root with a 203 um detour, +5.9 ps
   clock structure: u_channel3 fed from clkstruct_root with a 35 um detour, registers +5.2 ps from the top's mean 508.7
   clock structure: test-mode clk from clkstruct_1_rep1, AXI registers +11.6 ps from the mean 519.3 (were +81.5)
   clock structure: west       1201 registers, mean 515.0 ps, from 496.2 to 533.9
   clock structure: north      6366 registers, mean 524.7 ps, from 514.6 to 533.8

The test-mode feed did what it was meant to. On sign-off's extraction of the routed t20 the scan modes' hold was -12.0 ps at SS and -16.6 ps at FF before the ECO, against -119.4 ps in t19. The taps by load did not hold up after routing. Setup at SS on sign-off's extraction was -68.5 ps (13,067 ps in all) on the egress registers' inputs, where global route had read +2.0 ps:

.. code-block:: none

   egr_ch2_ready (in) ... egr_ch2_lane1_data[229]$_DFF_P_/D      -68.5 ps
   clock network delay (propagated), launch reference             504.7
   clock network delay (propagated), egr_ch2_lane1_data[229]      410.7

The north half's registers came about 95 ps before the south half's. The new shares moved the south half's taps, and the first level's branch from the root to ``clkstruct_0`` ran 240 um (its repeater was pushed off ``u_channel0`` into the channel at x = 189 um) against 175 um on the north side. Routed, that branch took 97.7 ps through its repeater against 53.3 ps on the north side, and the second level added another 34 ps. The placement estimate had balanced both halves within 10 ps with the tap drivers. The hold repair also grew, to 4,989 + 2,666 buffers (5,171 + 611 in t19), and it put an ``HB4xp67`` (106 ps) on ``egr_ch2_ready``. The ECO's setup pass, which may only resize, could not recover 68 ps, so the ECO was stopped after its scan passes and the build was not signed off.

Run t21 keeps the test-mode feed and the partition detours, and goes back to t19's shares of taps by sinks, whose routed halves had met setup with 39.8 ps to spare. The west region's late gates stay as they were in t19.

Run t21
-------

Run t21 kept the test-mode feed and the detours and went back to t19's taps (commit 8e5f1dd). The tree pass's log:

.. code-block:: none

   clock structure: u_channel0 fed from clkstruct_0_rep1 with a 0 um detour, registers +13.8 ps from the top's mean 471.1
   clock structure: u_channel3 fed from clkstruct_root_rep1 with a 74 um detour, registers +7.2 ps from the top's mean 471.1
   clock structure: test-mode clk from clkstruct_root, AXI registers -3.5 ps from the mean 487.6 (were +96.9)

``u_channel0`` tried two detours from ``clkstruct_root_rep1`` that did not lengthen its branch (-28.7 and -29.5 ps), because the detour turns east of the pin, which is the way the branch came from, and so kept its direct feed at +13.8 ps. Sign-off's whole run t21 on the ECO's layout:

====================================== ================== ==================
figure                                 t19                t21 (9_eco)
====================================== ================== ==================
hold buffers, tree and global route    5,171 + 611        5,086 + 359
port-register skew SS/TT/FF (ps)       70.1/69.1/70.0     41.7/43.3/45.9
mean port-register arrival SS/TT/FF    430/335/-- ps      447/348/294 ps
AXI domain's mean, func, SS/TT/FF      398/312/-- ps      437/344/292 ps
clock-pin slew at TT                   passes             41.3 ps
hold in the scan modes, before the ECO -119.4 ps          -20.6 ps (SS), -43.3 ps (FF)
====================================== ================== ==================

The port register ``u_error_log.write_pointer[1]`` is still the latest of the 4,573, now 41.7 ps after the mean at SS, within the bar. The scan modes' remaining hold misses were mended by the ECO's scan passes with 30 cells. The west region's gate clones still hang on one tap of 58 loads, so its registers are the latest of the top.

Builds t28 and t29: nets across a partition, split taps, balance on the extraction
----------------------------------------------------------------------------------

The finer grid of the IR work (:doc:`brockville_ecc_ir`) made the root net of the structure lose its M6 route and come 300 ps late. The cause was the root driver's three loads on both sides of ``u_channel1``: the global router's Steiner point fell over the partition, where the top may not use M5 or M7, and its detour depended on the costs of the whole die. Four changes went into ``flow/brockville_ecc/cts.tcl`` (commits 09c9f65, caf1228 and 901b074):

* A structure net whose pins lie on both sides of a partition gets one driver per load, a copy beside the first on the same input, so each branch is a two-pin net with an L-shaped route. The tree is split so as soon as it stands, and once more after the partitions' and the mux's branches are on. In t28 every structure net routed within 18% of its half-perimeter.
* A tap of more than 32 loads becomes two drivers at the centres of its halves. Two taps were split, the west region's of 58 loads (mostly gate clones) and one of 35 in the south strip.
* The taps are balanced once more after the partitions' and the mux's branches are on, and each partition's pin driver is then stepped toward the top's mean. The first build of t29 split the root only at the end, which left the partitions 10 to 16 ps off once the taps were balanced again.
* A partition's detour turns away from the node that feeds it. ``u_channel0`` now takes a 60 um detour from ``clkstruct_root_rep1`` at +8.6 ps, where r1 kept its direct feed at +13.8 ps.

At the tree (placement parasitics, SS) the regions now lie within 4 ps of each other:

================ ======================= =======================
region           r1                      t29
================ ======================= =======================
west region      519.1 (487.7 to 547.1)  468.0 (448.7 to 478.5)
south strip      516.1 (500.7 to 533.9)  471.6 (459.8 to 497.5)
north strip      497.3 (486.4 to 506.2)  470.1 (458.5 to 478.7)
hold buffers     5,086 + 359             3,835 + 1,259
================ ======================= =======================

The ECO stage now begins with a pass that steps the taps and the partitions' pin drivers through the tap sizes on sign-off's extraction, toward each domain's mean before the pass. In t29 it took the taps' means from -21.8 to +21.7 ps about clk's mean to -12.2 to +23.4 ps, resizing 26 drivers. The late end is ``u_channel0``'s pin driver at ``BUFx24``, the largest size, and a south tap also at ``BUFx24``. A first version that also stepped leaf buffers and gate clones ran away (the late groups went from +61 to +131 ps in three rounds on r1's data), because larger leaves load their taps and the larger gates (``ICGx5p33DC`` and up) are slower than ``ICGx5``.

On r2's layout after the ECO's first round (sign-off run r2a) the top's own port registers lie within 23.2 ps of their mean at SS (25.4 at TT, 26.6 at FF), against 41.7, 43.3 and 45.9 ps in r1, and the clock-pin slew is 39.4 ps at TT. Across the hierarchy it went the other way: the own check reads 59.4 ps at SS and 50.9 at TT (47.2 at FF passes), against 53.0, 53.2 and 55.4 in r1, at ``u_channel0/out_lane1_data[88]``. ``u_channel0``'s pin driver was trimmed to +2 ps of the top's mean on the placement estimate, came +18.9 ps on the extraction, and was still +23.4 ps at ``BUFx24``, the largest size, after the ECO's clock pass. Its branch takes a 60 um detour from ``clkstruct_root_rep1`` that routes longer than the estimate, and the partition's own registers spread about 35 ps each way about their mean, so the late partition alone takes the flat check over its bar. The next step is to let the ECO's clock pass shorten a partition's detour, or feed it from an earlier node, when its pin driver is at the largest size; that has not been tried.

Build t30 and run r3: the partitions' pins on the routed clock
--------------------------------------------------------------

In r2 ``u_channel0``'s registers came about 20 ps after the top's mean on sign-off's extraction, which failed the own flat checks. We timed r2's database before the ECO (``8_final``) with OpenSTA at SS, once on sign-off's extraction and twice on placement estimates, with the partitions' registers taken at their pin plus the latency of the hand-off views (219.1 ps):

=================== ===================== ============================ ==============
figure (SS)          estimate, M5 figures  estimate, 20 ohm, 0.125 fF   extraction
=================== ===================== ============================ ==============
top registers' mean  471.0 ps              424.9 ps                     428.4 ps
``u_channel0``       +2.1 ps               +20.6 ps                     +18.9 ps
``u_channel1``       -2.5 ps               +16.7 ps                     +16.3 ps
``u_channel2``       -6.5 ps               +15.4 ps                     +13.9 ps
``u_channel3``       -3.8 ps               +17.8 ps                     +12.4 ps
=================== ===================== ============================ ==============

So every partition was late on the extraction, not ``u_channel0`` alone; the ECO's clock pass had then taken ``u_channel0`` from +18.9 to +23.4 ps by stepping its pin driver to ``BUFx24``. The tree pass had estimated its clock wires with M5's figures (0.172 fF per um), while sign-off's extraction gives the structure's double-spaced M4 nets about 20 ohm and 0.125 fF per um (``clkstruct_u_channel2_rep1_net``, 60 um: 1,192 ohm and 7.1 fF; ``clkstruct_u_channel3_turn_rep1_net``, 96 um: 2,084 ohm and 12.0 fF). Too slow an estimate puts the top's registers late by an amount that grows with their depth, while the partitions' registers follow their pins at a fixed latency, so the partitions end up late once routed. The top's tree is now built on 20 ohm and 0.125 fF per um.

With the new figures the first tree pass of build t30 (the top of run r3, built ahead of it on r2's placement and partition) showed a second fault. ``u_channel2``'s branch was trimmed to -7.2 ps on ``clkstruct_root``'s net, the final split of that net (a load across a partition) then moved the branch onto a lightly loaded copy of the root driver, and the partition came 37 ps early. A partition's branch now starts at a copy of its node's driver from the outset, so it neither loads the node's taps nor moves at the split. The pin trim also keeps each driver's best size, because drivers on one node move each other's arrivals. The tree pass then ended with the partitions at -5.4, -1.8, -3.1 and -8.8 ps.

On the extraction of t30's routed top the partitions came at -11.8, -3.6, -13.7 and -16.9 ps, against a top mean of 430.7 ps where the estimate had 422.8. The partitions' pins came within 3 ps of the estimate, so the error now lies in the top's leaf nets, which are not double spaced and carry more than 0.125 fF per um. A first ECO clock pass stepped the pin drivers as before, and both a smaller and a larger driver brought ``u_channel3`` earlier (``BUFx8`` -16.9 ps, ``BUFx6f`` -22.7 ps, ``BUFx10`` -20.4 ps): the pin driver drives only the stub to the pin, and its input loads the branch's long wire. The pass now moves a partition by the copy at the head of its branch and takes back a step that left a driver further from the mean, trying the other way once. At the head copy a larger size comes later (``u_channel3``: ``BUFx12f`` -19.5 ps, ``BUFx24`` -12.0 ps), which the pass finds after one step. On t30's data it ends with ``u_channel3`` at -12.0 ps and ``u_channel2`` at -9.3 ps at ``BUFx24``, the largest size, and the other two within 9 ps.

Build t30 also gave the flat checks their first look at the new clock, on the ECO's result with r2's partition (byte for byte r3's):

================================== ================================ ================================
own check, flat (bar)              r2 (after the ECO)               t30 (after the ECO)
================================== ================================ ================================
port-register skew SS / TT / FF    59.8 / 51.3 / 47.4 ps            48.3 / 45.3 / 46.3 ps
(at most 50 ps)                    (``u_channel0``)                 (top's own registers)
setup, ``func`` at SS              -9.9 ps                          +2.6 ps
hold, ``func`` at FF               -0.5 ps                          +1.5 ps
hold, ``scan_shift`` at FF         -3.8 ps                          -1.3 ps (``egr_ch3_ready``)
================================== ================================ ================================

Across the hierarchy the four partitions now lie within 8 ps of each other, so their registers no longer stand out from the mean of all 14,035. The last flat miss is the scan-shift hold from ``egr_ch3_ready`` into ``gen_channel[3].u_egress.in_ready``. The flat check counts the input's budget from the mean of both levels' boundary registers, which the early partitions bring to 280.4 ps at FF against the top's own 292.5, while the ECO's test-mode hold repair allows 5 ps for that.
