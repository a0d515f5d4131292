Design review
=============

The plan was reviewed against the requirements by reading it through concrete cases in ordinary operation, at limits and mode changes, and on its budgets. Each row below is a failing case that was worked through the plan and checked against it, and the plan in :doc:`plan` and :doc:`interface` carries the fix. The DR rows come from the first round, the SR rows from a second reading, and the CR rows from a third round on the revised egress loop and the top's clock structure.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The top's two-entry egress slice had its ready registered again inside the partition, so the release acted on flow-control state two to three cycles old. One cycle of egress ready low lost 2 to 6 granules whose credits had already gone back. Counting free slice entries instead gave 2 pairs in 5 cycles, about 102 GB/s against 254.
     - serious
     - A three-pair output FIFO in the partition, popped by ``out_ready`` straight from the slice's ready flop. The release counts free places, including the pair in the read stage.
     - release pipeline model, bench run with random egress ready (order and loss checked), ``egress_gbps`` of the workload
   * - DR-2
     - The ingress valid flop sat behind its own clock gate. When valid fell (controller out of credits, or core reset), the flop kept 1 and the last tag was taken again in every cycle, giving false protocol errors, stale data released a lap later and a credit returned twice.
     - serious
     - Valid flops are clocked in every cycle and reset, and only the payload is gated. A clock gate in front of registers that reset is forced open during reset.
     - bench runs with valid gaps and a credit-exhausted stall, reset in mid-traffic
   * - DR-3
     - ``ing_chN_ready`` and ``ing_chN_release`` ran from partition flops to the pins. That leaves 1,000 - 30 - 450 = 520 ps at the pin for a path that may use 500 ps inside the partition.
     - serious
     - Both are registered in the top's south strip. The credit loop grows by one cycle, which the buffer absorbs.
     - routed timing of the ``ing_*`` outputs at SS in ``func``
   * - DR-4
     - The grid was planned for the die average of 3 W/mm2, but a partition draws 4.2 W/mm2 and a completion macro 10.7. Scaling the kit's stock grid (1.3% at 1.6 W/mm2) to 4.2 W/mm2 gives about 3.4% against the top's 1.8%.
     - serious
     - The M8 and M9 mesh is derived from the density, under about 1.5 ohms a square per rail (a 2 um strap of each rail every 8 um or closer), with two straps of each rail under every pad and M5 over every macro.
     - ``ir`` at both levels with the bumps as feed points, per-rail IR maps before and after the hot-spot fixes
   * - DR-5
     - BIST started with 100 entries outstanding. March C- zeroed the macros under valid scoreboard bits, and those entries were released as good granules. Granules that arrived during the test were marked valid over BIST writes, and log records were overwritten under live pointers.
     - serious
     - BIST runs only on an idle channel and an empty log, holds ``ing_chN_ready`` low for the test, drops arrivals as not ready, clears the scoreboard at the end and flags a refused start (see SR-1 and SR-3 for the pointer and the idle test).
     - bench run bist (start with traffic refused, BIST then traffic), BIST on the final netlists
   * - DR-6
     - An odd tag on pseudo-channel 0 overwrote an even tag's row. With ``ENTRIES`` = 128, tag 130 wrote a row that no entry reads and leaked a credit. A duplicate overwrote its first copy, giving one release for two credits, and the missing tag hung the channel.
     - moderate
     - Parity, range and duplicate checks at the partition input. A failing granule is not written but counted and flagged. The stall of a missing tag and its recovery are specified.
     - bench run protocol, credit protocol model
   * - DR-7
     - A channel can decode two granules and correct four symbols in one cycle, but each counter had one strobe. Clearing by a separate AXI write lost every count between the read and the clear.
     - moderate
     - Per-cycle counts (0 to 2, symbols 0 to 4). A read takes a snapshot and clears in the same core cycle, and the counters saturate.
     - bench run counters, checked against the testbench's own tally
   * - DR-8
     - Each partition alternated its pseudo-channels every cycle and the top granted each channel every four cycles, so one pseudo-channel of every channel was never logged.
     - moderate
     - A handshake between partition and top, with the partition alternating on each grant and the top in round-robin over the channels. Drops are counted where they happen.
     - bench run log (steady errors, every pseudo-channel appears)
   * - DR-9
     - A signal that lasts one ``axi_clk`` cycle spans two core cycles, so a counter clear or a log read acted twice and a one-cycle core result could be missed.
     - moderate
     - Every AXI access becomes one core-cycle request, and core results are held until the next request.
     - bench runs counters and log, with accesses at each phase of ``axi_clk``
   * - DR-10
     - With the macro row centred, the decoders' flops, syndrome trees and GF logic came to about 55% density south of it at synthesis and 60 to 68% after growth, where the current is densest.
     - moderate
     - The macro row moves north of the middle, its lower edge at about 55% of the height, and the split follows the density map of the first placement. The routed partition put it at 52%, below the upper M6 band (run b16).
     - density map and congestion of the first placement
   * - DR-11
     - With 128-bit records, counters, BIST, mode and scan all running to the far partitions, the M6 bands over ``u_channel0`` were 83% full before repeaters.
     - moderate
     - The partition sends 45-bit records that the top completes. Configuration, counts, BIST and scan run along the south strip.
     - global route of the top (overflow and M6 use over the partitions)
   * - DR-12
     - Had the bank's write been registered once more than the valid bit, the first read of an entry would have met its write on the same edge and returned old data.
     - moderate
     - The valid bit is set on the edge at which the bank samples the write, so the first read comes one edge later. The macro model states its read-after-write behaviour.
     - release pipeline model, the testbench's head-of-line latency check (release in the first possible cycle)
   * - SR-1
     - BIST set ``head`` back to 0 while the controller's tags carried on. After tags 0 to 99, ``head`` was 100. Following BIST the controller sent 100, 101 and so on, and the release waited for tag 0, then released it ahead of 100 to 255.
     - serious
     - ``head`` is kept through BIST, and only the reserved and valid bits are cleared.
     - bench run bist (BIST after released tags), credit protocol model
   * - SR-2
     - The valid bit is set only in cycle 8, so a second copy of a tag passed the duplicate check while the first copy was still in the decoder, and the stale copy was released a lap later.
     - serious
     - A reserved bit per entry, set at the input check and cleared at release, and the duplicate check tests it.
     - bench run protocol (duplicate while in the decoder), credit protocol model
   * - SR-3
     - The idle test at BIST start missed granules in the decoder, in the read stage, and those accepted while the low ready was still on its way to the controller. Their data was lost and their credits never came back.
     - serious
     - The channel lowers ready, waits 16 cycles, and runs only if no granule passed the input checks in that window, no entry is reserved and the read stage and output FIFO are empty. Otherwise it refuses.
     - bench run bist (start with a granule in the decoder), credit protocol model
   * - SR-4
     - The code did not say which power of x each symbol is. The two natural readings are different codes, so the model and the RTL could agree with each other and still reject real data.
     - serious
     - Symbol j is the coefficient of x^(35-j), stated in :doc:`interface` with the generator-polynomial codeword and a worked example.
     - reference model tests and the decoder vectors (example codeword), bench run errors
   * - SR-5
     - Reading any counter cleared all six, so software reading the six one by one lost five.
     - moderate
     - Only a read of ``GRANULES`` takes the snapshot and clears, and the other five read the snapshot.
     - bench run counters
   * - SR-6
     - Across the registers between partition and top, the log handshake repeated some records and lost others.
     - moderate
     - A credit-based handshake with a one-cycle ``log_valid`` and a one-cycle ``log_ready``, which works at any delay.
     - bench run log
   * - CR-1
     - A core reset reaches the egress slice one or two cycles before the partition's pipelined reset, so the partition can pop a pair into a slice that is in reset, and release counts sent in those cycles never reach the controller.
     - serious (as reported)
     - No change. The core reset is one domain: it clears the slice, the FIFO and the whole buffer, so the popped pair is one of the granules that the reset clears anyway, and the controllers must be reset with the core (:doc:`interface`, Resets), which restores every credit.
     - bench runs reset_core and reset_both (reset in mid-traffic, first access after reset)
   * - CR-2
     - The main entry's gate opened on an arriving pair, and the partition's ``out_lane0_valid`` then reached a top clock-gate enable across the 500 ps boundary budget, the path that failed in run t16.
     - moderate
     - The slice's gates open on its own flops only (``ready_seen``, the held pair, the skid head). The free skid entry takes the partition's outputs in every cycle in which a pair may arrive.
     - port-to-gate search on the synthesized netlists of both levels (no port or partition output reaches a gate enable), placed timing of the top
   * - CR-3
     - Feeding a partition's clock pin from the node earlier by the partition's latency leaves out the pin driver and the wire to the pin, about 180 um for ``u_channel0``.
     - moderate
     - Each partition tries the three upper levels with its pin driver and wire in place and keeps the level that brings its registers nearest the top's mean at SS. Flat timing and port-register skew across the hierarchy are measured at SS, TT and FF by the project's own checks.
     - CTS log of the top build, ``flat_timing`` and ``port_skew``
   * - CR-4
     - With equal taps, the south strip's 2,392 ungated ingress registers need more taps than half of 32, so a split into south and north halves cannot keep every tap five levels below the root.
     - moderate
     - Each half gets 16 taps whatever its sink count, so every tap is five levels down. The taps then differ in size (about 226 sinks in the south half against 29 in the north, where most registers sit behind gate clones), and the tap drivers are sized to meet the mean.
     - CTS log of the top build (taps, levels and register arrivals by region)
   * - CR-5
     - Sizing a tap's driver moves its gated and ungated registers together, so it cannot remove the difference between a gate clone (up to 24 registers) and a leaf buffer (up to 20).
     - moderate
     - Open for the registers. The spread inside a tap is measured and listed with the port-register skew. A gate clone at the end of a partition's port path that stands on a tap of mostly gates takes the tap through a buffer of its own, so that its clock pin is not a gate delay ahead of the registers of the same paths (plan, Clock distribution).
     - CTS log (arrivals by region at SS, gates on a buffer of their own), sign-off clocks item, own check ``port_skew`` (run r5)
   * - CR-6
     - ``axi_clk`` and ``clk`` share no path, so an offset between their edges at the pins comes straight off the hold margin of the crossings at FF, and nothing bounds it.
     - moderate
     - The plan and the integration notes require the offset to stay within the 8 ps of hold uncertainty.
     - not covered by a run; an integration requirement
   * - CR-7
     - After the fabric's ready returns with the slice full, the pins show one idle cycle before the pairs on their way from the partition arrive.
     - minor (as reported)
     - No change. The case does not occur: the three held pairs leave in the three cycles before the next pair from the partition arrives, so the pins show no idle cycle (:doc:`plan`, Output FIFO). With ready held high the slice passes one pair per cycle.
     - bench run backpressure, workload figure ``egress_gbps``
   * - CR-8
     - The plan gave 500 ps and 470 ps inside the partition, a 620 um die against a 566 um outline, and ``clk`` both at the middle of the south edge and in a channel.
     - minor
     - The figures are made consistent: 470 ps inside, the outline at RTL freeze of 620.35 um, and ``clk`` in the channel between ``u_channel1`` and ``u_channel2``.
     - this document and :doc:`plan`
   * - CR-9
     - ``scan_en`` reaches every clock gate's test enable in the same cycle, against the rule as first written.
     - minor
     - The rule is stated for ``func``. The test enable serves the test modes only, at 10 ns.
     - sign-off timing of the scan modes

Nothing in any round eased a requirement.
