Release run r1
==============

Run r1 is release 1.0: one ``make signoff THREADS=7`` on a clean clone of commit d60e2cd whose ``build/`` was an empty folder, then ``make handoff``. It rebuilt both levels from RTL through the ECO stage, ran ``signoff`` on each and then the project's own checks. The run took 4 h 06 min, from 10:04 to 14:10 UTC.

The checkout's ``make handoff`` at d60e2cd still read the flow's ``8_final`` layout as the final one, which the ECO stage had replaced, so the views were collected by ``make handoff HANDOFF_COMMIT=d60e2cd RUN=r1`` at commit da54a15, whose changes since d60e2cd are in the hand-off scripts and in the two lines below that judge a step's verdict (:doc:`../doc/integration`, Hand-off views).

Same layouts as before
----------------------

With the thread count pinned, the flow repeats itself exactly. r1's ``8_final`` of the partition and ``9_eco`` of both levels are byte for byte the DEF of build b20 after ECO e3 and of build t21 after ECO e6, which were made stage by stage in another checkout:

.. code-block:: none

   68f43160b90ee694ddaabdac7b12c4ad  r1 ecc_channel/8_final.def    = b20
   a4d48d7738500cd087b9b88d5aa6527d  r1 ecc_channel/9_eco.def      = b20 after e3
   42db4176be3eae1916735d7c8cf81c75  r1 brockville_ecc/9_eco.def   = t21 after e6

So every figure of r1 equals that of sign-off runs b22 and t23 on those layouts.

Steps and stage times
---------------------

================================ ======== ======= ==============================================
step                             seconds  threads outcome
================================ ======== ======= ==============================================
``ecc_channel`` RTL to views     4,875    7       passed (detailed route 2,513 s, ECO 1,162 s)
``brockville_ecc`` RTL to ECO    4,902    7       passed (detailed route 1,818 s, ECO 1,102 s)
sign-off, ``ecc_channel``        954      7       SIGNOFF PASS, 29 checks
sign-off, ``brockville_ecc``     2,659    7       SIGNOFF OPEN, 29 checks pass, ``ir`` open
own checks                       1,387    4       three of seven failed (below)
================================ ======== ======= ==============================================

The flow's stages took 9,776 s in all (``build/signoff_times.txt`` lists each). ``make signoff`` ended with

.. code-block:: none

   signoff: FAIL: signoff-ecc_channel signoff-brockville_ecc own-checks (6 of 6 steps recorded), see build/signoff_run/

and the partition does not belong in that list. ``checks/signoff_step.sh`` compared sign-off's whole verdict line, which goes on to name the design (``SIGNOFF PASS ecc_channel: 29 passed; ...``), with ``SIGNOFF PASS``, so it took the partition's pass for a failure. Commit da54a15 compares the verdict's first two words in the step, in the target's summary and in ``make handoff``, which would also have refused r1's record. On r1's own record the corrected summary lists only ``signoff-brockville_ecc`` and ``own-checks``.

Sign-off
--------

The partition (954 s on 7 threads):

.. code-block:: none

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       16 of 16 items passed
   figures: bench_egress_gbps=256 bench_latency_cycles=12 synth_cells=33899 die_area_um2=17935 core_area_um2=17361
     cell_area_um2=5915.3 wire_length_um=3.2433e+05 power_mw=94.842 period_ns=1 setup_slack_ns=0.03038
     hold_slack_ns=0.00213 timed_endpoints=52508 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (2,659 s on 7 threads):

.. code-block:: none

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.0381 % (at most 1.8), 35.3 mV at u_channel2 (403.488, 83.704) [open: tool: ...]
         fail drop/VSS: 4.6514 % (at most 1.8), 32.6 mV at u_channel3 (549.072, 83.32) [open: tool: ...]
   PASS  slack        54 of 54 items passed
   PASS  clocks       18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: bench_egress_gbps=256 bench_latency_cycles=12 synth_cells=34151 die_area_um2=1.0452e+05
     core_area_um2=1.0282e+05 cell_area_um2=7553 wire_length_um=3.9531e+05 power_mw=419.87 period_ns=1
     setup_slack_ns=0.009623 hold_slack_ns=0.001534 timed_endpoints=97185 exceptions=10 excepted_endpoints=8
   SIGNOFF OPEN brockville_ecc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The partition's release run, ``signoff run signoff/ecc_channel.toml --release -j 4 --out build/signoff_release/ecc_channel`` on r1's build (1,455 s), with ``"release": true`` in its report:

.. code-block:: none

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ecc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made, because its ``ir`` item is open.

Own checks
----------

Four-state, scan shift (8 chains of 834 or 835 flops in the partition, 40 at the top, 8 of them of 1,441 or 1,442), memory BIST on the final netlists (1,297 cycles in the partition, within 2,580 at the top) and the port-gate check passed. Three failed:

.. code-block:: none

   mode          corner   setup (ps)    hold (ps)  unannotated  verdict
   func          SS             12.0         26.2            0  met
   func          FF            190.2          1.5            0  met
   scan_shift    SS           5995.3         26.3            0  met
   scan_shift    FF           6343.4         -0.4            0  negative_slack
   scan_capture  SS           5012.3         26.2            0  met
   scan_capture  FF           5936.3          0.9            0  met
   FLAT TIMING FAIL
   FAIL  port skew        flat SS    +53.0 ps from the mean 435.1 at gen_channel[0].gen_west[0].record[44]$_DFF_P_, 14035 registers
   FAIL  port skew        flat TT    +53.2 ps from the mean 337.7 at gen_channel[0].gen_west[0].record[44]$_DFF_P_, 14035 registers
   FAIL  port skew        flat FF    +55.4 ps from the mean 283.3 at gen_channel[0].gen_west[0].record[44]$_DFF_P_, 14035 registers
   pass VDD top cells   12.10 mV  1.73%  at (619.218, 108.810) PHY_EDGE_ROW_398_6_Right_1014
   FAIL VDD u_channel3  18.99 mV  2.71%  at (513.384, 108.764) ir_sink/u_channel3/211
   pass VSS top cells   11.63 mV  1.66%  at (326.970, 85.860) clkstruct_root
   FAIL VSS u_channel0  20.13 mV  2.88%  at (143.940, 102.980) ir_sink/u_channel0/660
   IR SPREAD FAIL

SLVT (0.25% and 1.39%), the partition's utilization (47.60%) and the channels (11.664 um) passed within ``own-targets``, which fails on the flat port skew. Where the flat port skew comes from is in :doc:`../doc/release` (Open items).

Hand-off
--------

``make handoff HANDOFF_COMMIT=d60e2cd RUN=r1`` took 31 s:

.. code-block:: none

   handoff: run 'r1' at commit d60e2cd: ecc_channel PASS, brockville_ecc OPEN
   handoff: note: not signed off; the manifest carries each level's verdict
   handoff: 24 files copied
   handoff: GDS: the top's GDS holds 4 instances of ecc_channel equal, cell by cell, to the partition's GDS (128 cells
     below it); 123 standard cells carry each shape twice in the top's GDS, from both streams
   handoff: views: LEF size, supply pins VDD, VSS and the M6 bands agree with the database; Liberty, netlists, SPEF and SDC read
   handoff: manifest of 33 files, run 'r1', commit d60e2cd, verdicts {'ecc_channel': 'PASS', 'brockville_ecc': 'OPEN'}

``make handoff-planted`` then saw each of its 11 plants refused on r1's views (``handoff-planted: every plant failed as it should``). Before r1, the same scripts were tried on the databases of b22 and t23, where the grid description first refused every feed point: its own copy of the bump array still had the old pads half a pitch from the corner. It now reads the array from ``flow/bump_array.tcl``, which ``flow/bumps.tcl`` also uses, and ``make bumps`` writes the committed feed points unchanged.

IR maps at 1.25 times the current
---------------------------------

The maps are those that ``make handoff`` drew from r1's sign-off voltages (``flow/ir_map.py``), scaled to 1.25 times the power-virus current. The top's maps show sign-off's one-node model of the partitions' current. The maps from before the hot-spot fixes (runs b18 and t16) are in :doc:`brockville_ecc_ir`.

======================================= ================ ================
map                                     measured (mV)    at 1.25 times
======================================= ================ ================
r1 ``ecc_channel`` VDD                  3.56 (0.51%)     4.45 (0.64%)
r1 ``ecc_channel`` VSS                  3.51 (0.50%)     4.39 (0.63%)
r1 ``brockville_ecc`` VDD               35.27 (5.04%)    44.08 (6.30%)
r1 ``brockville_ecc`` VSS               32.56 (4.65%)    40.70 (5.81%)
======================================= ================ ================

.. image:: ecc_channel_ir_VDD_r1.png

.. image:: ecc_channel_ir_VSS_r1.png

.. image:: brockville_ecc_ir_VDD_r1.png

.. image:: brockville_ecc_ir_VSS_r1.png

The routed top (``runs/brockville_ecc_route.png``, ``flow/layout_image.py`` on r1's ``9_eco.gds`` with M5, M6 and M7):

.. image:: brockville_ecc_route.png

Not run
-------

``signoff run --release`` at the top, whose IR item is open. The run was not repeated, so its exact repetition of b20 and t21 rests on one machine and one thread count.
