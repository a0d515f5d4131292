Flow checks and the CI run
==========================

CI calls ``flow/ci_place.sh``. It builds the partition through placement and its views, synthesizes the top, and then runs three groups of checks. Each was run once on a bad input and failed there.

=========================== =================================================== =================================================
check                       holds                                               bad input and what failed
=========================== =================================================== =================================================
``flow/ci_checks.tcl``      every mode's SDC reads without a warning            an extra ``set_input_delay`` on ``no_such_port``:
                                                                                ``FAIL sdc_func 1 warnings``
                            no endpoint or input is unconstrained (check_setup) output delays of ``out_lane*`` left out:
                                                                                ``FAIL constrained_func`` (532 endpoints); input
                                                                                delays of ``rst_n cfg_mode* mbist_start`` left
                                                                                out: ``FAIL constrained_func 9 findings``
                            macros placed, fixed, inside, apart; legal cells    a macro moved onto its neighbour:
                                                                                ``FAIL macros``, ``FAIL legal_placement DPL-0033``
                            every supply pin on its net, grids in one piece     one buffer's ``VDD`` disconnected:
                                                                                ``FAIL supply_pins 1``
``flow/check_floorplan.tcl`` utilization, halos, pin sides, spacing and order,  the same database with a pin moved off the south
                            macro row and orientation, bands, layers, chains    edge and one ``SI`` cut: ``FAIL halos``,
                                                                                ``pin_sides``, ``pin_order``, ``macros``,
                                                                                ``scan_chains``
``signoff run --early``     constraints and taps of both levels                 see below
=========================== =================================================== =================================================

Two checks failed on the real design before anything was planted:

- ``supply_pins``: 4,318 supply pins off their net after placement. The port, tie and repair buffers added since the grid had no supply connection. ``flow/place.tcl`` now runs ``global_connect`` before it writes the database.
- ``pin_spacing``: at the top, ``clk`` and ``rst_core_n`` sat on two of ``u_channel1``'s ingress pins at the middle of the south edge, and global routing stopped with ``GRT-0080 Invalid pin placement``. Both pins now enter at the channel between ``u_channel1`` and ``u_channel2``.

Two findings of the constraint check were the tools' and not the design's, and the check allows for them. OpenSTA passes no clock through an ICG whose ``SE`` is held at 1, so in shift mode it called 10,506 endpoints behind clock gates unclocked; the check times those gates with ``SE`` low, which gives the same edges. The reset pins have no input delay by design and are bounded by ``set_max_delay``; the check accepts an input or endpoint that such a bound covers, and an input that reaches no register in the mode (``axi_clk`` behind the test clock mux).

Early sign-off
--------------

The first early run of the partition failed ``sdc`` on every port, because its limits have no port budgets: ``no [[timing.port]] gives input_ns``. The partition's configuration now states them (50% each way, 70% outside for ``out_ready`` and the log ports, ``BUFx4_ASAP7_75t_R`` and 4 fF), and ``clk`` has its driving cell. The first early run of the top failed ``constrained``: the eight egress slice flops behind ``out_lane*_tag[7]`` had no timing arc, since the partition ties those bits low with ``ENTRIES`` = 128. Both levels now end with ``SIGNOFF PARTIAL`` and every judged check passing.

.. code-block:: none

   PASS  exceptions   3 of 3 items passed, 36 s
   PASS  constrained  26 of 26 items passed, 36 s
   PASS  sdc          29 of 29 items passed, 38 s
   SIGNOFF PARTIAL ecc_channel (not signed off): 5 passed; ...

Run time
--------

From an empty build folder on 8 threads, the CI run took 334 s: 151 s to the placed partition, its views and the top's synthesis, then the checks and both early runs (about 40 s each). Its figures equalled those of the earlier builds (``wns_ps -6.9 tns_ps -6.9 hold_ps -7.8 cells 36019``), so the stages repeat on a pinned thread count.
