Power grid
==========

Brockville-ECC has one supply, ``VDD`` and ``VSS``, fed from the chip's bump array over the whole block. The top, ``brockville_ecc``, carries an M8 and M9 mesh under the bumps and vertical M7 straps over the whole die. Each of the four ``ecc_channel`` partitions brings its own grid up to M6, and its horizontal M6 straps are its supply pins. The top's M7 straps cross those pins and drop onto them with a via array at every crossing, which is the only way current enters a partition.

The partition's figures on this page come from the grid description that ``make handoff`` writes from the final database of release run r5 (``build/handoff/ecc_channel_grid.json``), and the top's from the same script run on the top's grid stage (``flow/grid_description.tcl`` with ``DATABASE=build/brockville_ecc/4_pdn.odb`` at commit 01abf79). All positions are in um, measured from the lower-left corner of the level's die.

Partition grid
--------------

The partition is 133.92 um square with a 1.08 um core margin. Its grid has followpin rails on M1 and M2, vertical M5 straps over the whole core and over the register files, and horizontal M6 straps outside the reserved bands.

===== ========== ========= ========= ============ ========================= ======================================
layer direction  width     pitch     first centre count per net               notes
===== ========== ========= ========= ============ ========================= ======================================
M1    horizontal 0.018     0.54      VSS 1.08,    245 VSS, 244 VDD          followpin rails, cut at the macro row
M2                                   VDD 1.35
M5    vertical   0.12      2.7       VSS 1.38,    49                        over the register files too
                                     VDD 1.572
M6    horizontal 0.288     5.4       see below    18                        the supply pins, x 1.08 to 132.84
===== ========== ========= ========= ============ ========================= ======================================

The pitch is between two straps of the same net. M5 and M6 straps come in pairs, ``VSS`` first, with the ``VDD`` strap 0.192 um (M5) or 0.384 um (M6) further on. The M6 straps stand in four groups between the bands:

=========== ========================= =================
group       VSS centres (VDD + 0.384) straps per net
=========== ========================= =================
south       1.58 to 12.38             3
lower       30.26 to 57.26            6
upper       74.90 to 101.90           6
north       119.54 to 130.34          3
=========== ========================= =================

M1 and M2 join at every rail. M2 reaches M5 through a stack of single vias with an M3 landing (9,910 stacks on ``VDD`` and 10,025 on ``VSS``), M5 meets the register files' M4 rails with 132 vias per macro and net, and M5 joins M6 at every crossing (882 via arrays per net). Across a band only M5 carries the current, which is why the M5 straps stand twice as dense as the kit's example.

The reserved M6 bands
---------------------

Three horizontal bands, each 14.88 um tall and together a third of the partition's height, are kept free on M6 for the top's buses:

====== ================= ======================
band   partition y       top y (every partition)
====== ================= ======================
0      14.88 to 29.76    32.16 to 47.04
1      59.52 to 74.40    76.80 to 91.68
2      104.16 to 119.04  121.44 to 136.32
====== ================= ======================

The rule holds for both levels. Inside a band, the partition has no wire, strap or pin on M6, and its abstract is open there on M6 and closed everywhere else on M1 to M6. The top may route signals on M6 in the bands and nowhere else over a partition, and its own M6 straps in the west region and the channels keep out of the same heights, so no strap of either level crosses a band. The top's M7 straps pass over the bands without a via, because there is nothing beneath them to land on. The check in ``make handoff`` fails when the abstract has any M6 shape inside a band, and so does ``flow/views.tcl`` when it writes the abstract.

Top grid
--------

The top repeats the partition's lower grid (M1, M2, M5 and M6 with the same widths and pitches) in its own rows: the south and north strips, the west region and the three channels. Above it, M8 and M9 form a mesh with a strap of each net every 6 um, and M7 has a strap of each net every 8 um over the whole die and three more over each partition.

===== ========== ===== ===== =========================== ================== ==============================================
layer direction  width pitch first centre                straps             notes
===== ========== ===== ===== =========================== ================== ==============================================
M7    vertical   0.544 8     VSS 3.08, VDD 7.08          78 VSS, 77 VDD     full height, over the partitions and the bands
M7    vertical   0.544 8     1, 2 and 3 um east of those 3 more of each net over each partition, cut at its bands
M8    horizontal 2.0   6     VSS 3.08, VDD 6.08          28 VSS, 27 VDD     full width
M9    vertical   2.0   6     VSS 3.08, VDD 6.08          103 each           under the bump pads
===== ========== ===== ===== =========================== ================== ==============================================

Over a partition each net therefore has four M7 straps 1 um apart in every 8 um, in alternating groups of four (``VSS`` at 3.08 to 6.08 um past each multiple of 8, ``VDD`` at 7.08 to 10.08). Outside its bands a partition leaves M7 to the top, and the top routes no signal on M7 over it, so the straps take no signal tracks. Inside the bands the top routes its buses, so only the straps of the first row cross them. M8 and M9 are held to 2 um, the kit's maximum width for both (rules M8.W.5 and M9.W.5), and packed to the deck's 1 um spacing of wide wires.

Release 1.1 (run r5) is built on this grid. Release 1.0 (run r1) was built on the earlier grid, with one M7 strap of each net every 8 um everywhere and M8 and M9 straps of 2 um every 8 um. :doc:`../runs/brockville_ecc_ir` gives the steps between the two (grids V0 to V7).

One more ``VDD`` strap on M7 stands at x = 617.42, at the east edge of the core, in four short pieces. The via arrays above M6 use a cut pitch of 0.078 um (M6 to M8) and 0.114 um (M8 to M9), so that they stay within the deck's spacing. A full crossing has 4 x 7 cuts from M6 to M7, 26 x 7 from M7 to M8 and 17 x 18 from M8 to M9.

Where M7 meets a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition is placed at y = 17.28 with its lower-left corner at x = 45.36, 190.944, 336.528 and 482.112 for ``u_channel0`` to ``u_channel3``. Every M7 strap of a net that passes over a partition crosses all 18 of that net's M6 pins and drops a 4 x 7 via array onto each. With four straps of each net in every 8 um, 64 to 68 straps of each net pass over a partition, so each partition takes 1,152 to 1,224 arrays per net, four times the 288 or 306 of release 1.0.

The partition's own sign-off feeds every M6 pin along its whole length, so its drop figure holds only where the level above keeps the pins close to that. A top that places the partition should therefore drop onto every M6 pin of both nets at the same density, with M7 straps of each net no more than 8 um apart, and it must not extend or join the pins on M6, because the heights between the groups are the bands.

Bump array and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bumps are at 50 um pitch in a checkerboard, centred on the die with as many whole pads as fit: 13 columns and 4 rows from a first pad at (10.176, 9.240) um, with ``VDD`` where column plus row is odd. The offset puts a row over each strip, which brought the north strip's worst cell from 24.3 to 7.7 mV (:doc:`../runs/brockville_ecc_ir`). Each pad is taken as 16 um square, which is the specification's assumption, and it covers two or three M9 straps of its own net. Sign-off feeds each rail at three points along each of those straps (``signoff/brockville_ecc.bumps.toml``, written by ``make bumps`` from the top's grid), which makes 210 feed points per net on the 26 pads of each net. The grid description checks that every feed point lies on an M9 strap of its net under a pad of that net, and that every pad has feed points.

IR drop
-------

The specification allows a static drop of 3% of the supply per rail at 1.25 times the power-virus current, and we share it between the levels:

=================== ========================= ==========================
level               at 1.25 times the current at the workload's current
=================== ========================= ==========================
``ecc_channel``     0.75%                     0.6%
``brockville_ecc``  2.25%                     1.8%
sum                 3.0%                      2.4%
=================== ========================= ==========================

Sign-off analyses the drop at the power of the workload, which is the power virus itself, so its bars are the right-hand column. Static drop is linear in current, so the drop at 1.25 times the current is the measured drop times 1.25. That column below is computed from the run, not analysed separately. The memories have typical-only models, so every figure in this table is an estimate. Sign-off adds the locked macro power (3 mW per ``fakeregfile_128x64`` and 2.5 mW per ``fakeram_256x64``) to each memory model's own power, so it draws each register file at 8.6 mW against the specification's 3 mW, and the partitions' current is overstated. The supply is 0.7 V.

============== ====== ==== ================= ========== ============= =========
level          run    rail drop (1.0 times)  bar        at 1.25 times status
============== ====== ==== ================= ========== ============= =========
ecc_channel    r1     VDD  3.56 mV, 0.51%    0.6%       0.64%         met
ecc_channel    r1     VSS  3.51 mV, 0.50%    0.6%       0.63%         met
brockville_ecc r1     VDD  35.27 mV, 5.04%   1.8%       6.30%         open
brockville_ecc r1     VSS  32.56 mV, 4.65%   1.8%       5.81%         open
brockville_ecc r2a    VDD  24.16 mV, 3.45%   1.8%       4.31%         open
brockville_ecc r2a    VSS  21.60 mV, 3.09%   1.8%       3.86%         open
ecc_channel    r5     VDD  3.56 mV, 0.51%    0.6%       0.64%         met
ecc_channel    r5     VSS  3.51 mV, 0.50%    0.6%       0.63%         met
brockville_ecc r5     VDD  24.10 mV, 3.44%   1.8%       4.30%         open
brockville_ecc r5     VSS  21.56 mV, 3.08%   1.8%       3.85%         open
============== ====== ==== ================= ========== ============= =========

The partition draws 94.6 mW at the workload in r5 (94.8 mW in r1), 68.9 mW of it in the register files. Its worst nodes are the register files' own supply pins and the cells along the lower and upper edges of the macro row.

The top's figure is open (``signoff/pending``, row ``brockville_ecc:ir``). Its worst nodes are exactly the four partition centres. The analysis at the top draws each partition's current at one node in the middle of the partition, and that point lies in the middle band, where the partition has no supply pin, so the whole current of a partition (about 135 mA) enters the top's mesh at one spot. With each partition's current at its own pins (own check ``ir-spread``) the partitions' pins read 2.71% on ``VDD`` and 2.88% on ``VSS`` in r1, and 1.47% and 1.61% on the present grid in r5 (1.84% and 2.01% at 1.25 times the current), which meets the bar; the top's own cells read 1.11% and 1.23% in r5 (1.73% and 1.66% in r1). In runs t14 and t16, before the bump array was centred, the top's own cells read up to about 20 mV (2.9%) in the north-east strip.

The per-rail maps of both levels are in ``build/handoff/LEVEL_ir_VDD.png`` and ``LEVEL_ir_VSS.png``, drawn by ``flow/ir_map.py`` from sign-off's voltage at every cell's supply pin, from green (no drop) to red (the worst node), grey where the rail has no cell pin. Every map is drawn at 1.25 times the power-virus current. ``runs/`` holds the maps of r5, the release run on the present grid, those of r1 and of r2a (sign-off's model and ``ir-spread``), and, from before the hot-spot fixes, those of b18 and t16 (:doc:`../runs/release_r5`, :doc:`../runs/release_r1`, :doc:`../runs/brockville_ecc_ir`).

Grid description
----------------

``flow/grid_description.tcl`` reads a level's final database in OpenROAD and writes ``build/handoff/LEVEL_grid.json``. It holds the die and core, the reserved bands, the hardened blocks and macros with their boxes, every strap set and every via pair, the supply pins as they lie, and at the top the bump array and sign-off's feed points. A strap set is a run of evenly pitched straps of one net, layer, direction and width, for example the partition's lowest M6 group:

.. code-block:: none

   {"layer": "M6", "net": "VSS", "direction": "horizontal", "kind": "stripe", "width": 0.288, "count": 3,
    "offset": 1.58, "pitch": 5.4, "last": 12.38, "span_sets": [{"straps": 3, "spans": [[1.08, 132.84]]}]}

``offset`` is the centre of the first strap and ``spans`` the stretches along the strap's length, grouped by how many straps share them. Vias are counted per layer pair and net, by definition (cut array and cut size) and by where they stand (``core`` or the instance under them). The script fails when a feed point is not on an M9 strap of its own net under a pad of that net, when a pad has no feed point, or when the database has no supply net.
