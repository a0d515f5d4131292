Release 1.0
===========

Release 1.0 will hand over ``brockville_ecc``, with its four ``ecc_channel`` partitions, as the views that ``make handoff`` collects from one whole ``make signoff`` run (:doc:`integration` lists them). That run has not been made yet. This page gives the present state, which rests on the last whole sign-off runs of the two levels, b18 and t16. Neither level is signed off, so nothing is released.

Runs
----

=============== ====================== =============== ======= ======================================= =====================
level           database (flow run)    sign-off run    commit  verdict                                 run time
=============== ====================== =============== ======= ======================================= =====================
``ecc_channel`` b16, at db31bf1        b18             e08d9e0 SIGNOFF OPEN (routing, slack)           22.6 min, 6 threads
brockville_ecc  t13, at 1770b9c        t16             d89c3a0 SIGNOFF OPEN (ir, slack, clocks,        31 min, 10 threads
                                                               electrical, levels)
=============== ====================== =============== ======= ======================================= =====================

Both runs read the same RTL. ``make handoff`` compared every committed file that either run read (RTL, bench, constraints, design files and memory models) with commit d89c3a0 and found them equal, It also found that the top's run read the very partition GDS that the partition's run judged, and the partition abstract and timing models that are in the build. The RTL was changed after these runs (commit 9c23083: ``out_ready`` registered in the partition, the three-entry egress slice, ``egr_chN_ready`` and the AXI valids as data selects, ingress payloads clocked every cycle, egress pins spread over each lane's half of the partition), so b18 and t16 do not describe the current checkout.

The checks of ``signoff`` end as follows. Not applicable means the run had nothing to judge, with the reason the run gave.

=================== ================================================= ==================================== ==================================================
level               passed                                            open (on their ``signoff/pending``   not applicable
                                                                      rows)
=================== ================================================= ==================================== ==================================================
``ecc_channel``     25: lock, design, bench, coverage, mutants,       routing, slack                       frozen (nothing frozen), antenna (the kit has no
                    gatesim, size, equiv, rtl, structure, crossings,                                       antenna rules), rebuilt (no view listed), levels
                    placement, macros, grid, power, ir, drc, lvs,                                          (no hardened block inside), goals (none had a bound
                    corners, parasitics, clocks, electrical, sdc,                                          at e08d9e0), faults (none listed), record (written
                    constrained, exceptions                                                                by this run)
``brockville_ecc``  24: as the partition, but with ir, clocks and     ir, slack, clocks, electrical,       frozen, antenna, rebuilt, faults, record, for the
                    electrical open and routing and goals passed      levels                               same reasons
=================== ================================================= ==================================== ==================================================

Checks beside sign-off
----------------------

``make own-checks`` ran on the same databases (b16 and t13) with the outputs of their earlier sign-off runs b17 and t14, at commit 81282a0. :doc:`signoff_checks` gives the details.

=============== ============================================================================ ======
check           result                                                                       status
=============== ============================================================================ ======
four-state      no checked output unknown after reset, RTL of both levels                    pass
scan-shift      all 40 chains of the top and the partition's 8 shift with their length and   pass
                inversion
mbist-netlist   March C- passes on the final netlists of both levels                         pass
flat-timing     setup -99.7 ps in ``func`` at SS, hold -52.4 ps at FF and -318.4 ps in       fail
                ``scan_shift`` at SS
own-targets     SLVT 0.21% and 0.06%, partition utilization 47.72%, channels 11.664 um pass; fail
                port-register skew across the hierarchy 138.4 ps against 50 fails
=============== ============================================================================ ======

:doc:`signoff_checks` records how each check failed on its planted bad input. The two port-skew plants failed on a missing input rather than on the planted fault, so ``make own-checks-planted`` lists them as missed.

``make handoff`` ran on copies of b16, t13, b18 and t16. It collected the views and wrote the manifest (33 files), and every one of its own checks passed: the merged partitions in the top's GDS equal the partition's GDS cell by cell, the abstract's supply pins are the database's M6 straps, and the abstract is open on M6 in the bands. ``make handoff-planted`` saw all 11 of its plants refused or failed for the planted reason. Because b18 and t16 were separate runs and not one ``make signoff``, that test gave the script a record of ``make signoff`` assembled from those runs' own logs.

Open items
----------

Each item stands in ``signoff/pending`` with its figure.

========================== ===================================================================== ==================================================================
item                       figure                                                                cause
========================== ===================================================================== ==================================================================
partition setup            -19.6 ps at SS, 21 endpoints (b18)                                    ``out_ready`` came straight from the top's slice flop to the output
                                                                                                 FIFO's clock-gate clone enables. Commit 9c23083 registers it in
                                                                                                 the partition, not yet run.
partition routing          3 router violations: 2 M3 spacing to the supply at the macro row's    left by the detailed router; no repair step runs after detailed
                           top edge, 1 M4 spacing beside ``g_bank[1].g_macro[2]`` (b18)          routing
top setup                  -83.8 ps at SS, 238 endpoints (t16)                                   ``egr_chN_ready`` into the egress slices' clock-gate enables, which
                                                                                                 the tree clocks early. Commit 9c23083 makes it a data select.
top hold                   -52.4 ps at FF in ``func``, 1,827 endpoints; -324 ps at SS in the     scan-in paths between ingress registers, repaired on estimated
                           scan modes (t16)                                                      wires; ``rst_axi_n`` into its synchronizer, which is clocked
                                                                                                 through the test-mode clock mux in the scan modes
top clocks                 port-register skew 127.7 ps (SS), 102.5 (TT), 87.5 (FF) against 50;   the egress registers stand late against the mean arrival; the
                           clock-pin slew 80.7 ps at TT on 39 pins against 60 (t16)              top's clock distribution is being redesigned
top electrical             0.336 ns slew at ``u_error_log.place_record[98]/D`` against 0.32 at   one net of the error log, longer after extraction; no repair step
                           SS (t16)                                                              runs after detailed routing
top levels                 the partition's run b18 ends OPEN                                     the partition items above
top IR drop                6.02% VDD and 5.67% VSS against 1.8% (t16, estimate)                  each partition's current is drawn at one node in its middle band,
                                                                                                 which has no supply pin (:doc:`power_grid`); the top's own cells
                                                                                                 read up to about 20 mV (2.9%)
flat timing                setup -99.7 ps, hold -52.4 ps and -318.4 ps across the hierarchy      the top's misses above; setup is 16 ps worse, because the egress
                           (t14 with b17)                                                        gate enables are timed against the partitions' real clock arrival
port skew across levels    138.4 ps (SS), 117.4 (TT), 105.0 (FF) from the mean, against 50       worst from ``u_egress.in_ready`` of channel 0 into the partition's
                           (t14 with b17)                                                        output FIFO gate clones, clocked 165.5 ps apart at SS
IR maps                    the top's per-rail maps exist only before any hot-spot fix (t14)      no hot-spot fix at the top yet
========================== ===================================================================== ==================================================================

Three mutants survive the top's bench in run tests_top_mut2 (28 of 30 and 19 of 20 caught, above the bars): an early response to a ``MODE`` write, a reset register of channel 0's pipeline stage stuck inactive, and ``axi_rdata`` loading on write answers. :doc:`verification` gives the reason no port check can see each of them.

Not run
-------

* The release run: ``make signoff`` from a clean checkout at the release commit, ``make handoff`` on its output, and ``signoff run --release`` at either level.
* Synthesis, the back end and a whole sign-off on the RTL of commit 9c23083.
* A hand-off from a real ``make signoff`` record. The test above used an assembled one.
* An abstract and a timing model of ``brockville_ecc`` itself. The flow writes them only for the partition.
* Scan test patterns. Only the shift test of ``make own-checks`` exists, and no stuck-at pattern set is delivered.
* A current-density check. Sign-off writes the current of every grid segment and judges none, and no own check reads them.
* The clock-path slew item of ``own-targets``, which is not applicable while no SDC sets a clock-path limit.
* The IR drop of the top with each partition's current spread over its supply pins.

This page will be brought up to date after the release run, with its run name, commit, verdicts and the manifest of ``build/handoff``.
