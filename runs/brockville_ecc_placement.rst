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
============================================ ======== ========= ======= ========================================

In t01 and t02 nearly every failing path started at the core reset synchronizer, whose output reached every top register across the die in one cycle:

.. code-block:: none

   Startpoint: u_core_reset_sync.stage[1]$_DFF_P_
   Endpoint: cfg_mode[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        2     2    84    84 v u_core_reset_sync.stage[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        ... 11 buffers along the south strip, then 7 more to the register near u_channel3
                       -431   slack (VIOLATED)

The RTL now gives each region its own reset pipeline register (``reset_pipeline``) and carries the signals between the west region and the far channels through pipeline registers (``pipeline_stage``). With ``ENTRIES`` = 128 each partition ties bit 7 of both egress tags low, so the egress slices' copies of those bits had no timing arc; the top's SDC holds the partition pins at 0 by case analysis, with the reason beside it.

Remaining paths at t04
----------------------

.. code-block:: none

   u_log_memory.u_macro0/wd_in[16] (fakeram_256x64)  920.00  958.95  -38.95 (VIOLATED)
   u_channel3/scan_in[0] (ecc_channel)               927.91  943.29  -15.38 (VIOLATED)

The first starts at ``u_error_log.last_channel[0]``: the round-robin choice, 13 gates deep, selects the record that goes straight to the macro's write data through the BIST multiplexer, over about 150 um of wire. Registering the write data ahead of the macro in ``error_log`` would remove it. The second is ``scan_in[24]`` from the west edge to ``u_channel3``, about 600 um, within the 30% input budget of functional mode.

Global routing of t03 (M2 to M7, ``make brockville_ecc-congestion``) ends without overflow, at 13.3% usage and 455,929 um of wire. M6, which over the partitions is open only in their bands, is at 10.9%.

.. image:: brockville_ecc_place.png

.. image:: brockville_ecc_density.png

Not yet checked: hold (ideal clocks), detailed routing and IR drop; the partition views come from placement, so the partitions' clock latency is not in them yet.
