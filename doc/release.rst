Release 1.0
===========

Release 1.0 will hand over ``brockville_ecc``, with its four ``ecc_channel`` partitions, as the views that ``make handoff`` collects from one whole ``make signoff`` run from a clean checkout (:doc:`integration` lists them). That run has not been made. This page gives the present state, which rests on the last builds of the two levels, b20 and t19, and their whole sign-off runs. The partition is signed off and the top is not, so nothing is released.

Runs
----

=============== ===================== ============ ======== ==================================================== ====================
level           database (flow run)   sign-off run commit   verdict                                              run time
=============== ===================== ============ ======== ==================================================== ====================
``ecc_channel`` b20, at ed311f3       b21          58a57f8  SIGNOFF PASS                                         26 min, 8 threads
brockville_ecc  t19, at 6f97b23       t19          5bdee02  SIGNOFF OPEN (ir, slack, clocks, electrical, levels) 36 min, 8 threads
=============== ===================== ============ ======== ==================================================== ====================

The two builds were made by ``make`` stage by stage in one checkout, not by one ``make signoff`` from a clean checkout, and they were signed off on the layouts of the stage ``8_final``. The ECO stage (``flow/eco.tcl``) was added to the flow afterwards and has run only on earlier layouts (:doc:`../runs/eco_trials`). The top's run t19 read the partition's run b20, whose only failures were two pending rows that it had made stale; b21 is the same partition with those rows removed.

Checks beside sign-off
----------------------

``make own-checks`` ran on t19 with b21 at commit 58a57f8.

=================================== ===================================================================================== ======
check                               result                                                                                status
=================================== ===================================================================================== ======
scan shift                          every chain of both levels (40 at the top, 8 in the partition)                        pass
memory BIST on the final netlists   every macro of both levels, ``BIST_STATUS`` 0x2 with no fail bit                        pass
four-state                          no control output unknown after reset, both levels                                    pass
SLVT, utilization, channels         0.25% and 1.39% SLVT, 47.60%, 11.664 um                                               pass
no input port on a clock-gate       none at either level                                                                  pass
enable
flat timing                         setup met; hold -25.2 ps at FF in ``func``, -114.5 ps in the scan modes               open
port-register skew, flat            79.8 ps (SS) at one log pipeline register of channel 0                                open
IR drop with each partition's       partition pins 2.71% VDD and 2.88% VSS against 1.8%; the top's own cells 1.73% and    open
current at its pins (ir-spread)     1.58%
=================================== ===================================================================================== ======

Open items
----------

Every open item has a row in ``signoff/pending`` with its figure, and ``README.md`` gives the table of targets. In short:

* Hold in the scan modes on ``rst_axi_n`` into the AXI reset synchronizer (-119.4 ps), and 36 paths at FF in ``func`` from the log pipeline into ``u_error_log`` (-25.2 ps).
* One port register of the top 70 ps from the mean, and across the hierarchy one log pipeline register 79.8 ps from it.
* Slew on the buffers of the tied outputs ``axi_rresp[0]`` and ``axi_bresp[0]`` (0.417 ns against 0.32), and ``scan_in[39]`` without a port buffer.
* The top's IR drop. Sign-off draws each partition's whole current at one node that no supply pin reaches (a ``tool:`` row); the own check that stands in also fails at the partitions' pins. The locked power configuration adds 3 mW to each completion macro on top of its model's 5.6 mW, against the specification's 3 mW a macro, so the partitions' current is overstated.

Not run
-------

The clean ``make signoff`` and ``make handoff`` of the release, ``signoff run --release`` at either level, and the ECO stage on b20 and t19.
