ECO stage runs (e1 to e6)
=========================

The ECO stage (``flow/eco.tcl``, run by ``make LEVEL-eco`` after ``8_final``) repairs the routed layout against sign-off's own extraction of it. It extracts ``8_final`` with ``signoff run --only parasitics -D database=...``, then runs one pass a session: hold in ``scan_capture`` at SS and at FF, setup, slew and capacitance at SS, and hold in ``func`` at SS and at FF. Each pass keeps every unchanged cell locked through legalization and gives new guides to the nets that it changed in an incremental global route, and the last pass routes them all in the session that made its guides. The stage then fills, writes ``9_eco`` and extracts it again for the after figures. Sign-off, the hand-off views and the top's GDS merge read ``9_eco``. Runs e1 and e2 tried the first version of the stage (setup, then hold at FF) on the layouts of the build before commit 9c23083; e3 to e6 are the present stage on the builds b20, t20 and t21.

Run e1: the partition b16
-------------------------

``build/ecc_channel/reports/9_eco_summary.txt`` of the trial:

==================================== ======== ========
figure (sign-off's extraction)       8_final  9_eco
==================================== ======== ========
setup WNS at SS (ps)                 -19.6    +12.0
setup TNS at SS (ps)                 -144.0   0.0
hold WNS at FF (ps)                  +1.2     +3.4
slew and capacitance misses          0        0
cells                                40,406   40,407
router violations                    3        0
==================================== ======== ========

The setup pass resized one cell and changed 4 nets, the hold pass added one buffer and changed 2 nets, and the detailed route routed 6 nets. An earlier trial that routed in a session of its own stopped on guides that no longer matched the wires. Destroying the wires of every net whose pins changed, and routing in the session that made the incremental guides, cured it.

Run e2: the top t13
-------------------

==================================== ======== ==================================
figure (sign-off's extraction)       8_final  after the repair passes
==================================== ======== ==================================
setup WNS at SS (ps)                 -83.8    +5.2 (setup pass)
setup TNS at SS (ps)                 -8,125
hold WNS at FF (ps)                  -52.4    repaired with 3,055 added cells
hold TNS at FF (ps)                  -17,906
==================================== ======== ==================================

Unbuffering stopped on routes read back from the database (RSZ-0074), so the setup pass at the top repairs by Vt swap, sizing and pin swap only (40 cells resized). The incremental global route warned of congestion. The detailed route of the changed nets had not finished when these records were written, so the top's ECO has no after figures and no extraction of ``9_eco``.

Run e3: the partition b20
-------------------------

The stage gained passes before this run. Sign-off's t19 showed hold misses in the scan modes and at SS in ``func``, which a stage that repaired hold only at FF in ``func`` could not see, so the stage now repairs hold in ``scan_capture`` (whose free ``scan_en`` times both inputs of every scan mux, so it covers ``scan_shift`` too) at SS and FF, then setup, slew and capacitance at SS, then hold in ``func`` at SS and FF, each pass a session of its own on sign-off's extraction of ``8_final``. The setup pass also puts a buffer at any input port whose net reaches logic directly. The last pass routes.

The detailed route stopped once, 20% into its first iteration, on a pin that the ECO had not touched:

.. code-block:: none

   [ERROR DRT-1231] Pin u_log_select.place\[50\]$_DFF_P_/SE does not have access point
   detailed route stopped on 1 nets without pin access: net2082

The error that the router raises names no pin, so the stage now reads the pin from the router's log lines, destroys that net's wires and routes again (up to four times). The second route ended clean.

``build/ecc_channel/reports/9_eco_summary.txt``:

==================================== ======== ========
figure (sign-off's extraction)       8_final  9_eco
==================================== ======== ========
setup WNS at SS (ps)                 +28.2    +30.4
hold WNS at FF (ps)                  +1.3     +2.1
hold WNS at SS (ps)                  +18.4    +16.3
hold WNS in scan capture, SS (ps)    +18.4    +16.3
hold WNS in scan capture, FF (ps)    +1.3     +2.1
slew and capacitance misses          0        0
cells                                40,238   40,239
router violations                    0        0
==================================== ======== ========

Only the scan pass at FF changed anything (one buffer, two nets). The routing pass took 944 s on 7 threads, most of it the router's first iteration over the whole block. Sign-off's whole run b22 on ``9_eco`` (commit c1a455c) is SIGNOFF PASS with setup +30.4 ps at SS and hold +2.1 ps at FF.

Run e4: the top t20
-------------------

The stage ran on t20 through its scan passes and was stopped in its setup pass, because t20's setup at SS (-68.5 ps) came from its clock structure, which the stage cannot change (:doc:`brockville_ecc_clock`). Its scan passes added 4 cells at SS and 21 at FF.

Runs e5 and e6: the top t21
---------------------------

The first run on t21 stopped in the setup pass twice. ``remove_buffers`` on the delay cells of the ``egr_chN_ready`` inputs, given STA's cells, took them as one name and went on to strip buffers, and given names it stopped the incremental global route:

.. code-block:: none

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The setup pass now turns each delay cell (``HB*xp67``) on a path that misses setup into ``BUFx2`` of its Vt in place, which keeps its nets, as a Vt swap does. The same run also gave ``test_mode`` an input buffer, though the flow's ``buffer_ports`` leaves it out because case analysis holds it in ``func``, so such ports are now left out here as well. Run e5 then went through, and sign-off's whole run t21 read 2 slew misses on the tied outputs' drivers, which ``repair_design`` leaves alone. Run e6 adds the upsizing of any buffer that drives a pin over its slew limit.

``build/brockville_ecc/reports/9_eco_summary.txt`` of e6 (commit 461c55e):

==================================== ============ ========
figure (sign-off's extraction)       8_final      9_eco
==================================== ============ ========
setup WNS at SS (ps)                 -69.9        +9.6
setup TNS at SS (ps)                 -103,422.7   0.0
hold WNS at FF (ps)                  -1.2         +1.5
hold WNS at SS (ps)                  +24.6        +26.2
hold WNS in scan capture, SS (ps)    -20.6        +26.2
hold WNS in scan capture, FF (ps)    -43.3        +1.5
slew misses at SS                    12           0
cells                                47,173       47,203
router violations                    0            0
==================================== ============ ========

============== ==================================================================
pass           changes
============== ==================================================================
scan, SS       11 cells added, 22 nets
scan, FF       19 cells added, 38 nets
setup          4 delay cells made buffers, 3 buffers upsized for slew, 7 cells in all; 14 nets
hold, SS       none
hold, FF       none; 68 nets routed, 0 violations
============== ==================================================================

The routing pass took 1,060 s on 7 threads and the whole stage about 40 minutes, two extractions of 4 to 5 minutes included. e5 differed only in the slew upsizing (5 cells resized, slew misses 12 to 2).

Not run
-------

A second round of the stage on its own output, and the stage on a top whose flow stops before ``8_final``.
