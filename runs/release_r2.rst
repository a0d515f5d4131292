Run r2
======

Run r2 rebuilt both levels from an empty ``build/`` in a fresh clone, with 7 threads, to measure the flow of this round: the top's finer M8/M9 mesh with four M7 straps a rail over the partitions, the clock structure's split drivers and taps, and the ECO stage's clock pass and second round. It is not a clean ``make signoff`` at one commit. The flow changed four times while it ran, always ahead of the first stage that the change touched, so every stage ran with the content of the commit named for it below, but the checkout moved under the run:

============================== ========== =====================================================================================
stage                          commit     how it ran
============================== ========== =====================================================================================
``ecc_channel``, RTL to views  901b074    ``make signoff THREADS=7``, started 15:55 UTC; the later commits change no input of these stages
top, RTL to global route       01abf79    the same ``make signoff``; the checkout was moved to 01abf79 (M9 held to 2 um) at 16:32, during the partition's detailed route, before any top stage
top, global route to ECO       c487f59    ``make signoff`` was stopped in the top's global route at 17:22, and ``make brockville_ecc-eco`` went on from that stage (synthesis to the tree were up to date and not rerun)
top, ECO, first round          29ebd67    the checkout was moved to 29ebd67 at 18:05, during the extraction that starts the ECO stage, before its first pass
top, ECO, second round         7edc0be    the checkout was moved to 7edc0be at 18:55, during the first round's detailed route; only the second round's passes read it
sign-off and own checks        7edc0be    as ``make signoff`` runs them, the top's sign-off with ``--record`` (below)
============================== ========== =====================================================================================

The steps took 4,419 s (partition RTL to views), 1,255 s (partition sign-off), 10,959 s (the top from its global route through both ECO rounds, of which the two ECO routes with their retries took 3,935 and 3,142 s) and 2,286 s (the top's sign-off). The partition is byte for byte that of r1 (``8_final.def`` 68f43160b90ee694ddaabdac7b12c4ad, ``9_eco.def`` a4d48d7738500cd087b9b88d5aa6527d), and its sign-off again ended SIGNOFF PASS with 29 checks and the same figures (1,255 s, beside the top's flow at lower priority).

The top's flow
--------------

The stages up to the ECO behaved as in build t29, whose grid differed only in M9 (3 um): the same 3,835 hold buffers at the tree and 1,259 after global routing, no router violation after the flow's detailed route (2,124 s), and the same figures before the ECO (setup -80.9 ps at SS, hold -11.5 ps at FF, on sign-off's extraction of ``8_final``). The ECO's clock pass resized 26 drivers and took the taps' means from -21.8 / +21.7 ps to -12.2 / +23.4 ps about clk's mean.

The first round's detailed route (9_3_eco_hold_FF, 3,935 s) left one M2 spacing marker on net ``_03486_`` against ``u_channel0``'s west edge. Commit c487f59 then routed the marked nets again, up to three times, and the marker came back each time, one more each round (4 at the end). Commit 7edc0be, made while this ran, routes them again once only; the second round of r2 ran with it. The net runs from ``channel_mode[1]`` in the west region down the 1.08 um gap between the west region's rows and the partition to a buffer in the south strip, and its vias on M2 land 13 nm from the partition's obstruction. A routing blockage in that gap, or a net kept out of it, is the next step; no such change has been tried.

Sign-off after the first round (r2a)
------------------------------------

The first round's layout was copied to a worktree of its own at 7edc0be and signed off there (2,630 s on 8 threads), while the second round ran:

.. code-block:: none

   FAIL  slack        51 of 54 items passed
         fail hold/func/FF: -0.000656 ns, count[41]/QN to count[48]/SI; 5 of 26151 endpoints
         fail hold/scan_shift/FF and hold/scan_capture/FF: the same path, 4 endpoints
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4514 % (at most 1.8), 24.2 mV at u_channel3 (549.072, 83.704) [open: tool: ...]
         fail drop/VSS: 3.0864 % (at most 1.8), 21.6 mV at u_channel0 (112.32, 83.32) [open: tool: ...]
   PASS  clocks       18 of 18 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M2: 1 ... _03486_ and inst:u_channel0 at 45.353 28.161 um
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL brockville_ecc (not signed off): 27 passed; failed: routing, slack; open: ir

Every other check passed as in r1. The main figures against r1:

==================================== =================== ===================
figure (top)                         r1                  r2a
==================================== =================== ===================
setup at SS                          +9.6 ps             +4.2 ps
hold, worst mode at FF               +1.5 ps             -0.66 ps
port-register skew SS / TT / FF      41.7 / 43.3 / 45.9  23.2 / 25.4 / 26.6
clock-pin slew at TT                 41.3 ps             39.4 ps
worst slew at SS (bar 320)           317 ps              317 ps
placed cells                         47,203              46,961
power at the workload                419.9 mW            419.9 mW
IR drop VDD / VSS, sign-off's model  5.04% / 4.65%       3.45% / 3.09%
router markers                       0                   1
==================================== =================== ===================

Own checks on r2a
-----------------

``make own-checks`` in the same worktree, on r2a's netlists, parasitics and power (4 threads). The scan-shift check first stopped on the worktree itself, which lacked the levels' ``reports/scan_chains.txt``; with them copied from r2's build it was run again alone.

==================================== =============================================================================================================== ======
check                                result                                                                                                          status
==================================== =============================================================================================================== ======
four-state                           no control output unknown after reset, both levels                                                              pass
scan shift                           every chain of both levels (40 at the top, 8 in the partition)                                                  pass
memory BIST on the final netlists    every macro of both levels (1,297 and 2,580 cycles)                                                             pass
flat timing                          setup -3.0 ps in ``func`` at SS; hold -2.0 ps at FF in ``func`` and ``scan_capture``, -6.0 ps in ``scan_shift`` fail
SLVT, utilization, channels          0.25% and 0.95% SLVT, 47.60%, 11.664 um                                                                         pass
port-register skew, flat             59.4 ps (SS), 50.9 (TT) at ``u_channel0/out_lane1_data[88]``; 47.2 (FF) passes                                  fail
no input port on a gate enable       none at either level                                                                                            pass
IR drop, partitions' current at pins partition pins 1.48% VDD and 1.61% VSS, the top's own cells 1.08% and 1.20%, against 1.8%                       pass
==================================== =============================================================================================================== ======

The flat misses come from ``u_channel0``, whose clock pin arrives about 20 ps after the top's mean on the routed clock (:doc:`brockville_ecc_clock`).

The ECO's second round
----------------------

The second round repaired hold at FF on the extraction of the first round (60 buffers in the scan modes, 3 in ``func``) and routed 126 nets. Its detailed route first stopped on DRT-1231 (no pin access) on net ``_03229_``, as in t29; after that net's wires were taken up, the next run left 118 markers, 104 of them M2 spacing between supply rails and clock-structure nets, which carry the double-spacing rule. Commit 29ebd67 leaves the nets with that rule as they are, and the 25 other marked nets were routed again once, which left the count at 118. Against the first round, the summary of the whole stage (``reports/9_eco_summary.txt``, each figure on sign-off's extraction) reads:

==================================== ============ ============== ==============
figure (top)                         before ECO   after round 1  after round 2
==================================== ============ ============== ==============
setup WNS at SS                      -86.5 ps     +4.2 ps        -4.1 ps
hold WNS at FF, every mode           -25.2 ps     -0.66 ps       +1.8 ps
slew violations at SS                14           0              0
cells                                46,813       46,961         47,024
router markers                       0            1 (r2a)        118
==================================== ============ ============== ==============

The round traded the hold misses for setup misses: 21 egress data registers of channel 2 (``egr_ch2_lane1_data[146]`` at -4.1 ps) miss setup at SS from ``egr_ch2_ready``. Its hold passes load only the fast corner, and in the scan modes the test inputs carry the 5 ps lower minimum delay that flat timing asked for, so they put buffers on ``egr_chN_ready`` paths that are the top's setup-critical ones in ``func`` at SS. The first round has a setup pass after its scan passes, which mends this; the second has none. A setup pass at SS between the second round's scan and functional hold passes, as the first round has, went into the flow afterwards. Its trial r2b repeated the second round on r2's first round in the r2a worktree: the setup pass met 14 endpoints below its margin and resized cells, and on the extraction of the result setup reads +5.4 ps at SS and hold +1.8 ps at FF in ``func`` and the scan modes, with no slew violation (47,024 cells). The route again left 118 markers, among them the one on ``_03486_``. r2b was not signed off.

Sign-off after the second round
-------------------------------

The top's whole sign-off on r2's final layout, with ``--record`` because the change moved the recorded figures (2,286 s on 8 threads):

.. code-block:: none

   FAIL  slack        53 of 54 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4514 % (at most 1.8), 24.2 mV at u_channel3 (549.072, 83.704) [open: tool: ...]
         fail drop/VSS: 3.0864 % (at most 1.8), 21.6 mV at u_channel0 (112.32, 83.32) [open: tool: ...]
   PASS  clocks       18 of 18 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M2: 1 ... _03486_ and inst:u_channel0 at 45.353 26.955 um
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL brockville_ecc (not signed off): 26 passed; failed: routing, slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup misses by 4.1 ps at SS, hold is met at +1.8 ps, port-register skew is 23.6, 25.7 and 26.9 ps, and the clock-pin slew 39.4 ps at TT. Of the router's 118 markers sign-off counts one, the M2 marker on ``_03486_``: it holds the double-spacing nets to the LEF's spacing, under which the 104 markers beside the clock structure are none. ``runs/signoff.csv`` holds this run's figures.

Own checks on r2
----------------

``make own-checks`` after r2's sign-off, as ``make signoff`` runs it: four-state, scan shift (every chain), memory BIST, SLVT, utilization and channels, port gates and ``ir-spread`` (1.48% and 1.61% at the partitions' pins) pass as on r2a. Flat timing fails with setup -9.9 ps in ``func`` at SS and hold -0.5 ps in ``func`` and -3.8 ps in ``scan_shift`` at FF, and flat port-register skew with 59.8 ps at SS and 51.3 at TT (47.4 at FF passes), both again at ``u_channel0``.
