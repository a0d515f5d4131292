Release 1.0
===========

Release 1.0 hands over ``brockville_ecc``, with its four ``ecc_channel`` partitions, as the views that ``make handoff`` collected from release run r1: one ``make signoff`` at commit d60e2cd on a clean checkout with an empty ``build/`` (:doc:`../runs/release_r1`). The partition is signed off in r1. The top is not: its sign-off ends SIGNOFF OPEN on the IR drop, and three of the project's own checks fail. The release therefore goes out from r1's routed databases as the best ones we have, and it is **not signed off**.

Verdicts
--------

================== ============================== =============================== ==================
level              sign-off in r1                 open                            run time
================== ============================== =============================== ==================
``ecc_channel``    SIGNOFF PASS, 29 checks        nothing                         954 s, 7 threads
``brockville_ecc`` SIGNOFF OPEN, 29 checks pass   ``ir``, on its ``tool:`` row    2,659 s, 7 threads
================== ============================== =============================== ==================

``signoff run signoff/ecc_channel.toml --release`` on r1's partition, with its own output folder, ended SIGNOFF PASS with 29 checks and the release bars (1,455 s on 4 threads). It was not run at the top, where an item is open and the release bars allow none.

``make signoff`` closed r1 with a summary that also listed the partition's step as failed. That came from ``checks/signoff_step.sh``, which compared sign-off's whole verdict line, and not from sign-off. Commit da54a15 judges the verdict's first two words there and in ``make handoff``.

r1 took 4 h 06 min. It rebuilt both levels from RTL with 7 threads and produced the same partition layout as build b20 after its ECO, and the same top layout as build t21 after ECO e6, byte for byte (:doc:`../runs/release_r1`). Its figures therefore equal those of the earlier sign-off runs b22 and t23 on those layouts.

Main figures
------------

=========================================== ================================ =====================================
figure                                      ``ecc_channel``                  ``brockville_ecc``
=========================================== ================================ =====================================
setup at SS, worst                          +30.4 ps                         +9.6 ps
hold, worst of every mode                   +2.1 ps at FF                    +1.5 ps at FF
port-register skew SS / TT / FF (bar 50)    45.9 / 33.4 / 26.4 ps            41.7 / 43.3 / 45.9 ps
clock-pin slew at TT (bar 60)               35.6 ps                          41.3 ps
worst slew at SS (bar 320)                  302 ps                           317 ps
power at the workload                       94.8 mW                          419.9 mW
IR drop VDD / VSS (bar 0.6% and 1.8%)       0.51% / 0.50%                    5.04% / 4.65% (sign-off's model)
the same at 1.25 times the current          0.64% / 0.63%                    6.30% / 5.81%
placed cells                                40,239                           47,203
router violations, DRC, LVS                 0, pass, pass                    0, pass, pass
=========================================== ================================ =====================================

The memories have typical-only models, so every figure on a path through a memory, and every power and IR figure, is an estimate.

Checks beside sign-off
----------------------

``make signoff`` ran ``make own-checks`` on r1's final netlists, parasitics and power.

=================================== ===================================================================================== ======
check                               result                                                                                status
=================================== ===================================================================================== ======
scan shift                          every chain of both levels (40 at the top, 8 in the partition)                        pass
memory BIST on the final netlists   every macro of both levels, ``BIST_STATUS`` 0x2 with no fail bit                        pass
four-state                          no control output unknown after reset, both levels                                    pass
SLVT, utilization, channels         0.25% and 1.39% SLVT, 47.60%, 11.664 um                                               pass
no input port on a clock-gate       none at either level                                                                  pass
enable
flat timing                         every mode and corner met but hold in ``scan_shift`` at FF, -0.4 ps from              fail
                                    ``scan_in[34]``; setup +12.0 ps in ``func`` at SS
port-register skew, flat            53.0 ps (SS), 53.2 (TT), 55.4 (FF) at one log pipeline register of channel 0          fail
IR drop with each partition's       partition pins up to 2.71% VDD and 2.88% VSS against 1.8%; the top's own cells 1.73%  fail
current at its pins (ir-spread)     and 1.66%
=================================== ===================================================================================== ======

Open items
----------

Every open item has a row in ``signoff/pending`` with its figure, and ``README.md`` gives the table of targets.

* The top's IR drop. Sign-off draws each partition's whole current at one node that no supply pin reaches (a ``tool:`` row, 5.04% VDD and 4.65% VSS). The own check that stands in, with each partition's current at its pins, fails there too (2.71% and 2.88% against 1.8%), while the top's own cells meet the bar. The locked power configuration adds 3 mW to each completion macro on top of its model's 5.6 mW, against the specification's 3 mW a macro, so the partitions' current is overstated. Three quarters of the stand-in's drop lies in the top's M8/M9 mesh. A finer mesh (M8 every 6 um, M9 3 um wide) with a second M7 strap of each rail over the partitions passes the stand-in at placement (1.56% and 1.79%), but in builds t24 and t25 one branch of the clock structure then came 300 ps late after global routing. The finer mesh alone (t26) routes the clock as before, so the extra M7 straps turn the clock's root net away from M6, even when cut out of the bands (t27), in a way not yet found, and the change is not in the flow (:doc:`../runs/brockville_ecc_ir`).
* Across the hierarchy, hold in ``scan_shift`` at FF misses by 0.4 ps on one scan input. Sign-off, which counts the input's budget from the top's own mean clock arrival, meets it by 1.5 ps, and the flat mean of the port registers lies earlier.
* Across the hierarchy, one log pipeline register of channel 0 lies 53.0 to 55.4 ps from the mean of all 14,035 registers on the partitions' boundary paths, against 50. At SS the egress slices in the north strip (6,392 registers) are clocked about 20 ps before the top's own mean of 447 ps and pull the flat mean to 435 ps, while the log pipeline registers in the west region come as late as 488 ps. The spread is 102 ps, so no shift of the mean alone passes it.

Weaknesses found on the way and not yet mended:

* The top's taps are balanced on the placement's parasitics. After routing the north strip's taps arrive about 20 ps early, and the ECO stage has no pass that rebalances the clock on sign-off's extraction.
* A partition's detour turns east of its pin whenever that stays on the die, even when the branch comes from the east, so ``u_channel0`` kept its direct feed at +13.8 ps.
* The flow's hold repair at the tree works on the placement's clock estimate, which in t20 and t21 differed from the routed clock by up to 100 ps between the north and south halves. The ECO stage undoes the resulting delay cells on setup-critical paths, but the flow does not foresee them.
* The west region's gate clones hang on one tap of 58 loads, so its registers are the latest of the top (``u_error_log.write_pointer[1]`` 41.7 ps after the mean at SS).

Not run
-------

``signoff run --release`` at the top, because its IR item is open. No stuck-at scan patterns were generated.

After release 1.0
-----------------

The top's grid, clock structure and ECO stage have changed since, and run r2 rebuilt both levels with the changes (:doc:`../runs/release_r2`). The finer mesh with four M7 straps a rail over the partitions brings the own IR check under its bar (1.48% and 1.61% at the partitions' pins), the clock structure's nets across a partition now route as two-pin nets, and the top's port-register skew falls to 23.2 ps at SS. The top is still not signed off: after the ECO's first round it misses hold by 0.66 ps on five scan hops, and the second round mends that but misses setup by 4.1 ps on egress registers; one router marker stands at ``u_channel0``'s edge, and across the hierarchy ``u_channel0``'s late clock pin fails flat timing and flat port-register skew. No views have been handed over from r2, so release 1.0 stays the hand-off.

Run r3 (:doc:`../runs/release_r3`) rebuilt both levels once more with the top's clock tree built on the extraction's wire figures, partition branches that start at copies of their node's driver, the partition halos closed on M2 and M3, and an ECO clock pass that moves a partition by the head of its branch. The partitions now lie within 8 ps of each other on the routed clock, the flat port-register skew passes, the router marker is gone and the top's hold meets, but setup misses by 5.8 ps at SS on egress registers after the ECO's second round. The top is not signed off, so release 1.0 stays the hand-off.

Run r4 (:doc:`../runs/release_r4`) rebuilt both levels with the AXI4-Lite slave's rule that a read waits through at most one write, and with a partition clock tree that no longer clocks the output FIFO's places 1 and 2 late. Release 1.0 holds the earlier slave, in which a read can wait for as long as back-to-back writes keep arriving. In r4 the partition passes sign-off again, and the top meets setup (+4.6 ps) and hold (+1.3 ps) in every mode at every corner. Its IR item stays open on its ``tool:`` row, and across the hierarchy flat timing misses hold by 0.3 ps in ``scan_capture`` at FF and the flat port-register skew misses at SS (56.9 ps). No views have been handed over from r4, so release 1.0 stays the hand-off.
