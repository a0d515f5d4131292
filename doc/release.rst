Release 1.1
===========

Release 1.1 hands over ``brockville_ecc``, with its four ``ecc_channel`` partitions, as the views that ``make handoff`` collected from release run r5 (:doc:`../runs/release_r5`). r5 is a whole ``make signoff THREADS=12`` in a fresh clone from an empty ``build/``, whose top then took a third ECO round on its routed database, a new sign-off and the project's own checks. It carries the AXI4-Lite slave in which a read waits through at most one write, the partition clock tree without useful skew, and the top's clock structure in which a gate clone at the end of a partition's port path takes its tap through a buffer of its own. Release 1.1 replaces release 1.0 (run r1), whose AXI4-Lite slave let back-to-back writes hold off a read for as long as they lasted.

The partition is signed off in r5. The top is not, because its IR item stays open on its ``tool:`` row, so the release goes out from r5's routed databases as the best ones we have, and it is **not signed off**.

Verdicts
--------

================== ============================== =============================== ===================
level              sign-off in r5                 open                            run time
================== ============================== =============================== ===================
``ecc_channel``    SIGNOFF PASS, 29 checks        nothing                         545 s, 12 threads
``brockville_ecc`` SIGNOFF OPEN, 29 checks pass   ``ir``, on its ``tool:`` row    1,609 s, 12 threads
================== ============================== =============================== ===================

``signoff run signoff/ecc_channel.toml --release`` on r5's partition, with its own output folder, ended SIGNOFF PASS with 29 checks and the release bars (about 1,650 s on 3 threads). It was not run at the top, where an item is open and the release bars allow none.

Main figures
------------

=========================================== ================================ =====================================
figure                                      ``ecc_channel``                  ``brockville_ecc``
=========================================== ================================ =====================================
setup at SS, worst                          +25.1 ps                         +8.8 ps
hold, worst of every mode                   +5.5 ps at FF                    +2.1 ps at FF
port-register skew SS / TT / FF (bar 50)    34.7 / 31.4 / 29.4 ps            21.6 / 22.7 / 23.1 ps
clock-pin slew at TT (bar 60)               37.1 ps                          38.4 ps
worst slew at SS (bar 320)                  304 ps                           318 ps
power at the workload                       94.6 mW                          419.0 mW
IR drop VDD / VSS (bar 0.6% and 1.8%)       0.51% / 0.50%                    3.44% / 3.08% (sign-off's model)
the same at 1.25 times the current          0.64% / 0.63%                    4.30% / 3.85%
placed cells                                39,855                           47,128
router violations, DRC, LVS                 0, pass, pass                    0, pass, pass
=========================================== ================================ =====================================

The memories have typical-only models, so every figure on a path through a memory, and every power and IR figure, is an estimate.

Checks beside sign-off
----------------------

``make own-checks`` ran on r5's final netlists, parasitics and power, and every check passed (1,234 s on 4 threads).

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

Open items
----------

Every open item has a row in ``signoff/pending`` with its figure, and ``README.md`` gives the table of targets.

* The top's IR drop. Sign-off draws each partition's whole current at one node that no supply pin reaches (a ``tool:`` row, 3.44% VDD and 3.08% VSS against 1.8%). The own check that stands in, with each partition's current at its pins, passes (1.47% VDD and 1.61% VSS at the partitions' pins, 1.11% and 1.23% at the top's own cells, against 1.8%). The locked power configuration adds 3 mW to each completion macro on top of its model's 5.6 mW, against the specification's 3 mW a macro, so the partitions' current is overstated.

Weaknesses found on the way and not yet mended:

* The top's setup margin is thin on the egress paths from ``egr_chN_ready``: +8.8 ps at the end, but the third round's route had left channel 0's endpoints between -0.2 and +1.5 ps before its Vt swaps. A route that moves those wires by a few picoseconds can miss again.
* The ECO's second round left 79 router markers that routing their nets again did not clear, and the third round's routes cleared them only by the router's own rip-up. Sign-off's routing, DRC and LVS checks passed on the layouts before and after.
* The flat hold on the scan inputs into the partitions' chains rests on the scan inputs' 16 ps margin in the top's ECO, which covers a partition timing model whose hold arc at ``scan_in`` is about 6 ps kinder than the flat path. Flat timing no longer lists these inputs among its worst hold paths, whose worst is +2.1 ps at FF inside the top's egress slice.
* ``u_channel3``'s pin driver is at the largest tap size and its registers still come 14.8 ps before the top's mean on sign-off's extraction, so its early registers lead the flat port-register skew at SS.

Not run
-------

``signoff run --release`` at the top, because its IR item is open. No stuck-at scan patterns were generated.
