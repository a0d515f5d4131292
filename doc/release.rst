Release 1.0
===========

Release 1.0 will hand over ``brockville_ecc``, with its four ``ecc_channel`` partitions, as the views that ``make handoff`` collects from one whole ``make signoff`` run from a clean checkout (:doc:`integration` lists them). That run has not been made. This page gives the present state, which rests on the last builds of the two levels, b20 and t21, each repaired by the ECO stage, and their whole sign-off runs. The partition is signed off and the top is not, so nothing is released.

Runs
----

=============== =========================== ============ ======== ============================================= ==================
level           database (flow run)         sign-off run commit   verdict                                       run time
=============== =========================== ============ ======== ============================================= ==================
``ecc_channel`` b20 at ed311f3, ECO e3      b22          c1a455c  SIGNOFF PASS                                  about 20 min, 7 threads
                at c1a455c
brockville_ecc  t21 at 8e5f1dd, ECO e6      t23          43ed816  SIGNOFF OPEN (ir, on its ``tool:`` row)       43 min, 8 threads
                at 461c55e
=============== =========================== ============ ======== ============================================= ==================

The builds were made by ``make`` stage by stage in one checkout, not by one ``make signoff`` from a clean checkout. The partition was built to ``8_final`` with 7 threads before the ECO stage existed in its present form, and the stage then ran on it (:doc:`../runs/eco_trials`, run e3). The top was built on the partition's ECO views from placement on, also with 7 threads, and its ECO stage ran three times before e6 went through. The same layout of the top was signed off three times: run t21 on e5, which left the slew of two tied outputs, then runs t22 and t23 on e6, of which t22 failed only on a pending row that had been removed after it started.

Checks beside sign-off
----------------------

``make own-checks`` ran on t21's ECO layout with b22 at commit 43ed816, reading run t22's netlist, parasitics and power for the top (the same layout as t23).

=================================== ===================================================================================== ======
check                               result                                                                                status
=================================== ===================================================================================== ======
scan shift                          every chain of both levels (40 at the top, 8 in the partition)                        pass
memory BIST on the final netlists   every macro of both levels, ``BIST_STATUS`` 0x2 with no fail bit                        pass
four-state                          no control output unknown after reset, both levels                                    pass
SLVT, utilization, channels         0.25% and 1.39% SLVT, 47.60%, 11.664 um                                               pass
no input port on a clock-gate       none at either level                                                                  pass
enable
flat timing                         every mode and corner met but hold in ``scan_shift`` at FF, -0.4 ps from              open
                                    ``scan_in[34]``; setup +12.0 ps in ``func`` at SS
port-register skew, flat            53.0 ps (SS), 53.2 (TT), 55.4 (FF) at one log pipeline register of channel 0          open
IR drop with each partition's       partition pins up to 2.71% VDD and 2.88% VSS against 1.8%; the top's own cells 1.73%  open
current at its pins (ir-spread)     and 1.66%
=================================== ===================================================================================== ======

Open items
----------

Every open item has a row in ``signoff/pending`` with its figure, and ``README.md`` gives the table of targets. In short:

* The top's IR drop. Sign-off draws each partition's whole current at one node that no supply pin reaches (a ``tool:`` row, 5.04% VDD and 4.65% VSS); the own check that stands in, with each partition's current at its pins, also fails there (2.71% and 2.88% against 1.8%). The locked power configuration adds 3 mW to each completion macro on top of its model's 5.6 mW, against the specification's 3 mW a macro, so the partitions' current is overstated.
* Across the hierarchy, hold in ``scan_shift`` at FF misses by 0.4 ps on one scan input, because the flat mean of all port registers, from which the input's budget counts, lies 30 ps before the top's own mean at FF. Sign-off, which counts from the top's mean, meets it by 1.5 ps.
* Across the hierarchy, one log pipeline register of channel 0 lies 53.0 to 55.4 ps from the mean of all port registers, against 50. The log pipeline registers in the channels are the latest of the top.

Weaknesses found on the way and not yet mended:

* A partition's detour turns east of its pin whenever that stays on the die, even when the branch comes from the east, so for ``u_channel0`` in t21 the trial detours did not lengthen the branch and it kept its direct feed at +13.8 ps.
* The flow's hold repair at the tree works on the placement's clock estimate, which in t20 and t21 differed from the routed clock by up to 100 ps between the north and south halves. The ECO stage undoes the resulting delay cells on setup-critical paths, but the flow does not foresee them.
* The west region's gate clones hang on one tap of 58 loads, so its registers are the latest of the top (``u_error_log.write_pointer[1]`` 41.7 ps after the mean at SS). Sharing taps by load cleared that in t20 but changed the tree so much that the routed halves came 95 ps apart.

Not run
-------

The clean ``make signoff`` and ``make handoff`` of the release, and ``signoff run --release`` at either level. The IR maps of the top were last drawn from run t19, whose drop equals t21's to the 0.1 mV.
