Top placement
=============

The top is placed with the four partitions as hard macros, from the abstract LEF and the SS timing model written from the placed partition (``make abstract``, one corner per session, without derates or drivers). The die is 620.35 x 168.48 um: the west region is 45.36 um, the partitions 133.92 um square with 11.664 um channels, and the south and north strips 17.28 um. Ingress and egress pins stand straight under and over the partition pins that they feed. Timing is at SS with ideal clocks, as for the partition.

The top's own synthesis, with the partitions as black boxes, gives 26,141 cells with the four partitions and two ``fakeram_256x64``, of which 9,184 are flops behind 49 clock gates, against the 30,000 of the limits. Placement brings it to 32,492 cells with port, tie and repair buffers.

Runs
----

============================================ ======== ========= ======= ========================================
run                                          WNS (ps) TNS (ps)  cells   worst path
============================================ ======== ========= ======= ========================================
t01 first placement, partitions 138.24 um    -253     -25,266   31,850  ``u_core_reset_sync.stage[1]`` fanout
t02 partitions 133.92 um                     -431     -27,928   31,850  ``u_core_reset_sync.stage[1]`` fanout
t03 RTL with reset pipelines, tag bit case   -42      -322      32,492  ``u_error_log`` into the log macro
t04 SLVT free for setup repair               -39      -163      32,487  ``u_error_log`` into the log macro
t05 RTL with the log write data registered   -71      -753      32,913  ``u_register_file.pulse`` to ``log_memory_write_data``
============================================ ======== ========= ======= ========================================

In t01 and t02 nearly every failing path started at the core reset synchronizer, whose output reached every top register across the die in one cycle:

.. code-block:: none

   Startpoint: u_core_reset_sync.stage[1]$_DFF_P_
   Endpoint: cfg_mode[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        2     2    84    84 v u_core_reset_sync.stage[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        ... 11 buffers along the south strip, then 7 more to the register near u_channel3
                       -431   slack (VIOLATED)

The RTL now gives each region its own reset pipeline register (``reset_pipeline``) and carries the signals between the west region and the far channels through pipeline registers (``pipeline_stage``). With ``ENTRIES`` = 128 each partition ties bit 7 of both egress tags low, so the egress slices' copies of those bits had no timing arc; the top's SDC holds the partition pins at 0 by case analysis, with the reason beside it.

Remaining paths
---------------

At t04 two groups of paths failed:

.. code-block:: none

   u_log_memory.u_macro0/wd_in[16] (fakeram_256x64)  920.00  958.95  -38.95 (VIOLATED)
   u_channel3/scan_in[0] (ecc_channel)               927.91  943.29  -15.38 (VIOLATED)

The first started at ``u_error_log.last_channel[0]``: the round-robin choice, 13 gates deep, selected the record that went straight to the macro's write data through the BIST multiplexer, over about 150 um of wire. The second is ``scan_in[24]`` from the west edge to ``u_channel3``, about 600 um, within the 30% input budget of functional mode.

At t05 the RTL registers the log write data (``log_memory_write_data``) ahead of the macro. The worst path now runs from ``u_register_file.pulse``, the AXI request pulse, through the choice between a log read and a record write, about 20 gates, into that register (-71 ps). The choice needs one more register stage, or a simpler decision in that cycle, in ``error_log``.

Global routing of t05 (M2 to M7, ``make brockville_ecc-congestion``) ends without overflow, at 13.1% usage and 450,113 um of wire.

.. image:: brockville_ecc_place.png

.. image:: brockville_ecc_density.png

Not yet checked: hold (ideal clocks), detailed routing and IR drop; the partition views come from placement, so the partitions' clock latency is not in them yet.

Runs t05 and t06
----------------

In t05 the write data of the log macros went through a new write register, but the register's load enable still came from the grant, and the grant from the LOG_DATA0 take: ``u_register_file.pulse`` to ``log_memory_write_data`` was about 20 gates and missed by 71 ps. For t06 the record is chosen by the round robin from registered state alone, the take and the BIST start only gate the grant, and the write register loads whenever a record waits. The next path was the log count, whose increment and decrement now come from registers that hold the count's neighbours.

====== ======== ======== ======== ======= ==================================================
run    WNS (ps) TNS (ps) hold     cells   worst path
====== ======== ======== ======== ======= ==================================================
t05    -70.7    -752     +3.0     32,913  ``u_register_file.pulse`` to ``log_memory_write_data``
t06    -17.0    -37.3    -0.8     33,045  an ICG enable in the west region, then ``scan_in[24]`` to ``u_channel3``
====== ======== ======== ======== ======= ==================================================

Both hold figures are with ideal clocks and are repaired after the clock tree. The ``scan_in`` path is a functional-mode view of a test input that crosses the die, within its 30% budget in the test modes.
