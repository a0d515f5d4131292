Brockville-ECC interface
========================

Brockville-ECC takes raw codewords from four HBM4 memory controllers on its south edge, corrects them, and hands corrected 32-byte granules to the fabric on its north edge in tag order. Each channel has two pseudo-channels that return one codeword each per cycle, and the block releases two granules per cycle per channel. Software sees a 32-bit AXI4-Lite register file on the west edge. This document gives everything that can be seen at the ports and registers, and is the reference for verification.

All cycle counts are core cycles of ``clk`` (1.0 GHz) unless stated otherwise.

Code and correction
-------------------

Codeword
~~~~~~~~

Each codeword is RS(36,32) over GF(2^8), with field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. Symbol j (j = 0 to 35) is codeword bits [8j+7:8j]. Symbols 0 to 31 carry the data, so data bit i is codeword bit i, and symbols 32 to 35 are the check bytes. Symbol j is the coefficient of x^(35-j), which is the usual systematic form with the data first and the remainder last. The code's roots are alpha^0 to alpha^3, so the syndromes are

    S_i = sum over j of c_j * alpha^(i * (35 - j)),  i = 0 .. 3

and two symbol errors are corrected. An error at symbol j has the locator alpha^(35-j). The encoder sits in the memory controller and must use the same convention. For example, symbols 31 to 35 set to 01, 0F, 36, 78 and 40 (hex) with every other symbol zero form the generator polynomial, which is a valid codeword. A worked example with two errors is given in `Example codeword`_.

Decoder verdict
~~~~~~~~~~~~~~~

The decoder solves the key equation directly (Peterson's method for t = 2) and searches the 36 symbol positions for roots. Its verdict is one of:

======= =====================================================
verdict meaning
======= =====================================================
0       all syndromes zero
1       one symbol in error, located and corrected
2       two symbols in error, located and corrected
3       uncorrectable: more errors detected than can be located
======= =====================================================

The verdict is 3 when the syndromes fit neither one nor two errors, or when the Chien search finds fewer roots among the 36 positions than the errors expected. Two roots are expected whenever the determinant S1^2 + S0*S2 is nonzero, even if the locator's second coefficient comes out zero. Three or more symbol errors can also be miscorrected into verdict 1 or 2, as with any code of this distance. The project's reference model gives the exact outcome for every codeword.

Severity and mode
~~~~~~~~~~~~~~~~~

Each codeword comes with the memory's 2-bit on-die severity code, and each channel has a 2-bit correction mode in the ``MODE`` register. The mode is sampled with each granule at the partition input and travels with it, so a granule is always handled under one mode.

======== ================================
severity meaning
======== ================================
00       no error seen on die
01       error corrected on die
10       error detected on die, not corrected
11       uncorrectable on die
======== ================================

The granule's status is 00 (clean), 01 (corrected) or 10 (poisoned). Status 11 is never produced.

============ ================================= ==================================================================================================================
mode         data out                          status
============ ================================= ==================================================================================================================
0 correct    corrected when the verdict is 1   poisoned if the severity is 11, or the verdict is 3, or the severity is 10 and the verdict is 0;
             or 2, else as received            otherwise corrected if the verdict is 1 or 2 or the severity is 01; otherwise clean
1 detect     as received                       poisoned if the severity is 10 or 11, or the verdict is not 0; otherwise corrected if the severity is 01; otherwise clean
2 bypass     as received                       from the severity alone: 00 clean, 01 corrected, 10 and 11 poisoned
3            as mode 0                         as mode 0
============ ================================= ==================================================================================================================

A correction at a check symbol (32 to 35) counts as a corrected symbol and makes the status corrected, but changes no data bit. The number of corrected symbols of a granule is its verdict in modes 0 and 3 when the verdict is 1 or 2, and 0 otherwise.

Ingress
-------

Each controller drives its channel's two pseudo-channels on the south edge, under the partition that serves it.

==================================== ===== ===== ===============================================================
port                                 dir   width description
==================================== ===== ===== ===============================================================
``ing_chN_pcM_valid``                in    1     a granule is present on pseudo-channel M of channel N
``ing_chN_pcM_codeword``             in    288   the codeword, symbol j on bits [8j+7:8j]
``ing_chN_pcM_severity``             in    2     on-die severity code
``ing_chN_pcM_tag``                  in    8     completion tag
``ing_chN_ready``                    out   1     the channel accepts granules in this cycle
``ing_chN_release``                  out   2     number of completion entries released in this cycle (0 to 2)
==================================== ===== ===== ===============================================================

There is no per-transfer handshake. The controller may present a granule in any cycle in which ``ing_chN_ready`` is high, and every such granule is taken. Both outputs come from registers.

Tags and credits
~~~~~~~~~~~~~~~~

Each channel has a completion buffer of ``ENTRIES`` = 128 entries, and each entry is one credit. After a core reset the controller holds all 128 credits and issues tags in order 0, 1, 2 and so on, wrapping from 127 to 0, and it may issue a tag only while it holds a credit for it. Even tags must be sent on pseudo-channel 0 and odd tags on pseudo-channel 1. Within these rules the two pseudo-channels may return their granules in any order and at any rate up to one per cycle each. Granules leave the block in tag order, which is the order in which the controller issued them.

Each release of a granule returns its credit on ``ing_chN_release``. The count appears at the pins 2 cycles after the release check, in the cycle before the granule can first reach the egress pins (cycle 11 for the oldest outstanding granule presented in cycle 0). The controller may reuse the tag in the cycle after it sees the count. Credits are returned in tag order, so the controller always knows which tags it may issue next.

Input checks
~~~~~~~~~~~~

The partition checks every granule that arrives and drops one that fails. A dropped granule is not written, is not released and returns no credit. It is counted in the channel's ``PROTOCOL_ERRORS`` counter and sets the matching sticky bit in ``PROTOCOL_STATUS``.

=========== ======================================================================================================
check       the granule is dropped when
=========== ======================================================================================================
parity      the tag's bit 0 differs from the pseudo-channel number
range       the tag is ``ENTRIES`` (128) or more
duplicate   its entry is already reserved: it has passed the input check and has not yet been released
not ready   ``ing_chN_ready`` was low in the cycle it was presented
=========== ======================================================================================================

An entry is reserved from the cycle its granule passes the input check until the cycle it is released. A second copy of a tag is therefore dropped as a duplicate whether the first copy is still in the decoder or already in the buffer, and the first copy is released normally. A copy that arrives after the first copy has been released cannot be told from the tag's next use, so it is taken as that use: it is released a lap early, and the real next use is dropped as a duplicate. The controller must therefore never send a tag twice in one lap. Every check is made on every granule. When a granule fails more than one check, each failed check sets its own bit (a granule with the wrong parity whose tag is reserved sets both parity and duplicate), and the granule counts once.

A tag that never arrives stops the release at that tag, because granules leave in order. The channel then stalls until the controller and the core domain are reset together (`Resets`_).

Egress
------

The fabric receives each channel's granules on the north edge, above the partition that serves it, as pairs on two lanes.

==================================== ===== ===== ===============================================================
port                                 dir   width description
==================================== ===== ===== ===============================================================
``egr_chN_laneL_valid``              out   1     lane L (0 or 1) holds a granule
``egr_chN_laneL_data``               out   256   corrected data (symbols 0 to 31)
``egr_chN_laneL_tag``                out   8     the granule's tag
``egr_chN_laneL_status``             out   2     00 clean, 01 corrected, 10 poisoned
``egr_chN_ready``                    in    1     the fabric takes the pair in this cycle
==================================== ===== ===== ===============================================================

A pair is transferred in each cycle in which ``egr_chN_lane0_valid`` and ``egr_chN_ready`` are both high. Lane 0 always holds the older granule, ``egr_chN_lane1_valid`` is high only together with ``egr_chN_lane0_valid``, and the lane-1 granule is the next tag after the lane-0 granule. Once ``egr_chN_lane0_valid`` is high, the outputs hold until the pair is taken. Valid may rise while ready is low. Poisoned granules are released in order like any other, with the data that the mode table in `Severity and mode`_ gives. With ``egr_chN_ready`` held high and both pseudo-channels returning a granule in every cycle, the channel releases a full pair in every cycle.

Latency
~~~~~~~

A granule that is the oldest outstanding one in its channel appears at the egress pins 12 cycles after the cycle in which it was presented at the ingress pins, with ``egr_chN_ready`` high. The specification's bound is 16 cycles.

AXI4-Lite port
--------------

The register file is an AXI4-Lite slave with a 16-bit address and 32-bit data, on ``axi_clk`` (500 MHz, divided from ``clk`` outside the block, with rising edges aligned to rising edges of ``clk``). It has the ports ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata``, ``axi_rresp``, ``axi_rvalid`` and ``axi_rready``, with the widths of AXI4-Lite. The protection signals are not used and have no ports. ``axi_rdata`` is defined only while ``axi_rvalid`` is high, and may change at any other time.

The slave serves one transaction at a time. It takes a write's address and data together, when both ``axi_awvalid`` and ``axi_wvalid`` are high. When a read and a write are both waiting, the write goes first, unless the read has already waited through a write, in which case the read goes next. A read therefore waits through at most one write, and a read issued in the same cycle as a write to the same register returns the new value. Byte strobes select the bytes that a write changes, and address bits [1:0] are ignored. An access to an address that is not in the map, and a write to a read-only or RC register, return SLVERR and change nothing. Reads of such addresses return 0.

Every access becomes exactly one request in the core domain, one core cycle long, at either phase of ``axi_clk``. The core's answer stays in a register until the next request, and the response follows once the core has acted. An access therefore takes a few ``axi_clk`` cycles, and its effect in the core domain happens exactly once.

Register map
~~~~~~~~~~~~

Every register is in the core domain and is reset by the core reset.

=========== ======================= ====== ===========================================================================
offset      name                    access contents
=========== ======================= ====== ===========================================================================
0x0000      ``ID``                  RO     0x4245_4343
0x0004      ``MODE``                RW     [2N+1:2N] correction mode of channel N; reset 0
0x0008      ``PROTOCOL_STATUS``     RW1C   sticky flags: [N] parity, [4+N] range, [8+N] duplicate, [12+N] not ready, for channel N
0x0010      ``BIST_CONTROL``        WO     [0] start memory BIST (write 1); reads 0
0x0014      ``BIST_STATUS``         RO     [0] busy, [1] done, [5:2] channel N refused, [6] log refused
0x0018      ``BIST_FAIL``           RO     [8N+K] completion macro K of channel N failed
0x001C      ``BIST_FAIL_LOG``       RO     [K] error-log macro K failed
0x0020      ``LOG_STATUS``          RO     [8:0] number of records held (0 to 256)
0x0024      ``LOG_DROPPED``         RC     records dropped since the last read; saturates at 0xFFFF_FFFF
0x0030      ``LOG_DATA0``           RC     reading takes the oldest record out of the log and returns its bits [31:0]
0x0034      ``LOG_DATA1``           RO     bits [63:32] of the record taken by the last ``LOG_DATA0`` read
0x0038      ``LOG_DATA2``           RO     bits [95:64] of that record
0x003C      ``LOG_DATA3``           RO     bits [127:96] of that record
0x0100+32N  ``GRANULES``            RC     channel N: granules decoded; reading takes the channel's snapshot
0x0104+32N  ``ONDIE_CORRECTED``     RO     channel N: granules with severity 01, from the snapshot
0x0108+32N  ``CORRECTED``           RO     channel N: granules with status corrected, from the snapshot
0x010C+32N  ``POISONED``            RO     channel N: granules with status poisoned, from the snapshot
0x0110+32N  ``SYMBOLS_CORRECTED``   RO     channel N: symbols corrected, from the snapshot
0x0114+32N  ``PROTOCOL_ERRORS``     RO     channel N: granules dropped by the input checks, from the snapshot
=========== ======================= ====== ===========================================================================

Bits that the table does not list read 0, and writes to them are ignored. RC means that a read has an effect, described below. In ``PROTOCOL_STATUS`` a flag that is raised in the same core cycle as a write that clears it stays set. A granule is counted when it leaves the decoder, except that ``PROTOCOL_ERRORS`` counts at the input check.

Counters
~~~~~~~~

Each channel has six 32-bit counters that saturate at 0xFFFF_FFFF. A read of ``GRANULES`` copies all six into the channel's snapshot and clears them in the same core cycle, and returns the snapshot of ``GRANULES``. Reads of the other five return their values from that snapshot, so software reads ``GRANULES`` first and the other five after it, and sees six values taken in one cycle. A count that arrives in the cycle of the snapshot goes into the counter after the clear, so no count is lost or counted twice: the sum of all snapshots equals the number of events. A reset clears the counters and the snapshots.

Error log
~~~~~~~~~

The log keeps up to 256 records, oldest first, of granules whose status is not clean. It takes at most one record per cycle, in round-robin over the four channels, and each channel offers the records of its two pseudo-channels in turn, so all eight pseudo-channels are served under steady errors. A channel holds one waiting record per pseudo-channel. A record that finds its pseudo-channel's place occupied is dropped and counted in ``LOG_DROPPED``, and so is every record while the log is full or busy with memory BIST.

A read of ``LOG_DATA0`` takes the oldest record out of the log into a holding register and returns its low word, and reads of ``LOG_DATA1`` to ``LOG_DATA3`` return the rest of it. When the log is empty, the read returns a record of all zeros, whose valid bit is 0. The log's memory has a single port, and the read uses it in the core cycle after its request. A record that would have been written in that cycle waits one cycle and is not lost.

====== =============== ===========================================================================================================================================================================================
bits   field           contents
====== =============== ===========================================================================================================================================================================================
7:0    value1          error value of the second error (0 unless the verdict is 2)
15:8   value0          error value of the first error (0 unless the verdict is 1 or 2)
21:16  position1       symbol index of the second error (0 unless the verdict is 2)
27:22  position0       symbol index of the first error, the lower of the two (0 unless the verdict is 1 or 2)
29:28  verdict         decoder verdict
31:30  mode            correction mode used
33:32  severity        on-die severity code
35:34  status          01 corrected or 10 poisoned
43:36  tag             the granule's tag
44     pseudo-channel  0 or 1
46:45  channel         0 to 3
47     valid           1 in every stored record
95:48  timestamp       core cycles when the record was written, counted from 0 when the core reset ends inside the block, a few cycles after ``rst_core_n`` rises (the exact origin is free), and wrapping at 2^48
127:96 (zero)
====== =============== ===========================================================================================================================================================================================

In every mode the record carries the decoder's verdict, positions and error values, whether or not the data was corrected.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST_CONTROL`` bit 0 starts memory BIST on every completion macro and both log macros. A start while ``BIST_STATUS.busy`` is high has no effect. Each channel and the log decide on their own whether they can run.

BIST must be started only after the controllers have stopped returning granules. The block cannot see tags that a controller has issued but not yet returned, so only the system can make a channel idle. Every start holds ``ing_chN_ready`` low for at least 16 cycles, and a refused channel carries on unchanged only because the controller holds its granules while ready is low. A granule presented in that time is dropped as not ready (`Input checks`_), and the channel then stalls at its tag until a core reset.

A channel first holds ``ing_chN_ready`` low and waits 16 cycles, so that every granule sent before the controller saw ready fall has arrived. It then runs only if no granule passed the input checks in that window, no entry is reserved, and nothing is in the read stage or the output FIFO. Otherwise it refuses: ``BIST_STATUS`` sets the channel's refused bit and ``ing_chN_ready`` rises again. A running channel holds ``ing_chN_ready`` low for the whole test, and a granule that arrives anyway is dropped as not ready. At the end it clears every entry's reserved and valid bits and raises ``ing_chN_ready``. The release pointer is kept, so the controller continues with the tag that follows the last one released.

The log runs only when it holds no record, else it refuses and sets ``BIST_STATUS`` bit 6. While it runs, records are dropped and counted.

The test is March C- with solid backgrounds of all zeros and all ones, at speed, and takes about 1,300 cycles on the completion macros and 2,600 on the log macros. ``BIST_STATUS.busy`` is high from the start until every part that runs has finished, ``done`` then rises and stays until the next start, and the fail and refused bits hold their values until the next start. A refused part reports no failure.

Resets
------

``rst_core_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are asynchronous and active low at the pins, and each passes through a two-flop synchronizer in its own clock domain. Every register behind them is reset synchronously. Each must be held low for at least 32 core cycles (16 ``axi_clk`` cycles for ``rst_axi_n``), which covers the synchronizers and the reset pipeline registers of the top and the partitions. The two may be asserted in any order and may overlap. What a shorter reset leaves behind is not specified.

==================================================================== ==========================================================================================================
while                                                                the ports do this
==================================================================== ==========================================================================================================
core reset (from 8 cycles after ``rst_core_n`` falls until it rises) ``ing_chN_ready`` low, ``ing_chN_release`` zero, every ``egr_chN_laneL_valid`` low, and the AXI slave accepts nothing
AXI reset                                                            the AXI slave accepts nothing, and ``axi_bvalid`` and ``axi_rvalid`` are low
==================================================================== ==========================================================================================================

A core reset alone clears every completion buffer and pipeline, the release pointers (back to tag 0), the egress and ingress registers, the counters, the log and every register in the map. The controllers must be reset with it, since they restart at tag 0 with all credits. An AXI transaction that is waiting for the core when the core reset arrives completes with SLVERR (read data 0) and has no effect. The slave's ready signals are registered, so an address handshake can still complete in the first ``axi_clk`` cycle after the core reset reaches the west region's reset pipeline register, one core cycle after the synchronizer, and that transaction also ends with SLVERR. ``ing_chN_ready`` rises within 8 cycles after ``rst_core_n`` rises, and a granule can be presented in the first cycle in which it is high.

An AXI reset alone clears the slave's state, and a transaction in progress is abandoned without a response, as the master is reset with it. A request that has already reached the core domain takes effect. Traffic and the core registers are not affected. The slave accepts a new transaction within 4 ``axi_clk`` cycles after ``rst_axi_n`` rises.

Mode changes
------------

A write to ``MODE`` takes effect in the partition within 5 cycles after its request reaches the core domain. Every granule presented at the ingress pins before the write's address handshake uses the old mode, and every granule presented after the write response uses the new one. A granule presented in between uses one of the two, which one is free, and never a mixture. How long the write's response takes is free within these rules.

Test ports
----------

============== ===== ===== ================================================================
port           dir   width description
============== ===== ===== ================================================================
``test_mode``  in    1     0 in functional operation; 1 for scan
``scan_en``    in    1     1 shifts the scan chains
``scan_in``    in    40    chain inputs: [8N+7:8N] partition N, [39:32] the top
``scan_out``   out   40    chain outputs, in the same order
============== ===== ===== ================================================================

With ``test_mode`` high the AXI domain is clocked by ``clk`` and the reset synchronizers are bypassed. The scan flops have an inverting output, so each chain inverts along its length and the shift test allows for it. ``test_mode`` and ``scan_en`` must be low in functional operation.

Partition ports
---------------

The partition ``ecc_channel`` serves one channel. The top instantiates it four times (``u_channel0`` to ``u_channel3``, west to east) and registers every signal between the pins and the partition.

======================================= ===== ===== ==================================================================
port                                    dir   width description
======================================= ===== ===== ==================================================================
``clk``                                 in    1     core clock
``rst_n``                               in    1     synchronous reset, active low, from the channel's reset register
``cfg_mode``                            in    2     correction mode, sampled with each granule at the input stage
``in_pcM_valid``                        in    1     granule from the top's ingress register, pseudo-channel M
``in_pcM_codeword``                     in    288
``in_pcM_severity``                     in    2
``in_pcM_tag``                          in    8
``in_ready``                            out   1     the partition accepts granules; the top registers it to ``ing_chN_ready``
``in_release``                          out   2     entries released; the top registers it to ``ing_chN_release``
``out_laneL_valid``                     out   1     output FIFO head, lane L
``out_laneL_data``                      out   256
``out_laneL_tag``                       out   8
``out_laneL_status``                    out   2
``out_ready``                           in    1     ready of the top's egress slice; the head is popped one cycle later
``log_valid``                           out   1     one-cycle pulse: ``log_record`` holds a new record
``log_record``                          out   45    bits [44:0] of the log record
``log_ready``                           in    1     one-cycle pulse: the top's place for this channel is free again
``cnt_granules``                        out   2     granules decoded in this cycle
``cnt_ondie_corrected``                 out   2
``cnt_corrected``                       out   2
``cnt_poisoned``                        out   2
``cnt_symbols``                         out   3     symbols corrected in this cycle (0 to 4)
``cnt_protocol``                        out   2     granules dropped by the input checks in this cycle
``cnt_log_dropped``                     out   2     records dropped at the partition in this cycle
``protocol_flags``                      out   4     one-cycle flags: [0] parity, [1] range, [2] duplicate, [3] not ready
``mbist_start``                         in    1     one-cycle pulse
``mbist_busy``                          out   1     from the start until the test ends or is refused
``mbist_refused``                       out   1     held until the next start
``mbist_fail``                          out   8     per macro, held until the next start
``scan_en``                             in    1
``scan_in``                             in    8
``scan_out``                            out   8
======================================= ===== ===== ==================================================================

Every output comes from a register and every input lands on one. ``out_ready`` is registered before it pops the output FIFO, so the egress handshake between the partition and the top has a ready latency of one cycle: the head pair moves to the top in cycle t exactly when ``out_lane0_valid`` is high in cycle t and ``out_ready`` was high in cycle t-1. The top must take that pair whatever its ready shows in cycle t. After reset the head is popped only once ``out_ready`` has been high for a cycle with the partition out of reset. While the head is not popped, the outputs hold. ``out_lane1_valid`` is high only with ``out_lane0_valid``, and lane 0 carries the older granule. Between a partition and the register file, counters, error log and BIST controller, every signal passes one register stage each way for channel 0 and two for channels 1 to 3. The log handshake works at any delay between the partition and the top: the partition sends a record with a one-cycle ``log_valid`` only while it holds a send credit, which it spends on the send and gets back with each one-cycle ``log_ready``. It has one credit after reset. The top returns ``log_ready`` when it has moved the record out of the channel's place. A channel therefore sends at most one record every 6 cycles (channel 0) or 8 cycles (channels 1 to 3). When both pseudo-channels have a record waiting, the one that did not send last goes first, starting with pseudo-channel 0 after reset. A single waiting record is sent as soon as the partition holds a credit.

Memories
--------

Each channel's buffer has two banks of four ``fakeregfile_128x64`` macros (128 words of 64 bits, one read port and one write port). Tag t lies in bank t[0], row t[6:1], so rows 64 to 127 of each macro are not used by traffic, and the four macros of a bank hold data bits [63:0], [127:64], [191:128] and [255:192]. The status bits are in flops. The error log uses two ``fakeram_256x64`` macros (256 words of 64 bits, one port), holding record bits [63:0] and [127:64] at the same address.

The project's models of these macros have the kit's pin names. ``fakeregfile_128x64`` writes ``wdata_in`` to row ``waddr_in`` at a rising edge of ``wclk`` when ``wen_in`` is 1, bit by bit under ``wmask_in`` (1 writes). At a rising edge of ``rclk`` with ``ren_in`` at 1, ``rdata_out`` takes row ``raddr_in``, and it holds otherwise. A read sampled at the same edge as a write to the same row returns the old word, and a read one edge later returns the new one. The buffer never reads a row at the edge that writes it. ``fakeram_256x64`` acts at a rising edge of ``clk`` with ``ce_in`` at 1: it writes ``wd_in`` to ``addr_in`` when ``we_in`` is 1, and otherwise reads that word to ``rd_out``, which holds during writes and while ``ce_in`` is 0.

Example codeword
----------------

The data bytes of this example are 1c, 2d, 3e and so on from symbol 0, and the encoder adds the check bytes a7, 01, e3 and 45 as symbols 32 to 35. Hex words are written with symbol 35 first. The received word has errors at symbol 5 (value 3c) and at check symbol 33 (value a7).

=================== ==========================================================================================
item                value
=================== ==========================================================================================
valid codeword      288'h45e301a72b1a09f8e7d6c5b4a39281705f4e3d2c1b0af9e8d7c6b5a4938271604f3e2d1c
received codeword   288'h45e3a6a72b1a09f8e7d6c5b4a39281705f4e3d2c1b0af9e8d7c6b5a493824d604f3e2d1c
syndromes S0..S3    9b ce 3c cc
verdict             2, at symbols 5 and 33, with error values 3c and a7
corrected data      256'h2b1a09f8e7d6c5b4a39281705f4e3d2c1b0af9e8d7c6b5a4938271604f3e2d1c
log record [44:0]   45'h02a421613ca7 (pseudo-channel 0, tag 0x2a, status corrected, severity 00, mode 0)
=================== ==========================================================================================

The reference model in ``model/`` writes this example to ``tests/cases/example_codeword.txt``, and its vectors to ``tests/cases/decoder_vectors.hex``.
