Run r3
======

Run r3 is a whole ``make signoff THREADS=7`` in a fresh clone from an empty ``build/``, started at 22:55 UTC with commit 030cd4e. It measures the top's new clock estimate and partition branches, the halos closed on M2 and M3, and the ECO's clock pass. The checkout moved once under the run: at 00:03, during the partition's ECO and before any stage of the top, it went to d4454b0, which changes only the ECO's clock pass (``flow/brockville_ecc/cts.tcl``) and the plan. No input of a partition stage differs between the two commits, so every stage ran with the content of d4454b0, and the stamps of the finished run are those of a fresh run at d4454b0.

The top was built first in build t30, on r2's partition and placement, to try each change at the tree and the ECO (:doc:`brockville_ecc_clock`). t30 and r3 are deterministic at 7 threads: their ``8_final.def`` and ``9_eco.def`` are byte for byte the same (md5 f9f4c05d... and 18f59007...), and the partition is again byte for byte r1's and r2's (``9_eco.def`` a4d48d77...).

================================ ========= ==========================================================
step                             seconds   note
================================ ========= ==========================================================
``ecc_channel``, RTL to views    5,155     detailed route 2,707 s, ECO route 1,188 s
``ecc_channel`` sign-off         1,015     beside the top's back end (new in this run)
top, RTL through both ECO rounds 10,123    detailed route 2,174 s; ECO routes 1,446 and 3,455 s
top sign-off                     3,123     after the top's back end
own checks                       1,695     on 4 threads
================================ ========= ==========================================================

The partition's sign-off ended SIGNOFF PASS with 29 checks, as in r1 and r2.

The top's flow
--------------

The tree pass put the four partitions at -5.4, -1.8, -3.1 and -8.8 ps from the top's mean on its estimate, and hold repair added 2,991 buffers at the tree and 2,024 after global routing (3,835 and 1,259 in r2). Global routing had no overflow and the detailed route ended with no violation. On sign-off's extraction of ``8_final`` the ECO's clock pass found the taps and partitions from -16.9 to +19.1 ps about clk's mean of 430.7 ps, resized 33 drivers and took 9 steps back, and ended from -12.0 to +19.2 ps (``u_channel3`` at -12.0 and ``u_channel2`` at -9.3 with their head copies at ``BUFx24``). The first round's route of 607 nets left no marker.

The ECO's figures, each on sign-off's extraction:

==================================== =========== ===========
figure (top)                         8_final     9_eco
==================================== =========== ===========
setup WNS at SS                      -80.0 ps    -5.8 ps
setup TNS at SS                      -106,951 ps -212.8 ps
hold WNS at FF, ``func``             -15.7 ps    +2.2 ps
hold WNS at FF, scan modes           -29.8 ps    +1.8 ps
slew violations at SS                18          0
cells                                46,729      47,018
router markers                       0           121
==================================== =========== ===========

The second round's route stopped once on a pin without access (``DRT-1231`` at ``egr_ch3_lane0_data[179]``'s ``SE``), routed that net again, and ended with 121 markers, every one a spacing marker of a clock-structure net, which is routed with double spacing. Its setup pass had met the 5 ps margin on the first round's extraction (+5.06 ps), but the nets of the cells that it resized were routed again, and the egress registers of channel 0 miss setup by up to 5.8 ps from ``egr_ch0_ready`` (21 endpoints). On the worst path the rerouted output net of ``_42429_`` (``BUFx2`` to ``BUFx3``, ten loads) takes 12.9 ps longer than its old wire did:

.. code-block:: none

   on the first round's extraction, after the setup pass      after the second round's route
   _42429_/Y (BUFx3_ASAP7_75t_SL)   55.9  1303.4              _42429_/Y (BUFx3_ASAP7_75t_SL)   68.8  1315.1
   slack                                   7.2 (MET)           slack                                  -5.8 (VIOLATED)

The ready input carries three hold buffers in front of its input buffer (two from the flow's hold repair, one from the second round's scan pass), because the same port reaches ``u_egress.in_ready`` through a short path that needs hold delay at FF, and the repair, which sees only the fast corner, puts the delay on the port's net that the data enables share.

Trial t30b: a 15 ps setup margin
--------------------------------

Trial t30b repeated the second round's setup pass, route and extraction on the first round of t30, which is byte for byte r3's, with the ECO's setup margin at 15 ps instead of 5. The pass resized 85 cells to +15.2 ps on the first round's extraction, the route of 159 nets stopped on no pin and left no marker, and on the extraction of the result setup reads -1.6 ps at SS (three egress registers of channel 3, TNS -2.6 ps), hold +2.2 ps at FF in ``func`` and +1.8 ps in the scan modes, with no slew violation. On its worst path the two resized buffers of the ``egr_ch3_ready`` enable tree (``BUFx12f``) take 60.4 and 71.7 ps with their new wires. A larger margin narrows the miss but does not remove the cause, which is the reroute of resized high-fanout nets in the north strip and the hold delay on the shared ready net. t30b was not signed off and is not in the flow.

Sign-off
--------

The top's sign-off (3,123 s on 7 threads):

.. code-block:: none

   OPEN  slack        53 of 54 items passed
         fail setup/func/SS: -0.005838 ns (at least 0), egr_ch0_ready to egr_ch0_lane1_data[238]$_DFF_P_/D; 58 of 26155 endpoints miss, by 0.2128 ns in all [open: ...]
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4514 % (at most 1.8), 24.2 mV at u_channel3 (549.072, 83.704) [open: tool: ...]
         fail drop/VSS: 3.0863 % (at most 1.8), 21.6 mV at u_channel0 (112.32, 83.32) [open: tool: ...]
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row brockville_ecc:routing: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL brockville_ecc (not signed off): 27 passed; failed: routing; open: ir, slack

The routing check's own items pass: the halos closed on M2 and M3 removed r2's marker at ``u_channel0``'s edge, and the 121 markers of the second round's route are not counted. Its one failed item is the pending row of that marker, which is now removed. The figures against r2:

==================================== =================== ===================
figure (top)                         r2                  r3
==================================== =================== ===================
setup at SS                          -4.1 ps             -5.8 ps
hold, worst mode at FF               +1.8 ps             +1.8 ps
port-register skew SS / TT / FF      23.6 / 25.7 / 26.9  16.3 / 18.4 / 20.0
clock-pin slew at TT                 39.4 ps (r2a)       38.3 ps
worst slew at SS (bar 320)           317 ps (r2a)        315 ps
placed cells                         46,961 (r2a)        47,018
power at the workload                419.9 mW            420.0 mW
IR drop VDD / VSS, sign-off's model  3.45% / 3.09%       3.45% / 3.09%
router markers counted               1                   0
==================================== =================== ===================

Own checks
----------

``make own-checks`` as ``make signoff`` runs it (1,695 s on 4 threads):

==================================== =============================================================================================================== ======
check                                result                                                                                                          status
==================================== =============================================================================================================== ======
four-state                           no control output unknown after reset, both levels                                                              pass
scan shift                           every chain of both levels (40 at the top, 8 in the partition)                                                  pass
memory BIST on the final netlists    every macro of both levels                                                                                      pass
flat timing                          hold -1.3 ps in ``scan_shift`` at FF (``egr_ch3_ready`` into ``u_egress.in_ready``); every other mode meets      fail
SLVT, utilization, channels          0.25% and 1.28% SLVT, 47.60%, 11.664 um                                                                         pass
port-register skew, flat             48.3 ps (SS), 45.3 (TT), 46.3 (FF) of 14,035 registers                                                           pass
no input port on a gate enable       none at either level                                                                                            pass
IR drop, partitions' current at pins partition pins 1.48% VDD and 1.61% VSS, the top's own cells 1.11% and 1.10%, against 1.8%                       pass
==================================== =============================================================================================================== ======

The whole run took 20,095 s of wall clock (21,111 s of steps, the partition's sign-off beside the top's back end).

What is open
------------

The top misses setup by 5.8 ps at SS, and flat timing misses hold by 1.3 ps in ``scan_shift`` at FF. Both come from the egress ready ports. Each ``egr_chN_ready`` reaches ``u_egress.in_ready`` through a short path that needs hold delay at FF, and it also drives the enable tree of the egress data registers, which is the top's setup-critical path at SS. The hold passes see only the fast corner and put their delay on the port's net, which both share; the second round's setup pass then resizes the enable tree, whose new wires come slower than its margin allowed. The next steps are to keep hold delay off nets that are setup-critical at SS (for example, by marking them in the fast-corner sessions from a list that an SS session writes), so that it lands on the ``in_ready`` branch, and to size the second round for its reroutes (t30b: a 15 ps margin left -1.6 ps). Neither has been built. The IR drop stays open on its ``tool:`` row with its stand-in passing. No views were handed over from r3, so release 1.0 stays the hand-off.
