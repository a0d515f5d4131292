Top IR drop
===========

The top's whole run t16 read a static drop of 6.02% on VDD and 5.67% on VSS against the 1.8% that the design plan leaves the top (Power grid and IR drop). Run t15, which took the partitions at 0 W by accident, read 0.82% and 1.15%, so nearly all of the drop comes from the partitions' current. The worst nodes are the four partition centres. This record shows where that current enters the top's grid in sign-off's analysis, gives the drop with the current at the partitions' own supply pins, and moves the bump array.

All figures are at the workload's power of run t16 (419.8 mW, of which 94.52 mW for each partition from its run b18) on the top's database t13. The register files and log memories have typical-only models, so the power and every drop below are estimates. The bar is 1.8% of 0.7 V, 12.6 mV.

Where the partitions' current enters
------------------------------------

In ``ir/VDD.voltage.csv`` of t16 each partition is one terminal, and the worst node of each rail is one of them:

.. code-block:: none

   u_channel2,VDD,M1,403.4880,83.7040,0.657830
   u_channel0,VSS,M1,112.3200,83.3200,0.039660

The node lies at the partition's centre in x and at the mean height of its 18 M6 straps of that rail (83.704 um for VDD and 83.320 um for VSS). That height is in the partition's middle band, 59.52 to 74.40 um in its own coordinates, which has no M6 strap and so no supply pin. In ``ir/VDD.current.csv`` the current reaches this node through the midpoint of each strap. Along the strap at y = 19.244 um the segments carry about 0.1 mA each, and then:

.. code-block:: none

   M6,103.0800,19.2440,M6,111.0800,19.2440,7.082e-04
   M6,111.0800,19.2440,M6,112.3200,19.2440,6.130e-03
   M6,112.3200,19.2440,M6,119.0800,19.2440,2.547e-03
   M6,119.0800,19.2440,M6,127.0800,19.2440,3.480e-04

The 36 M6 segments that end at x = 112.320 add up to 0.135035 A on each rail, and so do those at the other three centres. That is the partition's whole 94.52 mW at 0.7 V. The partition's own run b18 draws the same 0.135035 A over 882 M5-to-M6 vias a rail, at most 0.94 mA each, and 78% of it in the six straps over the register file row:

.. code-block:: none

   M5,96.0720,75.2840,M6,96.0720,75.2840,9.407e-04

So sign-off draws the whole current of a hardened block at one node that none of its supply pins reaches, and feeds it from one column down the middle of the block. This is the command's model, not the design. The supply pins of the abstract are the 18 M6 straps a rail of the layout, each from 1.08 to 132.84 um, the same rectangles as the partition's special wires and pins. The row that stands for it in the pending list reads:

.. code-block:: none

   brockville_ecc:ir  tool: sign-off draws each ecc_channel's whole current (135.0 mA a rail) at one
                      node at the partition's centre x and the mean height of its M6 straps, in the
                      middle band where no supply pin lies (t16 ir/VDD.current.csv: the 36 M6 segments
                      into x = 112.320 carry 0.135035 A); ir-spread stands in

Own check
---------

``checks/ir_spread.py`` (make target ``ir-spread``, one of the own checks that ``make signoff`` runs) repeats the analysis with each partition's current at its own pins. For each rail it places a sink on the partition's M6 strap at every one of its 882 M5 crossings in each instance and gives it the current that the partition's run measured through that via. The top's own cells take their power from the top's sign-off run, with the configured 2.5 mW added to each log memory as sign-off adds it. The feed points are those of ``signoff/brockville_ecc.bumps.toml``. OpenROAD's ``analyze_power_grid`` solves each rail with the kit's resistances, and M8 and M9 at sign-off's 0.4 ohm a square. The check fails when the shares do not add up to the partition's power within 1%, when any input or power figure is missing, and when the analysis does not finish. Both rails run at once and take under 2 minutes.

Run in the same session with sign-off's one-node model, the analysis reads 43.2 mV on VDD and 42.0 mV on VSS where t16 read 42.2 and 39.7, so it is 2 to 6% pessimistic against sign-off.

Seen failing (``own-checks-planted``):

================================================== =======================================================================================
bad input                                          how it failed
================================================== =======================================================================================
the partition's VDD strap at y = 75.284 um left    ``IR SPREAD FAIL: VDD shares of 833 vias add up to 115.12 mA,``
out of its current file                            ``the partition's 94.52 mW draw 135.03 mA``
the top's power file missing                       ``IR SPREAD FAIL: missing build/checks/ir_spread_planted_missing/instances.tsv``
================================================== =======================================================================================

Bump array
----------

The array was anchored half a pitch from the die's lower-left corner, with rows at y = 25, 75 and 125 um and columns from x = 25 to 575 um. The north strip then lies 26 to 43 um beyond the last row, the east end 37 to 45 um beyond the last column, and the north-east corner about 100 um from the nearest VDD bump. Beyond the array the current reaches a cell from one side only.

Inside the array the drop follows from the grid and the density. A partition draws 135.0 mA over 17,935 um2, and each bump of a rail feeds 5,000 um2 of the checkerboard, so 37.6 mA over a partition. Each rail has a 2 um M8 and M9 strap every 8 um, so at 0.4 ohm a square its mesh is 1.6 ohm a square east-west on M8 and north-south on M9. Current spreading from a 16 um pad over a disc of 5,000 um2 then drops

    37.6 mA x 1.6 ohm / 2 pi x (ln(39.9 / 8) - 0.5) = 10.6 mV

in the mesh. The plan's estimate of 8 mV assumed about 30 mA a bump at 60 mW a partition.

The 50 um pitch is the specification's, but the array's position on the block is ours. ``flow/bumps.tcl`` now centres on the die the largest array whose pads lie wholly inside it: 13 columns from x = 10.176 um and 4 rows from y = 9.240 um, a row in each strip and a column 10.2 um inside each end. No point of the die is then farther than about 61 um from a bump of either rail. The M9 straps end up to 6 um short of the die's edges, so the feed points of the edge pads lie on the part of each strap under the pad. VDD is where column plus row is odd.

Worst drop in mV, VDD / VSS, from ``ir-spread`` on t13 at t16's power (the first row is the check on the old array, the others the same analysis with each array's feed points):

=========================== ============= =========== =========== =========== ==============
bump array                  partition     north strip south strip west region channels and
                            pins                                              east end
=========================== ============= =========== =========== =========== ==============
anchored at 25 um, 12 x 3   30.6 / 24.6   24.3 / 14.2 16.4 / 9.7  8.6 / 12.9  26.2 / 19.2
centred, 12 x 3             20.4 / 23.3   15.1 / 12.3 11.2 / 12.2 9.6 / 14.0  15.2 / 16.5
centred, 13 x 4, VDD even   19.8 / 20.4   7.3 / 8.1   6.9 / 7.2   7.7 / 7.9   11.5 / 12.4
centred, 13 x 4, VDD odd    19.0 / 20.1   7.7 / 7.8   7.2 / 7.5   6.5 / 9.5   12.1 / 12.3
=========================== ============= =========== =========== =========== ==============

The strips' hot spots are cleared with room to spare, and the north strip's worst cell falls from 24.3 to 7.7 mV on VDD. Every cell of the top now reads under the bar (12.06 mV VDD and 12.27 mV VSS, in the channels and at the east end, from the partitions' current in the mesh). The partitions' pins still read 19.0 mV (2.71%) on VDD and 20.1 mV (2.87%) on VSS, so ``ir-spread`` fails.

Sign-off's own ir check on the centred array (run i1, ``signoff run signoff/brockville_ecc.toml --only ir`` on t13) reads 5.03% (35.2 mV) on VDD at ``u_channel2`` and 4.64% (32.5 mV) on VSS at ``u_channel3``, against 6.02% and 5.67% in t16. Its top cells read 13.1 / 10.7 mV in the north strip and 12.8 / 12.2 mV in the south strip, against 20.5 / 18.9 and 18.2 / 16.2 in t16, higher than ``ir-spread`` because its partition current runs down the column under each partition's centre.

At the time we proposed no change to ``flow/brockville_ecc/pdn.tcl``; the next section measured the split and found the mesh the larger part. With M8 and M9 at half their resistance (0.2 ohm a square, a figure for comparison only) the pins read 12.7 mV on VDD and 13.7 mV on VSS, so about 6.4 and 7.3 mV lie in the partitions' M6 straps, M7 and the vias, and the rest in the mesh. M8 straps are at the LEF's 2 um limit, and their densest legal pitch (6 um a rail, 1 um spacing) lowers the mesh by a quarter, which leaves an estimated 15.9 and 16.9 mV. Added straps cannot close the partitions' pins.

The partition's power is the larger lever. Sign-off counts each register file at Liberty's 5.38 mW plus the specification's 3 mW estimate, 8.6 mW in all, where the plan's budget has 3 mW a macro, so a partition draws 94.5 mW against the 60 mW planned.

Mesh and M7 over the partitions
-------------------------------

The estimate above put about half of the pins' drop in the partitions' M6, M7 and the vias. We measured it instead. Probe cells of no power on M6 to M9 at every strap crossing, in the same ``ir-spread`` analysis on the top's ``5_place`` of the present grid (power of t23 without the 8.6 mW of cells added after placement, 24% of the top's own), give at the worst ``VSS`` pin:

============================== ========== ============ ================= ============= ========
grid                           mesh (M9   M7 down to   M7 to M6 vias     partition M6  total
                               to M8)     the pin
============================== ========== ============ ================= ============= ========
present                        15.35 mV   1.7 mV       0.4 mV            2.6 mV        20.08 mV
V2 (below)                     9.66 mV    0.5 mV       0.26 mV           1.2 mV        11.66 mV
============================== ========== ============ ================= ============= ========

So three quarters of the drop lies in the M8/M9 mesh. Along M9 it climbs from about 1 mV at a pad to its peak under the other rail's pads, some 50 um from the nearest pad of its own. Four grids were tried, each rebuilt from the top's pdn stage and placed (worst drop at the partitions' pins and at the top's cells, VDD / VSS):

======= ============================================================ =============== =============== ==========
grid    change against the present one                               pins (%)        top cells (%)   M7 usage
======= ============================================================ =============== =============== ==========
V0      none                                                         2.70 / 2.87     1.72 / 1.55     0.96%
V1      M8 every 6 um a rail (2 um, the LEF's maximum width), M9     1.94 / 2.10     1.17 / 1.06     --
        3 um wide on the same centres, both at 1 um gaps
V2      V1, and M7 every 4 um a rail over the whole die              1.48 / 1.68     1.02 / 0.98     1.00%
V3      V2 with M9 back at 2 um                                      1.90 / 2.00     1.35 / 1.23     --
V4      V1, and a second M7 strap of each rail 2 um from the first,  1.56 / 1.79     1.06 / 0.98     --
        over the partitions only
======= ============================================================ =============== =============== ==========

V4 lays its M7 straps in one instance grid per partition, offset from the instance's edge to fall on the die's 8 um pattern. Such a grid takes the instance's pins over from the core grid, so it must repeat the core's M7 straps as well: with the second set alone, the core's straps over a partition lost their vias to its pins. V2 and V4 pass the check at placement, V4 by 0.1 mV on ``VSS``. Neither reached the end of the flow in a usable state. Built on from placement (runs t24 for V2 and t25 for V4, with t26 for V1 and t27 for V5 below), both brought the registers behind ``clkstruct_0_rep1`` about 300 ps late at FF after global routing (``gen_channel[3].gen_east[1].east[0]`` at 712 and 706 ps, against 408 ps in r1). In t25 the clock structure's root net, from the channel between ``u_channel1`` and ``u_channel2`` to the strips, has its global route guides on M4 (257 um) and M5 (226 um) and none on M6 (r1: 106, 196 and 138 um), and the wire into ``clkstruct_0_rep1`` alone takes about 300 ps. The hold repair after global routing then met about 4,790 violations (r1: 363) and inserted 4,766 buffers in t24, which was stopped there, and 9,307 in t25, whose detailed route left 2 violations. The grids differ from r1 only on M7, M8 and M9, none of which the root net's route used in r1, A third build on V1 (the finer M8/M9 alone), taken through the top's global route, routes the root net as r1 does (guides of 106, 196 and 138 um on M4, M5 and M6; 56 ps into ``clkstruct_0_rep1``), so the extra M7 straps of V2 and V4 are what turn the root net away from M6. In r1 that net's M6 run lies in band 2 over ``u_channel1`` (y = 122.55 to 123.12 um, x = 188.1 to 326.0), where no net of r1 has an M7 guide and which the extra straps cross. A fifth grid, V5, is V4 with its second M7 straps and their M7 to M8 vias cut out of the bands (1,106 shapes removed after pdngen, run t27). It reads 1.58% / 1.80% at the partitions' pins at placement, at the bar on ``VSS``, and its root net still has no M6 guide (249 um on M4, 225 um on M5, 316 ps into ``clkstruct_0_rep1``). So the extra straps turn the route away even where they leave the bands free, and how they do it was not found at the time.

The cause lies in the root net, not in the grid. In r1 the root driver at (327, 86) in the channel between ``u_channel1`` and ``u_channel2`` drives three loads: the repeaters toward the south half at (279.9, 15.8), toward the north half at (279.9, 153.2), and the test-mode feed toward the AXI mux at (188.6, 84.4). The router's rectilinear Steiner tree for these four pins has its branch point at (279.9, 86), over ``u_channel1``, where M5 is closed by the partition and M7 by the top's own obstruction, so the maze search has to find a detour, and which detour it finds depends on the costs of the whole die. In r1 it took band 2 on M6, in t27 the north strip and the channel west of ``u_channel1`` (guides down x = 189.8 um from the north strip to the south strip). Channel 2's M5 capacity was not the cause: at y = 50 um it carries at most 6 guides per 0.57 um column in both runs.

The clock structure now gives a net whose pins lie on both sides of a partition one driver per load, each a copy of the driver on the same input, so every such branch is a two-pin net with an L-shaped route along the strips and channels. The tree is split this way as soon as it stands, before the taps are balanced and the partitions are fed, and once more at the end for the branches added later. In t28 (grid V5 with the split) every structure net routes within 18% of its half-perimeter (the root net 155 um of guides for 140 um, on M6), the hold repair after global routing met 624 violations (r1: 363), and the worst of them were scan hops between registers in the west region, as in r1 (-37.7 ps against -28.8 ps).

With the clock settled, the M7 straps over the partitions could go further. Outside the bands M7 carries no signal there, so V6 gives each rail four straps 1 um apart in every 8 um over a partition, cut at the bands like V5:

======= ============================================================ =============== =============== ==========
grid    change against the present one                               pins (%)        top cells (%)   M7 usage
======= ============================================================ =============== =============== ==========
V5      V4 with the second M7 straps cut out of the bands            1.58 / 1.80     --              --
V6      V1, and three more M7 straps of each rail 1 um apart over    1.40 / 1.59     0.96 / 0.90     --
        the partitions only, cut out of the bands
V7      V6 with M9 at 2 um every 6 um a rail, like M8                1.47 / 1.61     1.04 / 0.93     --
======= ============================================================ =============== =============== ==========

V1 to V6 widened M9 to 3 um. The LEF gives M9 no maximum width, but the deck's rule M9.W.5 states 2 um, as M8.W.5 does for M8, and its check (two shrinks of 1 um each) would only flag a shape over 4 um wide, so a 3 um strap passes the deck while breaking the rule that it states. V7 keeps M9 at 2 um and gives each rail a strap every 6 um instead, which costs 0.07 and 0.02 points. V7 is the flow's grid from commit 01abf79, built in release run r2 with new feed points (``make bumps``: two or three straps under each pad).

On r2's layout after the ECO's first round (sign-off run r2a), with that run's own power, the stand-in passes and sign-off's own model reads less than before:

=================================== ================ ================ ================ ================
analysis                            VDD r1           VSS r1           VDD r2a          VSS r2a
=================================== ================ ================ ================ ================
sign-off, one node a partition      5.04%            4.65%            3.45%            3.09%
``ir-spread``, partitions' pins     2.71%            2.88%            1.48%            1.61%
``ir-spread``, the top's own cells  1.73%            1.66%            1.08%            1.20%
=================================== ================ ================ ================ ================

At 1.25 times the current the pins read 1.85% and 2.01%, and with the partition's own 0.64% and 0.63% added 2.49% and 2.64%, under the specification's 3%. Sign-off's model still draws each partition's whole current at one node in its middle band, so ``brockville_ecc:ir`` stays open on its ``tool:`` row, and the stand-in now passes.


Abstract
--------

The LEF already writes each supply pin as the 18 straps of the layout, in one port. We also wrote it with one port for each strap (a trial change to ``flow/views.tcl``), read t13's DEF with that LEF into a copy of the database (18 pins a rail on ``ecc_channel``) and ran sign-off's ir check on it with the centred array (run i2). It read exactly what i1 read, 35.2 mV on VDD at ``u_channel2`` and 32.5 mV on VSS at ``u_channel3``. Every node voltage agreed within 1 uV, and the 36 segments into each centre again carried 0.135036 A. No abstract that keeps the pins as they lie lets sign-off spread the current, so the trial change was not kept.

Maps
----

The maps are drawn at 1.25 times the power-virus current, the current at which the specification sets its 3% limit. Static drop is linear in current, so every drop is scaled by 1.25, and the caption gives the measured and the scaled worst node. Grey is where the rail has no cell pin. They are made by, for example, ``flow/ir_map.py build/signoff/brockville_ecc/ir/VDD.voltage.csv runs/brockville_ecc_ir_VDD_t16.png --rail 0.7 --supply 0.7 --net VDD --pixel-um 1.0`` (``--rail 0`` for VSS).

======================================= ================ ================
map                                     measured (mV)    at 1.25 times
======================================= ================ ================
t16 VDD, one node a partition           42.2 (6.02%)     52.7 (7.53%)
t16 VSS                                 39.7 (5.67%)     49.6 (7.08%)
ir-spread VDD, centred array            19.0 (2.71%)     23.8 (3.39%)
ir-spread VSS                           20.1 (2.87%)     25.1 (3.59%)
b18 VDD (partition)                     3.56 (0.51%)     4.45 (0.64%)
b18 VSS                                 3.51 (0.50%)     4.39 (0.63%)
r2a VDD, one node a partition           24.16 (3.45%)    30.20 (4.31%)
r2a VSS                                 21.61 (3.09%)    27.01 (3.86%)
r2a ir-spread VDD, grid V7              10.35 (1.48%)    12.93 (1.85%)
r2a ir-spread VSS                       11.29 (1.61%)    14.11 (2.02%)
======================================= ================ ================

.. image:: brockville_ecc_ir_VDD_t16.png

.. image:: brockville_ecc_ir_VSS_t16.png

.. image:: brockville_ecc_ir_VDD_spread.png

.. image:: brockville_ecc_ir_VSS_spread.png

.. image:: brockville_ecc_ir_VDD_r2a.png

.. image:: brockville_ecc_ir_VSS_r2a.png

.. image:: brockville_ecc_ir_VDD_spread_r2a.png

.. image:: brockville_ecc_ir_VSS_spread_r2a.png

.. image:: ecc_channel_ir_VDD_b18.png

.. image:: ecc_channel_ir_VSS_b18.png

Not run and weaknesses
----------------------

* The grid comparisons V0 to V7 were made at placement with the power of an earlier run (without the cells added after placement). Only V7 was built whole and signed off (r2a).
* The partition's shares come from its own run, in which its pins are held at the ideal supply. Under the top's uneven pin voltage the partition would share its current a little differently, which the check leaves out.
* ``ir-spread`` judges the top's grid up to the partitions' M6 pins. The partition's own 0.51% comes on top, as the plan's split of the budget intends.
* The feed points are squares of 0.2 um on M9, and each rail is solved with ideal sources there, as in sign-off.
* The 0.4 ohm a square of M8 and M9 is sign-off's figure. With the extraction figures that ``signoff help closing`` gives for the flow's own analysis (8.4e-3 and 8.9e-3 kohm/um), the one-node model reads 40.8 mV on VDD instead of 43.2.
