Run r5
======

Run r5 is a whole ``make signoff THREADS=12`` in a fresh clone from an empty ``build/``, started at 17:52 UTC with commit 85ff33d, followed by a third ECO round on the top's routed database and the top's sign-off, the own checks and ``make handoff`` after it. It lays out one change to the top's clock structure: a clock-gate clone at the end of a partition's port path takes its tap through a buffer of its own when the tap is sized for gated registers. The partition's inputs are the same at every commit of the run, and its layout is r4's byte for byte (``8_final.def`` has the same sha256).

The checkout moved under the run, each time before the stage that reads the moved file:

============ ========== ============================================================================================
time (UTC)   commit     what the checkout gained
============ ========== ============================================================================================
17:52        85ff33d    start; the partition's stages read nothing that a later commit changes
18:19        7d028e2    the top's clock-structure rule, with a ``BUFx12`` ahead of each clone
18:27        92d7f4b    the flat port-skew check's one arrival a register
18:29        5f54afc    the clone's buffer as ``BUFx6f``; the top's stamps were written again before its tree stage
20:23        6797ed7    the ECO's third round, for hold, after ``make signoff`` had finished the second round
21:03-21:11  7c67c0f    the third round's Vt pass (5a7ecee crashed on the first swap, 9934b1e dropped wires)
22:00-22:14  a0e4cfb    the scan inputs' hold margin and the pass that gives it (c8d0e1c at 10 ps, 0acd0e0 at 16 ps), and ``signoff/pending`` without the ``port_skew`` row
============ ========== ============================================================================================

``make signoff`` ran the partition to its views, the partition's sign-off, and the top through its ECO's second round. The top's sign-off of that round failed on hold, and ``make signoff`` was stopped before its own checks. The third round, the top's sign-off and the own checks then ran by hand, with the commands that the flow's recipes give (``make -n``), and ``checks/signoff_step.sh`` recorded each step in ``build/signoff_run/steps.tsv`` beside the run's earlier lines.

=================================== ========= ================================================================
step                                seconds   note
=================================== ========= ================================================================
``ecc_channel``, RTL to views       2,170     detailed route 1,288 s; the ECO changed nothing
``ecc_channel`` sign-off            545       beside the top's back end: SIGNOFF PASS
top, RTL through the second round   6,299     detailed route 957 s; ECO routes 1,889 and 1,304 s
top sign-off of the second round    1,835     SIGNOFF FAIL: hold -7.9 ps at FF in every mode
third round, hold and Vt swaps      1,842     two extractions, hold and its route (1,176 s), Vt swaps
top sign-off                        1,556     SIGNOFF OPEN, 29 checks pass, only ``ir`` open
own checks                          1,203     failed on flat timing: hold -1.4 ps in ``func`` at FF
third round, scan inputs            1,254     8 hold buffers and their route (842 s), finish, extraction, reports
top sign-off, final                 1,609     SIGNOFF OPEN, 29 checks pass, only ``ir`` open
own checks, final                   1,234     every check passes
``ecc_channel`` with ``--release``  1,650     on 3 threads, its own output folder: SIGNOFF PASS
=================================== ========= ================================================================

The change
----------

A tap whose loads are mostly clock-gate clones is sized for the registers behind them, so it runs about a gate delay ahead of a tap of leaf buffers. The log-record clones of the four channels, whose enable comes from the partitions' log outputs in the same cycle, are port registers, and eight of the seventeen hung directly on such taps. In r4 the worst of them, ``_51646__leaf3``, came 53.0 ps before the mean of the port registers at SS. Each of these eight clones now takes the tap through a ``BUFx6f`` of its own. The other nine stand on taps of leaf buffers, where they come 9 to 21 ps early and their registers 15 to 25 ps late, and a buffer there would take the registers to about 40 ps late. On r4's placement the buffer costs 25 to 38 ps at SS whatever its size, and ``BUFx6f`` (28 ps) put the eight clones 1 to 16 ps before the mean and their registers 5 to 33 ps after it, where ``BUFx12`` (38 ps) took the registers to 44 ps.

The flat check itself was corrected in the same run. It took a capturing register's arrival from its own path, which is the early arrival, and a launching register's from the path's skew, which is the late arrival less the credit for the common part of the tree, so a register moved by up to 18 ps with its role. Each register now takes one arrival, midway between early and late, as the SDC's ``mean_clock_arrival`` takes the mean that the port budgets count from. On r4 the corrected check still fails at SS:

========= ================================================= ==========================================================
corner    r4, check as it was                               r4, corrected check
========= ================================================= ==========================================================
SS        -56.9 ps at ``_51646__leaf3`` (mean 404.5)        -53.0 ps at ``_51646__leaf3`` (mean 411.2)
TT        41.6 ps                                           -37.1 ps at ``u_channel3``'s ``mbist_fail[4]``
FF        35.3 ps                                           +38.6 ps at ``gen_channel[2].gen_west[0].record[23]``
========= ================================================= ==========================================================

Both plants of the check fail as before on r4's data: 1 ns on ``u_channel2``'s clock buffers reads +924.1 ps, and ideal clocks read "every register has the same clock arrival".

The partition
-------------

The partition's layout is r4's, and its sign-off ends **SIGNOFF PASS** with 29 checks and r4's figures: setup +25.1 ps at SS (``log_record[19]``), hold +5.5 ps at FF (``scan_in[7]``), port-register skew 34.7 ps, clock-pin slew 37.1 ps at TT, 39,855 placed cells, 94.6 mW and 0.509% of IR drop. ``signoff run signoff/ecc_channel.toml --release`` on the same build, with its own output folder, ended SIGNOFF PASS with 29 checks.

The top
-------

The tree pass gave eight clones a buffer of their own, below the taps ``clkstruct_0_0_0_1_1_half`` (four clones of ``_51669``), ``clkstruct_1_0_0_0_0``, ``clkstruct_1_0_1_0_0``, ``clkstruct_1_1_0_0_0`` and ``clkstruct_1_1_1_0_0``, and put the partitions at -6.4, -3.8, -3.6 and -10.7 ps from the top's mean of 410.4 ps on its estimate. Hold repair added 3,033 buffers at the tree and 468 after global routing (r4: 3,037 and 569), global routing had no overflow and the detailed route ended with no violation. On sign-off's extraction of ``8_final`` the ECO's clock pass resized 33 of its 41 drivers and ended from -14.8 to +15.3 ps about clk's mean of 413.3 ps (``u_channel3`` at -14.8 ps with its head copy at ``BUFx24``).

A flat estimate after the clock pass, with the partitions' final data and the top's netlist of ``9_0_eco_clock`` on the extraction of ``8_final``, read -41.6 ps at SS (``u_channel3``'s ``mbist_fail[4]``), +37.4 ps at TT and +39.9 ps at FF, with no clone among the worst.

The ECO's first two rounds ran as in r4. The second round's setup pass ended at +5.5 ps, but its route stopped once on a pin without access (``egr_ch1_lane0_data[164]``'s ``SE``), routed that net again, and stayed at 79 markers through its iterations. Routing the markers' 61 nets again from their guides brought the same 79 back: 34 spacing markers of the double-spaced clock nets against the rails, 28 shorts (18 on M3, most of them between hold buffers' nets beside the ingress pins at y = 3.9 um) and end-of-line markers in channel 0's egress slice. Those wires left one scan hop, from ``log_holding[81]`` into ``gen_channel[0].u_counters.count[62]``'s ``SI``, at -7.9 ps of hold at FF, which the top's sign-off failed in every mode (51 of 54 timing items passed; LVS, DRC and routing passed).

.. code-block:: none

   FAIL  slack        51 of 54 items passed, 419 s
         fail hold/func/FF: -0.007916 ns (at least 0), log_holding[81]$_DFF_P_/QN to gen_channel[0].u_counters.count[62]$_DFF_P_/SI; 1 of 26140 endpoints miss, by 0.007916 ns in all
   SIGNOFF FAIL brockville_ecc (not signed off): 28 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults

The third round, now in the flow for the top, works on the extraction of the second. Its hold passes at FF added two buffers in the scan mode and one in the functional mode, and routed their five nets without routing the marked nets again. The router's own repair cleared every marker (94, 85, 85, 5, 5, 0). That rip-up in channel 0's egress slice left ``egr_ch0_lane1_data[46]`` at -0.2 ps at SS on the new extraction, so the round continues with setup by Vt swaps alone: 37 cells changed flavour and no wire moved. The resizer drops the wires of each cell that it swaps (134 nets in a first attempt), so the swaps are chosen in one session and made on the untouched layout in another, and an incremental global route must be open while they are made, or the router's callback crashes. On that layout the top's sign-off ended SIGNOFF OPEN with every timing item met (setup +5.7 ps at SS from ``egr_ch2_ready``, hold +2.1 ps at FF).

The own checks on that layout passed every item but flat timing, which read -1.4 ps of hold at FF in ``func`` on ``scan_in[23]`` into ``u_channel2``'s chain (-1.1 ps on ``scan_in[15]``), against r4's worst of -0.3 ps. The top alone read +12.7 ps on the same input, because the hold arc at a partition's ``scan_in`` pin in its timing model is about 6 ps kinder than the flat path and the flat mean lay 7 ps before the top's at FF. The ECO's test-mode hold passes now take the scan inputs' minimum delay 16 ps lower (the other test inputs keep 5 ps), and a last pass of the third round gave them that margin: 8 hold buffers, on ``scan_in[7]``, ``[15]``, ``[23]``, ``[34]``, ``[35]``, ``[36]``, ``[38]`` and ``ing_ch0_pc1_codeword[159]``, and a route of their 16 nets. A first try at 10 ps buffered only ``scan_in[36]``, ``scan_in[38]`` and the ingress input, and was stopped during its route.

The ECO's figures on the final layout, each on sign-off's extraction (``build/brockville_ecc/reports/9_eco_summary.txt``):

==================================== =========== ===========
figure (top)                         8_final     9_eco
==================================== =========== ===========
setup WNS at SS                      -97.1 ps    +8.8 ps
setup TNS at SS                      -116,005 ps 0
hold WNS at FF, ``func``             -21.6 ps    +2.1 ps
hold WNS at FF, scan modes           -21.6 ps    +2.1 ps
slew violations at SS                16          0
cells                                45,472      47,128
router markers                       0           0
==================================== =========== ===========

=================== ===================================================================================
pass                changes
=================== ===================================================================================
``9_0_eco_clock``   30 drivers resized
``9_1_eco_scan_*``  1,489 hold buffers in the scan mode
``9_2_eco_setup``   14 cells resized
``9_7_eco2_*``      156 hold buffers in the scan mode, 15 cells resized; route of 334 nets
``9_9_eco3_*``      3 hold buffers, 37 Vt swaps, 8 hold buffers on scan inputs; routes of 5 and 16 nets
=================== ===================================================================================

The scan inputs' route went from 81 markers to none (81, 73, 73, 5, 5, 0), and setup at SS reads +8.8 ps after it.

The routed top after its ECO stage, M5 (red), M6 (violet) and M7 over the cells (``$PYTHON_EXE flow/layout_image.py build/brockville_ecc/9_eco.gds runs/brockville_ecc_route_r5.png --size 1200 --layers M5,M6,M7``):

.. image:: brockville_ecc_route_r5.png

Sign-off
--------

The top's final sign-off (1,609 s on 12 threads, at a0e4cfb):

.. code-block:: none

   PASS  slack        54 of 54 items passed, 435 s
   OPEN  ir           0 of 2 items passed, 849 s
         fail drop/VDD: 3.4434 % (at most 1.8), 24.1 mV at u_channel3 (549.072, 83.704) [open: tool: ...]
         fail drop/VSS: 3.0799 % (at most 1.8), 21.6 mV at u_channel0 (112.32, 83.32) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1427 s
   SIGNOFF OPEN brockville_ecc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every timing item passes: setup at SS +8.8 ps (``egr_chN_ready`` into the egress slices' data) and hold at FF +2.1 ps in every mode. The IR item draws each partition's current at one node as before, so its ``tool:`` row stays, with its stand-in passing.

==================================== =================== ===================
figure (top)                         r4                  r5
==================================== =================== ===================
setup at SS                          +4.6 ps             +8.8 ps
hold, worst mode at FF               +1.3 ps             +2.1 ps
port-register skew SS / TT / FF      21.9 / 23.1 / 23.5  21.6 / 22.7 / 23.1
clock-pin slew at TT                 40.3 ps             38.4 ps
worst slew at SS (bar 320)           318 ps              318 ps
placed cells                         46,638              47,128
power at the workload                418.8 mW            419.0 mW
IR drop VDD / VSS, sign-off's model  3.44% / 3.08%       3.44% / 3.08%
router markers counted               0                   0
==================================== =================== ===================

Own checks
----------

``make own-checks`` on the final layout (1,234 s on 4 threads) passed every check:

==================================== ====================================================================================== ======
check                                result                                                                                 status
==================================== ====================================================================================== ======
four-state                           no control output unknown after reset, both levels                                     pass
scan shift                           every chain of both levels (40 at the top, 8 in the partition)                         pass
memory BIST on the final netlists    partition done in 1,297 cycles, top within 2,580, ``BIST_STATUS`` 0x2 with no fail bit pass
flat timing                          every mode met; setup +12.6 ps in ``func`` at SS, hold +2.1 ps in ``func`` and         pass
                                     ``scan_capture`` at FF and +2.7 ps in ``scan_shift`` at FF
SLVT, utilization, channels          0.30% and 1.50% SLVT, 47.44%, 11.664 um                                                pass
port-register skew, flat             -43.3 ps (SS) at ``u_channel3``'s ``mbist_fail[4]``, +38.2 (TT) and +40.8 (FF) at      pass
                                     log-record registers of channel 2, about means of 412.3, 322.3 and 272.0 ps over
                                     14,033 registers
no input port on a gate enable       none at either level                                                                   pass
IR drop, partitions' current at pins partition pins 1.47% VDD and 1.61% VSS, the top's own cells 1.11% and 1.23%,           pass
                                     against 1.8%
==================================== ====================================================================================== ======

The eight buffered clones no longer lead the port-register skew. At SS the earliest register is ``u_channel3``'s ``mbist_fail[4]``, whose partition comes 14.8 ps early because its pin driver is at the largest size; at TT and FF the latest are log-record registers behind clones on taps of leaf buffers, which the change left as they were. On the first layout of the third round, before the scan inputs' pass, the port-register skew read the same within 0.5 ps and flat timing failed as described above.

Hand-off
--------

``make handoff HANDOFF_COMMIT=a0e4cfb RUN=r5`` collected the views:

.. code-block:: none

   handoff: run 'r5' at commit a0e4cfb: ecc_channel PASS, brockville_ecc OPEN
   handoff: note: not signed off; the manifest carries each level's verdict
   handoff: GDS: the top's GDS holds 4 instances of ecc_channel equal, cell by cell, to the partition's GDS (127 cells
     below it); 122 standard cells carry each shape twice in the top's GDS, from both streams
   handoff: manifest of 33 files, run 'r5', commit a0e4cfb, verdicts {'ecc_channel': 'PASS', 'brockville_ecc': 'OPEN'}

``make handoff-planted`` then saw each of its plants refused on r5's views (``handoff-planted: every plant failed as it should``).

IR maps at 1.25 times the current
---------------------------------

The maps are those that ``make handoff`` drew from r5's sign-off voltages (``flow/ir_map.py``), scaled to 1.25 times the power-virus current. The top's maps show sign-off's one-node model of the partitions' current. The maps from before the hot-spot fixes are in :doc:`brockville_ecc_ir`.

======================================= ================ ================
map                                     measured (mV)    at 1.25 times
======================================= ================ ================
r5 ``ecc_channel`` VDD                  3.56 (0.51%)     4.45 (0.64%)
r5 ``ecc_channel`` VSS                  3.51 (0.50%)     4.39 (0.63%)
r5 ``brockville_ecc`` VDD               24.10 (3.44%)    30.13 (4.30%)
r5 ``brockville_ecc`` VSS               21.56 (3.08%)    26.95 (3.85%)
======================================= ================ ================

.. image:: ecc_channel_ir_VDD_r5.png

.. image:: ecc_channel_ir_VSS_r5.png

.. image:: brockville_ecc_ir_VDD_r5.png

.. image:: brockville_ecc_ir_VSS_r5.png

Not run
-------

``signoff run --release`` at the top, whose IR item is open. The run was not repeated from an empty ``build/`` with the third round in the flow, so a build from scratch, in which the scan inputs take their margin from the first round, has not been seen; the third round's Vt and scan-input passes would then find little or nothing to do. ``make signoff`` itself did not reach its own checks: it was stopped after the second round's sign-off, and the later steps ran by hand as listed above. The layouts of r5 are not comparable byte for byte with those of r1 to r3, which used 7 threads.
