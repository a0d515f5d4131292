Brockville-ECC design plan
==========================

Brockville-ECC sits on the return path of an HBM4 stack, between four memory controllers along the PHY and the accelerator's fabric. Each controller hands it the raw codewords of one channel's two pseudo-channels on the south edge. The block corrects them with a Reed-Solomon decoder, merges the memory's on-die severity code into a status, puts the granules back in tag order and passes them to the fabric on the north edge. Software controls and observes it through an AXI4-Lite port on the west edge. Together with :doc:`interface`, which gives everything that is seen at the ports and registers, this plan is the specification of the block.

The clock rate follows from the memory. A pseudo-channel returns a 288-bit codeword on 36 pins at 8 Gb/s, which is one codeword per cycle at 1.0 GHz. A channel therefore delivers two granules per cycle, and 2 granules x 32 bytes x 1 GHz gives 64 GB/s per channel. The four channels of one block carry 256 GB/s, an eighth of a stack, so the chip's eight stacks need 64 instances.

The block is built in ASAP7 and runs at 1.0 GHz at the SS corner (0.63 V, 100 C). Four identical partitions each serve one channel. The top holds the pin registers, the register file, the counters, the error log and memory BIST.

Levels and names
----------------

=========== ================== ===========================================
level       module             instances
=========== ================== ===========================================
partition   ``ecc_channel``    ``u_channel0`` to ``u_channel3``, west to east
top         ``brockville_ecc`` one
=========== ================== ===========================================

The partition is hardened once and placed four times. Both levels are signed off under their module names, in the modes ``func``, ``scan_shift`` and ``scan_capture``, at the kit's SS, TT and FF corners. The clocks are ``clk`` and ``axi_clk``, and the partition uses ``clk`` only. Setup is met at SS, and hold is checked at FF as well.

Partition pipeline
------------------

Each pseudo-channel has its own decoder, and each decoder writes one bank of the completion buffer. Cycles are counted from the cycle in which a granule is presented at the ingress pins.

===== ================= ===========================================================================================
cycle stage             work
===== ================= ===========================================================================================
0     ingress register  The top's register in the south strip captures the pins. Its valid flop is reset, and both the valid and the payload are clocked in every cycle.
1     partition input   The input register takes the codeword, severity, tag and the channel's correction mode.
2     syndrome          S0 to S3, each bit an XOR of about half the codeword. The tag checks run alongside and reserve the entry.
3, 4  key equation      Peterson's direct solution for t = 2 (determinant, GF inverse, locator coefficients, error count).
5     Chien search      Root test at all 36 positions.
6     Forney            Error values and the verdict.
7     correct and merge Data bytes corrected and the severity merged into the status, into the register that drives the bank's write pins.
8     write             The bank samples the write at the end of the cycle, and the entry's valid bit is set on the same edge.
9     release           Release check and pointer advance. The read address is sampled at the end of the cycle, one edge after the write.
10    read              Macro data (218 ps clock to output, an estimate from the typical-only model), lane swap, into the output FIFO.
11    FIFO head         The registered head of the output FIFO is at the partition outputs and is popped by ``out_ready``.
12    egress pins       The top's egress slice drives the pins.
===== ================= ===========================================================================================

The data bytes ride along the decoder in flops, since the correction needs them only in cycle 7. Cycles 0 to 8 never stall, because flow control is left to the credits. A granule that is the oldest outstanding one in its channel reaches the egress pins 12 cycles after it was presented, against the specification's 16. The four spare cycles leave room for another stage should a path need one.

The code
--------

The code is RS(36,32) over GF(2^8), so 32 data bytes carry four check bytes and any two symbol errors are corrected. The exact code, the verdicts, the severity merge and the modes are given in Code and correction in :doc:`interface`. The symbol order is stated there with a worked example, because the two natural readings (symbol j as the coefficient of x^j or of x^(35-j)) give different codes, and a reference model and RTL that agreed with each other could still reject the controller's data.

For t = 2 the key equation has a closed form, so we solve it directly in two cycles instead of iterating Berlekamp-Massey. The correction mode is sampled with each granule and travels with it, so a write to ``MODE`` never splits a granule. Mode 1 (detect) reports errors without touching the data, which is what we want when characterizing a stack. Mode 2 (bypass) takes the decoder out of both the data and the status, so during bring-up a fault in the decoder, or a controller that encodes with the other symbol order, can be told apart from a memory fault. Mode 3 behaves as mode 0 to avoid an undefined setting.

Completion buffer, scoreboard and credits
-----------------------------------------

The completion buffer of a channel holds ``ENTRIES`` granules in two banks. ``ENTRIES`` is 128, chosen at the first synthesis (see Sizes below). Tag t lies in bank t[0] at row t[6:1]. The controller sends even tags on pseudo-channel 0 and odd tags on pseudo-channel 1, so each bank has one writer, its pseudo-channel's decoder, and one reader, the release logic. A bank is four ``fakeregfile_128x64`` macros side by side, which gives the 256 data bits of a granule.

The scoreboard keeps three things per entry in flops: a reserved bit, a valid bit and the two status bits. The reserved bit is set when the granule passes the input check in cycle 2 and cleared at its release. The valid bit is set in cycle 8 together with the write and is also cleared at release. The duplicate check tests the reserved bit, which covers the six cycles that a granule spends in the decoder. A check on the valid bit alone would pass a second copy of a tag whose first copy is still in the decoder, and the stale copy would then be released a lap later.

The release pointer ``head`` is the next tag to release. In cycle 9 the release check reads the valid bits of ``head`` and ``head + 1``, which always lie in different banks, releases zero, one or two granules and advances ``head`` in the same cycle. It releases only while the output FIFO has a free place. Lane 0 carries the older granule, so the read data is swapped when ``head`` is odd.

Every entry is one of the controller's credits. A release count passes through two registers, the partition's ``in_release`` and the top's ``ing_chN_release``, so the controller sees it two cycles after the read is issued and may reuse the tag in the following cycle. Counted from its first presentation in cycle 0, a tag is released in cycle 9 at the earliest, its count is at the pins in cycle 11, and it can be presented again in cycle 12. The new copy reaches its input check two cycles later and its bank eight cycles later, long after the old copy was read. A credit therefore goes round in 12 cycles, and 24 credits would carry the full rate. The rest of the buffer absorbs egress stalls and one pseudo-channel running late against the other. A late pseudo-channel holds 2 x (delay + 12) tags outstanding, so 128 entries cover a delay of about 50 cycles, and 256 entries would cover about 115.

Output FIFO
~~~~~~~~~~~

The partition's output FIFO has three places, and each place holds one pair (one or two granules). The release counts free places, including the pair that is in the read stage. The size follows from the loop. A place taken by a release holds its pair for two cycles, one in the read stage and one at the FIFO head, where a pop frees it. The release sees the freed place one cycle later, so each place serves one pair every three cycles, and three places sustain one pair per cycle.

In ``func``, no input port may reach a clock-gate enable in the same cycle, because a gate's enable is checked against the gate's own clock, which comes earlier than its registers' clock, so a port path into an enable spends its budget twice. (Before this rule the enables of the FIFO missed setup by 19.6 ps at SS from ``out_ready`` in run b18, and those of the egress slices by 83.8 ps from ``egr_chN_ready`` in run t16.) (``scan_en`` drives every gate's test enable, which only the test modes use, at 10 ns.) The partition therefore registers ``out_ready`` and pops the FIFO head one cycle after the top raised it. The handshake between the partition and the top's egress slice has a ready latency of one cycle: a pair moves in cycle t when the FIFO head is valid in cycle t and the slice's ready was high in cycle t-1.

The egress slice of each channel holds three pairs: a main entry that drives the pins and two skid entries. A pair may still arrive in the cycle after the slice lowers its ready, so ready stays high only while the pairs held after this cycle, plus one that may arrive next cycle, plus one more, fit in three places. In the steady state with the fabric ready, the main entry holds one pair, one arrives in every cycle and ready stays high, so the slice passes one pair per cycle. When the fabric's ready falls, the slice takes at most two more pairs, which is the loop from its ready through the partition's register to the FIFO's pop. On the pin side the handshake is the ordinary one, and the pin's ready selects the main entry's next data. The clock gates of the slice open on the slice's own flops only (the main entry's gate while it holds a pair or while a pair may arrive), so neither the pin nor the partition's valid reaches a gate. After the fabric's ready returns from a stall with the slice full, the pins show no idle cycle, because the three held pairs leave in the three cycles before the next pair from the partition arrives.

The ingress payload registers at the top and the partition's input registers are clocked in every cycle. Their only enable would be the valid that arrives with the data at a port, and the valid flop beside them tells the logic behind whether the payload is a granule. The AXI slave's request registers open their gates on its registered ready, and the valid inputs select their data.

When the fabric lowers ready, the FIFO fills and the release stops. Valid entries then collect in the buffer until the controller runs out of credits and stops sending. Ingress flow control is thus carried entirely by the credits, and ``ing_chN_ready`` is low only in reset and during memory BIST.

The credit protocol and the release pipeline are model-checked, and :doc:`protocol` describes the models and what they leave out.

Top units
---------

=============================== ========================= ==============================================================================
unit                            clock                     contents
=============================== ========================= ==============================================================================
ingress registers               ``clk``                   8 x 299 bits in the south strip, each under the partition that it feeds, and the registers of ``ing_chN_ready`` and ``ing_chN_release``
egress slices                   ``clk``                   one three-pair register slice per channel (a main entry and two skid entries of two lanes), with a registered ready, in the north strip
AXI slave and register file     ``axi_clk`` and ``clk``   AXI4-Lite slave on ``axi_clk``, registers in the core domain
counters                        ``clk``                   six 32-bit saturating counters per channel, fed by per-cycle counts, with a snapshot per channel
error log                       ``clk``                   256 records of 128 bits in two ``fakeram_256x64`` macros, one record per cycle, in round-robin over the four channels
MBIST controller                ``clk``                   starts the four partition engines and its own engine on the log macros
clocks and resets               both                      reset synchronizers, test-mode bypasses, the test-mode clock mux of the AXI domain
=============================== ========================= ==============================================================================

A partition sends a 45-bit record for each granule that is not clean, and the top adds the channel and a timestamp. The handshake is credit based, with a one-cycle ``log_valid`` and a one-cycle ``log_ready``, so it works at any delay and the records can be pipelined across the channels to the far partitions. The two pseudo-channels of a partition take turns on each credit, so all eight pseudo-channels are served under steady errors.

Each partition reports its counts per cycle (0 to 2 granules, 0 to 4 symbols), because two granules and four corrected symbols can arrive in one cycle. A read of ``GRANULES`` copies the six counters of its channel into the snapshot and clears them in one core cycle, and the other five registers read the snapshot, so software can read them one at a time without losing counts.

Clocks, resets and modes
------------------------

============== ============= =========== ============================ ====================================================
mode           ``test_mode`` ``scan_en`` ``clk`` period               notes
============== ============= =========== ============================ ====================================================
func           0             0           1.0 ns                       ``axi_clk`` 2.0 ns
scan_shift     1             1           10 ns                        AXI domain on ``clk`` through the test mux, synchronizers bypassed
scan_capture   1             free        10 ns                        stuck-at capture, ``scan_en`` timed as an input
============== ============= =========== ============================ ====================================================

``clk`` enters on the south edge in the channel between ``u_channel1`` and ``u_channel2``, near the middle of the die, because the middle itself lies under ``u_channel1``'s ingress pins. ``axi_clk`` is a 500 MHz input on the west edge, divided from the core clock outside the block, with its rising edges aligned to those of ``clk`` at the pins. The constraints time the two clocks together and the crossings between them as synchronous paths, so any offset between the two edges at the pins comes straight off the crossings' hold margin at FF, and the integrator must hold it within the 8 ps of hold uncertainty. The top's clock structure brings the ``axi_clk`` registers to the ``clk`` registers' arrival (see Clock distribution).

Every AXI access becomes one request in the core domain, a pulse one core cycle long, at whichever phase of ``axi_clk`` it arrives. The core's answer stays in a register until the next request. A signal that lasts one ``axi_clk`` cycle spans two core cycles, and without this handshake a counter snapshot or a log read would act twice and a one-cycle result could be missed.

Both resets are asynchronous at the pins and pass through a two-flop synchronizer in their own clock domain. Every register behind them is reset synchronously, because the kit's scan flops have no asynchronous reset, and a clock gate in front of registers that must reset is forced open while the reset is asserted. The synchronizer drives only reset registers, one for the west region and one for each channel and pipeline stage position, so no reset net crosses the die in one cycle, and each partition registers its channel's reset once more locally. ``rst_core_n`` must be held low for at least 32 core cycles and ``rst_axi_n`` for at least 16 ``axi_clk`` cycles. In the core domain the reset takes two cycles through the synchronizer, one through the channel's reset register and one through the partition's local flop, the registers need one edge with reset asserted, and ``ing_chN_ready`` then falls through the partition's and the top's ready registers. That is about seven cycles, so 32 leaves a wide margin. The AXI domain needs about four of its cycles in the same way.

A reset of the core domain alone clears the buffers, the pipelines, the counters, the log and the register map, and sends the release pointers back to tag 0, so the controllers must be reset with it. A reset of the AXI domain alone clears only the slave, and traffic carries on, so the AXI master must be reset with it. The outcome at each port is given in Resets in :doc:`interface`.

Timing budgets
--------------

The port budgets are locked, and each is taken against the mean clock arrival at the port registers. The clocks carry an uncertainty of 30 ps for setup and 8 ps for hold. On-chip variation is 5%, and the macros, which have a typical Liberty view only, carry a 10% derate.

=========== =========== ========== =========== ========================
interface   clock       input      output      left inside the block
=========== =========== ========== =========== ========================
ingress     ``clk``     450 ps     450 ps      1,000 - 30 - 450 = 520 ps
egress      ``clk``     500 ps     500 ps      1,000 - 30 - 500 = 470 ps
AXI4-Lite   ``axi_clk`` 1,100 ps   1,100 ps    2,000 - 30 - 1,100 = 870 ps
=========== =========== ========== =========== ========================

The outputs to the controller, ``ing_chN_ready`` and ``ing_chN_release``, are registered in the top's south strip. Driven straight from the partition, they would have 520 ps at the pin for a path that can already use 500 ps inside the partition, which leaves nothing for the route across the strip (the partition keeps 470 ps of its own cycle, see below). The extra register lengthens the credit loop by one cycle, which the buffer easily absorbs.

Every partition output comes from a register and every input lands on one, so the partition's boundary is budgeted at 500 ps outside each way, and 470 ps are left inside. The log ports face the top's channel registers and keep 300 ps inside.

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline is set from the first synthesis so that its utilization ends at 48%:

    core area = (cell area + tap area + macro area) / 0.48

The macro area is 8 x 8.36 x 33.6 um = 2,247 um2. The cell area comes from the first synthesis and is recorded in ``runs/synthesis.rst``. We plan for about 120 um square, which holds about 6,900 um2 at 48% and leaves about 4,660 um2 for cells and taps.

The eight macros stand in one row north of the middle, with the row's lower edge at 52% of the height, so that its top edge stays below the upper reserved M6 band and the strip north of it has room for the output FIFO's head and the egress buffers. Bank 0 takes the west half and bank 1 the east half. The macros have their pins on the west edge in M4, and they are mirrored in pairs so that two macros share one pin channel. The decoders are about 60% of the logic and draw the densest current, so they get the larger area south of the row, pseudo-channel 0 in the south-west and pseudo-channel 1 in the south-east. The release logic, the scoreboard and the output FIFO lie north of the row, next to the egress pins. The exact split follows the density map of the first placement.

================================== ==========
pins                               edge
================================== ==========
ingress (``in_*``)                 south, in the order of the top's pins
configuration, counts, BIST, scan  south
egress (``out_*``)                 north, in the order of the top's pins
log (``log_*``)                    west, at the M6 bands
================================== ==========

The partition routes M1 to M6 and keeps M6 free in three horizontal bands that add up to a third of its height, for the top's buses. That is about 40 um, or some 600 tracks at the 64 nm M6 pitch. The log records to the far partitions need about 150 wires over ``u_channel0``, a quarter of the bands. Configuration, counts, BIST and scan run along the south strip instead.

Top
~~~

The top was planned at about 566 x 162 um, close to 7:2 along the PHY, and its outline at RTL freeze is 620.35 x 168.48 um. The west region comes first, then the four partitions in a row with a 12 um channel between neighbours. The south and north strips run along the whole width and hold the ingress registers and the egress slices.

====================== ========== ================= ==========
east-west              um         south-north       um
====================== ========== ================= ==========
west region            45         south strip       20
4 partitions           480        partition         120
3 channels             36         north strip       20
margins                about 5    margins           about 2
total                  566        total             162
====================== ========== ================= ==========

The west region holds the AXI slave, the register file, the counters, the log macros and the MBIST controller. The channels hold the repeaters and pipeline registers of the buses on the M6 bands. The top routes signals up to M7, and M8 and M9 carry power.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top's clock runs over a die 620 um wide whose registers lie in four places: the south strip (ingress registers), the north strip (egress slices), the west region (AXI slave, register file, counters, log, BIST) and the channels (log pipeline registers). A stock tree builder balances such a spread poorly, and padding its early branches with chains of delay cells gave skew that changed from corner to corner, because cell-heavy and wire-heavy branches scale differently. The top therefore has a clock structure of its own, built by ``flow/brockville_ecc/cts.tcl`` from the floorplan and the placed registers, in which every path from ``clk`` to a register has the same makeup.

* Root and trunk. ``clk`` enters at the south edge in the channel between ``u_channel1`` and ``u_channel2``. A driver at the pin feeds the trunk, which runs up that channel to the root node at the centre of all taps.
* Taps. The clock sinks (registers and clock-gate clones) are shared out between the regions in proportion to their number, and each region's sinks are cut into equal runs along it, one tap for every 120 to 130 sinks. The 32 taps of ``clk`` are split first into the south half and the north half and then, level by level, at the median of the longer side, so that every tap sits five levels below the root node.
* Branches. Every branch of one level carries the same number of repeaters, one for every 100 um of that level's longest branch, so every path from the pin to a tap passes the same eleven drivers (``BUFx16f``, the tap drivers sized as below). The structure's nets have double spacing and are left alone by timing repair.
* Below the taps. A clock-gate clone takes the tap's net directly, and the ungated registers hang in clusters of at most 20 registers and 20 um on a leaf buffer (``BUFx12``), so every register has exactly one driver between its tap and its clock pin. The tree builder is not used.
* Clones at the end of a port path. A tap whose loads are mostly gate clones is sized for the registers behind them, so it runs about a gate delay (some 40 ps at SS) ahead of a tap of leaf buffers. A clone on such a tap whose enable comes from a partition's output in the same cycle is itself a port register, and it takes the tap through a buffer of its own (``BUFx6f``, about 28 ps at SS), so that its clock pin lies near the leaf level of the other registers of those paths. In run r4 the log-record clone ``_51646__leaf3`` hung directly on such a tap and came 53 ps before the mean of the port registers at SS. The registers behind such a clone sit behind two drivers below the tap, and a larger buffer would take them too late: ``BUFx12`` costs 38 ps there and would put them up to 44 ps after the mean on r4's placement, against 33 ps with ``BUFx6f``.
* Tap drivers are sized (from ``BUFx2`` to ``BUFx24``) toward each tap's registers lying within 6 ps of the mean, because the taps carry between 16 and 32 loads. A tap with more loads becomes two drivers on the same input, each at the centre of its half of the loads (the west region's tap of 58 loads, mostly gate clones, routed 377 um of wire and came 29 ps late on the extraction of r1). No tap serves a run longer than 40 um of its region, and the AXI domain has at least four taps. The taps are balanced once the tree stands and again once the partitions' and the mux's branches are on, because those branches load the nodes that feed them.
* Nets across a partition. A net of the structure whose pins lie on both sides of a partition gets one driver per load, each a copy of the driver beside it on the same input. With several loads, the global router's Steiner point can fall over a partition, where M5 and M7 are closed to the top, and its detour then changes with any change of the grid (300 ps late in builds t24 to t27). A two-pin net has an L-shaped route along the strips and channels.
* Partitions. A partition's registers are clocked its own latency after its clock pin (206 ps at SS, 156 ps at TT and 126 ps at FF in r5, from its hand-off views). Each pin therefore has a driver of its own under the pin, fed from the node of the structure whose arrival is earlier by that latency. The branch starts at a copy of the node's driver on the node's input, so it neither loads the node's taps nor moves when the node's net is split later. Because the partition's own tree is made of the same kind of buffers and wires, the difference holds at every corner. The structure's drivers lie up to 130 ps apart in arrival, so a partition that no driver serves within 10 ps is fed from the nearest early driver through a detour along the south strip, which turns away from that driver. The detour has the structure's makeup, wire with a ``BUFx16f`` every 100 um, and its length is found in up to three trials (in build t21, 74 um for ``u_channel3``). Repeaters added on the direct branch only made it faster. After the last tap balance each partition's pin driver is stepped through the tap sizes toward the top's mean and keeps the size of its best step, and the ECO stage does the same for the taps and the pin drivers on sign-off's extraction. The tree is built on 20 ohm and 0.125 fF per um of clock wire, the figures of sign-off's extraction for the structure's double-spaced M4 nets. Because the partitions' latency is fixed, a wire estimate that is too slow puts the partitions late on the routed clock (12 to 19 ps in run r2, built on M5's 0.172 fF per um).
* AXI domain. The AXI registers lie behind the test-mode clock mux. Below the mux they have a tap of their own with leaf buffers like every other tap. In ``func``, ``axi_clk`` reaches the mux through repeaters of the structure's makeup (``BUFx16f`` every 100 um, on a path up and down the west region), as many as bring it to the arrival at which the AXI registers meet the ``clk`` registers. In the test modes the mux takes ``clk`` from the driver of the structure that brings the AXI registers' mean nearest the ``clk`` mean, measured with ``test_mode`` held at 1. The driver is picked from six that a line through the first choice ranks best. Choosing by the level's arrival alone left out the feed branch and the mux's gate, and the AXI registers came 160 ps late in the scan modes (build t19, hold -119 ps from ``rst_axi_n``); in build t21 they are 3.5 ps early, at placement.

The structure's figures follow from its makeup. Every register sits behind twelve drivers: the pin driver, two repeaters and the root on the trunk, a repeater and a node on each of the first three levels, the nodes of levels four and five (the tap), and its gate clone or leaf buffer (a clone at the end of a port path adds its own buffer). At about 40 ps a stage at SS, 31 at TT and 26 at FF, with the wires of 50 to 100 um between them, that gives these arrivals (build t19, placement parasitics after hold repair):

========================== ========== ========== ==========
figure                     SS         TT         FF
========================== ========== ========== ==========
mean register arrival      478 ps     372 ps     312 ps
north strip                453-473    351-372    293-315
south strip                478-509    371-402    312-342
west region                445-533    345-422    289-361
AXI domain                 448-468    353-369    299-311
partitions' registers      475        369        308
========================== ========== ========== ==========

A partition's registers are the arrival at its pin plus its latency from the hand-off views (218.9, 164.6 and 133.5 ps for build b20), and they stay within 4 ps of the top's mean at all three corners, because the ratio between the corners is the same for both trees (1.53 and 1.64 from FF to SS). The west region spreads the most, because its registers sit behind the register file's and the counters' gate clones, which drive up to 24 registers over up to 20 um. The structure's own stages have a slew of 10 to 35 ps at SS, and the taps, with 16 to 30 loads, of up to 110 ps at SS, which sign-off's clock-pin slew limit (60 ps at TT) judges.

Power grid and IR drop
----------------------

The specification allows a static drop of 3% per rail at 1.25 times the power-virus current. We share it as 0.75% in the partition and 2.25% at the top. Static drop scales with current, so at the workload's own current the bars are 0.6% in the partition and 1.8% at the top.

The power figures below rest on the specification's estimates for the macros at the power-virus load (3 mW per ``fakeregfile_128x64`` and 2.5 mW per ``fakeram_256x64``), because the models are typical-only. They are estimates.

=========================================== ===================================================
item                                        estimate
=========================================== ===================================================
completion macros of a partition            8 x 3 mW = 24 mW, 40% of the partition
partition                                   about 60 mW, 4.2 W/mm2 over 120 x 120 um
over a completion macro                     3 mW / 281 um2 = 10.7 W/mm2
error-log macros                            2 x 2.5 mW
block                                       about 300 mW
=========================================== ===================================================

The bumps are at 50 um pitch in a VDD and VSS checkerboard, so each VDD bump feeds about 5,000 um2. Over a partition that is about 21 mW, or some 30 mA at 0.7 V. Each bump is taken as a 16 um pad, and the M9 straps under each pad are the feed points for sign-off. This pad size is the specification's assumption. To hold the top's share, each rail's M8 and M9 mesh must stay under about 1.5 ohms a square. That is a 2 um strap (the widest that the LEF allows) of each rail every 8 um or closer on both layers, with at least two straps of each rail under every pad. As a rough check, 30 mA spreading from a 16 um pad over 5,000 um2 of such a mesh drops about 8 mV, which leaves the rest of the 12.6 mV that 1.8% of 0.7 V allows for M7 and the via stacks.

The partition's grid has M1 and M2 followpin rails, M5 vertical straps, also over every macro (whose supply pins are M4 rails), and M6 horizontal straps outside the bands. The M6 straps are the partition's supply pins. The bands have no M6 straps, so the M5 straps carry the current across them. The top repeats the lower grid in its own rows and adds M7 vertical straps over the whole die, which drop onto the partitions' M6 straps, then M8 horizontal and M9 vertical straps. Hot spots are cleared with added straps and vias and by spreading clock buffers, with timing held.

The mesh as built is denser than this first estimate, because three quarters of the drop at the partitions' pins turned out to lie in M8 and M9 (:doc:`../runs/brockville_ecc_ir`). M8 and M9 each have a 2 um strap of each rail every 6 um, at the kit's maximum width and the deck's 1 um spacing of wide wires, so a 16 um pad covers two or three straps of its own net. M7 has one 0.544 um strap of each rail every 8 um over the strips, the channels and the west region, where it also carries signals, and four over the partitions outside their bands, where the top routes no signal on M7. That makes four times the via arrays onto every partition pin.

Test
----

The design has full scan, with 8 chains per partition and 8 at the top, each on its own top pins. The flops are swapped to ``SDFHx*`` after synthesis and stitched in placement order. These scan flops have only an inverting output, so each chain inverts along its length and the shift test allows for it. The clock gates are ``ICGx*`` cells with SE tied to ``scan_en``.

Memory BIST runs March C- at speed on every completion macro and both log macros, and is started by an AXI write. It may only run with the channel idle, and the interlock is given in Memory BIST in :doc:`interface`. A channel lowers its ready and waits 16 cycles, several times what a granule sent in the last cycle of a high ready needs to reach the input check. It runs only if no granule passed the input checks in that window, no entry is reserved, and the read stage and output FIFO are empty, and it refuses otherwise. At the end it clears the reserved and valid bits but keeps ``head``, because the controller's tag sequence carries on from the last tag released.

Workload and figures
--------------------

The power virus is the top testbench's workload: random data with two random symbol errors in every codeword, on all eight pseudo-channels in every cycle, and egress ready held high, so that every completion macro is written and read in every cycle. The testbench prints ``egress_gbps`` (released granules x 32 bytes over the measured time) and ``latency_cycles`` (the largest head-of-line latency, pin to pin). The goals are at least 254 GB/s, which leaves under 1% of the 256 GB/s for the ends of the measured window, and at most 16 cycles.

Sizes
-----

The specification estimated about 26,000 cells per partition and 15,000 of the top's own, about 119,000 in all, with 34 macros (32 completion macros and 2 log macros). The number of completion entries moves the size most. ``ENTRIES`` was planned at 256, and anything from 128 to 256 is accepted. The first synthesis gave about 38,000 cells per partition at 256 entries and 33,900 at 128, both above the estimate because the two decoders alone take about 16,000, so we chose 128, which comes nearest. ``runs/synthesis.rst`` records both runs. The measured sizes at ``ENTRIES`` = 128 are the corrected plan:

=================================== ============ ==========================================
cells (at synthesis)                 estimate     corrected plan (measured)
=================================== ============ ==========================================
one partition                        26,000       33,907
the top's own                        15,000       33,901
all levels (four partitions, top)    119,000      169,529
=================================== ============ ==========================================

The top's own count grew from 26,837 to 33,901 when the egress slice took a third place for the registered ready (2,128 flops and their data selects). Placement, the tree and the repairs add to both counts, and ``README.md`` gives the final figures.
