Integration notes
=================

Brockville-ECC is delivered as one hard block, ``brockville_ecc``, of 620.35 x 168.48 um. It is placed along the PHY with its south edge toward the four memory controllers of a stack eighth and its north edge toward the fabric, so a chip with eight stacks holds 64 instances. The ports and registers are specified in :doc:`interface`, and the floorplan and budgets behind these notes in :doc:`plan`.

Hand-off views
--------------

Every view is taken from one clean run, in which ``make`` builds the block from its checkout.

=============== ===================================================================
view            contents
=============== ===================================================================
GDS             the layout of ``brockville_ecc``
LEF             the abstract, with pins and routing obstructions
Liberty         the timing model at SS, TT and FF
netlist         the final Verilog netlist
SPEF            the parasitics of the final layout
SDC             the constraints of each mode (``func``, ``scan_shift``, ``scan_capture``)
=============== ===================================================================

The abstract and timing model of the partition ``ecc_channel``, the description of the power grid and the per-rail IR maps are handed over with them. Each partition timing model comes with the mean clock latency of the partition's registers behind its clock pin (``ecc_channel_CORNER.latency``), which the top's clock tree allows for. The SRAM macros have typical-only models, so any Liberty figure that passes through a macro is an estimate.

Pins
----

=========== ===============================================================================
edge        pins
=========== ===============================================================================
south       ``ing_chN_*``, ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` under ``u_channelN``, and ``clk`` and ``rst_core_n`` near the middle
north       ``egr_chN_*`` above ``u_channelN``
west        ``axi_clk``, the AXI4-Lite ports, ``rst_axi_n``, ``test_mode``, ``scan_en``, ``scan_in[39:32]`` and ``scan_out[39:32]``
=========== ===============================================================================

The channels run from 0 in the west to 3 in the east, and each channel's ingress and egress pins lie within the width of its partition. The LEF gives the position of every pin.

Inside the block the partitions route M1 to M6 and leave three horizontal M6 bands, a third of each partition's height, to the top's buses. The top routes signals up to M7, and M8 and M9 carry the supply mesh over the whole block, so no chip routing over the block is planned for.

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz and must be divided from ``clk`` outside the block with its rising edges aligned to rising edges of ``clk`` at the pins. The block's constraints time the crossings between the two as synchronous paths, so any skew between the clocks at the pins counts against those paths and must be included in chip timing. In the scan modes ``clk`` runs at 100 MHz and the AXI domain is clocked from it, and ``test_mode`` and ``scan_en`` must be low in functional operation.

Resets
------

Both resets are asynchronous and active low at the pins, may be asserted in any order and may overlap.

=============== ========================= ======================================
reset           held low for at least     must be reset together with
=============== ========================= ======================================
``rst_core_n``  32 ``clk`` cycles          the four memory controllers
``rst_axi_n``   16 ``axi_clk`` cycles      the AXI master
=============== ========================= ======================================

A core reset sends the release pointers back to tag 0, and the controllers must restart with all their credits. An AXI reset abandons a transaction in progress without a response. ``ing_chN_ready`` rises within 8 cycles after ``rst_core_n`` rises, and the slave accepts a transaction within 4 ``axi_clk`` cycles after ``rst_axi_n`` rises.

Power grid
----------

The grid is designed for a bump array at 50 um pitch, VDD and VSS alternating in a checkerboard, and each bump taken as a 16 um pad whose M9 straps are the feed points. This pad size is the specification's assumption. The chip's bump map must match this pitch and pattern over the block, and the IR results hold only for pads of at least this size.

Memory controller
-----------------

The rules are given in Tags and credits and in Input checks in :doc:`interface`. In short, the controller must:

- start after reset with 128 credits and issue tags in order from 0, wrapping from 127 to 0, only while it holds a credit
- send even tags on pseudo-channel 0 and odd tags on pseudo-channel 1
- present a granule only in a cycle in which ``ing_chN_ready`` is high at the pin
- take back one credit per count on ``ing_chN_release``, in tag order, and reuse a tag no earlier than the cycle after its count appears
- encode with symbol j as the coefficient of x^(35-j), as in the example codeword

A granule that is dropped by an input check returns no credit, and the release then stops at its tag until the controller and the core domain are reset together. Memory BIST keeps the release pointer, so after a test the controller continues with the tag that follows the last one released.
