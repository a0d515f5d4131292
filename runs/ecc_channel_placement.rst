Partition placement
===================

These runs took ``ecc_channel`` from the synthesized netlist through scan, floorplan, power grid and placement (``make ecc_channel-place``, 8 threads). Timing is at SS with the scan flops, the clock gates, 5% derates, 30 ps of setup uncertainty and ideal clocks, in the functional SDC. The flow frees ``scan_en`` so that it gets a buffer tree, and times it over ten cycles.

First placement and scan_en
---------------------------

The first placement (``ENTRIES`` = 256, die 138.24 um) repaired only slew and capacitance. Its worst path was ``scan_en``, which ``repair_design`` had buffered as a chain along the wire:

.. code-block:: none

   u_decoder_pc1.syndrome_data[78]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  890.07 1810.64 -920.57 (VIOLATED)
       48   63.5   54.6   56.1  618.5 v wire1969/Y (BUFx24_ASAP7_75t_R)
       52   65.4   54.5   82.5  701.0 v wire1865/Y (BUFx24_ASAP7_75t_R)
       ... 16 more BUFx24 in series

Without ``scan_en`` the worst path was -59 ps: ``log_valid`` to its west-edge pin and ``out_ready`` into the output FIFO. We added a fanout bound of the flow's own (24) ahead of ``repair_design``, so that wide nets become trees, and ``repair_timing`` with 10 ps of margin, SLVT allowed. The ``scan_en`` tree is now eight levels deep, about 1 ns, well inside the 5 ns that capture mode gives it.

Where the output FIFO goes
--------------------------

The plan puts the release logic, the scoreboard and the output FIFO north of the macro row. Left free, the placer put the decoders south-west and south-east as planned, but the FIFO under the row in the middle, so that 534 wires ran back north between the banks to the egress pins. We tried two region guides (``INCLUSIVE`` regions on the named registers) and routed each placement globally (``make ecc_channel-congestion``, M2 to M6, the bands closed).

=================================== ======== ======== =============== ================ ==========
run                                 WNS (ps) TNS (ps) GR overflow     wire length (um) decision
=================================== ======== ======== =============== ================ ==========
p02 no guide                        +9.7     0        0               439,453
p03 FIFO, release, scoreboard north -9.7     -9.7     75,653          802,020          dropped
p04 FIFO head registers north       +1.4     0        0               416,113          kept
=================================== ======== ======== =============== ================ ==========

With everything north, the strip above the row (about 25 um tall) overflowed on every layer (M3 35,925, M5 28,504). With only the 534 head registers (``out_lane*``) held north, next to their pins, the rest of the FIFO settled in the gap between the banks at the height of the row, and the release logic and scoreboard moved south, next to the input checks and the decoder outputs that set and test them. That placement is the shortest of the three. The strip north of the row is now nearly empty apart from the head registers (see the picture), which is area the row position costs.

ENTRIES = 128 and the current placement
---------------------------------------

With ``ENTRIES`` = 128 the first synthesis gave 4,752 um2 of cells, so the die went from 138.24 to 133.92 um (488 rows) for 48% at the end, and the row to 73.44 um (54.8% of the height).

.. code-block:: none

   wns_ps -6.9 tns_ps -6.9 hold_ps -7.8 cells 36019 cell_area_um2 5435.1
   has_room$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  923.44  930.32   -6.89 (VIOLATED)
   Total overflow 0, usage 28.21%, total wirelength: 374548 um

The one failing endpoint starts at ``out_ready``, which has 300 ps inside the partition, and ends at the output FIFO's ``has_room`` flag (``ecc_output_fifo``). SLVT had been meant for setup repair, but the flow's ``dont_use`` list was only ever added to, so repair never saw it. With SLVT released for ``repair_timing`` alone (p06), 26 cells took it and the flag met timing:

.. code-block:: none

   wns_ps 10.3 tns_ps 0.0 hold_ps -7.8 cells 36016 cell_area_um2 5434.7
   R 30791 85.49%   L 5199 14.44%   SL 26 0.07%

Utilization is 44.8% at placement (cells, taps and macros over the core), with the tree and hold buffers still to come. The eight chains hold 834 or 835 flops each. A second build from an empty folder gave the same figures.

.. image:: ecc_channel_place.png

.. image:: ecc_channel_density.png

Blue is a macro, red a flop, green logic, cyan a buffer or inverter and grey a tap; the yellow frames are the reserved M6 bands. The density picture shades 2.7 um bins from dark teal (below 10%) to red (90% and over).

Not yet checked: hold (ideal clocks), detailed routing and IR drop.
