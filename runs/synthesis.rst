First synthesis and the choice of ENTRIES
=========================================

The partition was synthesized with the project's flow (``make ecc_channel-synth``, Yosys with inferred ICG clock gates, RVT and LVT at SS, mapped for delay) at both accepted sizes of the completion buffer, on the same RTL (commit of this record). Cell counts are mapped cells with the eight ``fakeregfile_128x64`` macros, before scan and placement.

========= ======== =================== ===================== =====
ENTRIES   cells    cell area (um2)     sequential area (um2) flops
========= ======== =================== ===================== =====
256       38,146   7,445               2,098                 7,196
128       33,872   6,999               1,946                 6,675
========= ======== =================== ===================== =====

The cell area includes the macros (2,247 um2). Both counts are above the plan's 26,000, because the two decoders alone come to about 16,000 cells (each carries 256 data bits through five register stages, and each syndrome bit is an XOR of about half of the codeword). The specification asks for the size nearest the plan, so ``ENTRIES`` is 128. Each bank then uses rows 0 to 63 of its macros for traffic, and memory BIST still tests all 128 rows. With 128 entries one pseudo-channel may run about 50 cycles late against the other before the controller runs out of credits (see the plan, Completion buffer, scoreboard and credits).

The 256-entry run was made in a scratch folder with the same script and ``ENTRIES`` set as a synthesis parameter. The top's own count comes from its own synthesis with the partition as a black box and is recorded with the top's placement.
