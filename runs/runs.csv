run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
p01,0fbae67,ecc_channel,place,-920.6,-2188159,,,,,ENTRIES 256; die 138.24; repair_design only; scan_en buffered as a chain (-59.2 without it)
p02,0fbae67,ecc_channel,place,9.7,0,,0,,,fanout bound 24 and repair_timing; wire length 439453 um
p03,0fbae67,ecc_channel,place,-9.7,-9.7,,75653,,,FIFO release and scoreboard held north; wire length 802020 um; dropped
p04,0fbae67,ecc_channel,place,1.4,0,-8.9,0,,,only the FIFO head held north; wire length 416113 um
p05,7d7c0a2,ecc_channel,place,-6.9,-6.9,-7.8,0,,5435.1,ENTRIES 128; die 133.92; 36019 cells; utilization 44.8%; wire length 374548 um
t01,7d7c0a2,brockville_ecc,place,-253.1,-25266,,,,,partitions 138.24; core reset fanout across the die
t02,7d7c0a2,brockville_ecc,place,-430.9,-27928,28.0,,,5143.3,partitions 133.92; core reset fanout across the die
t03,7d7c0a2,brockville_ecc,place,-42.2,-321.6,27.7,0,,5195.2,RTL with reset and east-west pipelines (uncommitted); 32492 cells; wire length 455929 um
p06,7d7c0a2,ecc_channel,place,10.3,0,-7.8,0,,5434.7,SLVT released for repair_timing; 26 SLVT cells (0.07%); wire length 375817 um
t04,7d7c0a2,brockville_ecc,place,-39.0,-163.2,27.7,,,5192.9,SLVT released for repair_timing; 70 SLVT cells (0.22%); 32487 cells
t05,7d7c0a2,brockville_ecc,place,-70.7,-752.5,3.0,0,,5249.4,top RTL with registered log write data (uncommitted); 32913 cells; wire length 450113 um
t06,d8099d8,brockville_ecc,place,-17.0,-37.3,-0.8,,,,error log record chosen from registered state and count neighbours registered; 33045 cells; 0% SLVT
t07,b4d0fc7,brockville_ecc,place,-12.3,-16.1,-1.7,,,,error log places guided next to the log macros; only scan_in[24..25] to u_channel3 fails
b01,7d7c0a2,ecc_channel,cts,-155.8,,,,,,stock tree; FIFO gates at the top of their subtrees; out_ready to gate enable
b02,7d7c0a2,ecc_channel,cts,-26.6,,,,,,gates split into clones at the leaves; out_ready logic next to the gates and rebuilt as the last select
b03,7d7c0a2,ecc_channel,cts,9.3,0,5.6,,,,useful skew on the FIFO gates (1/2/2 BUFx2); hold at FF after 1415 hold buffers; SLVT 0.3%
b04,7d7c0a2,ecc_channel,grt,-301.7,,,42,,,routed before the SDC was read: clock nets routed as signals; dropped
b05,7d7c0a2,ecc_channel,grt,,,,62,,,SDC first; channel mouths at the top of the macro row; 37 after 60 rounds
b06,7d7c0a2,ecc_channel,grt,-41.5,,,0,,,M5 and M6 adjustment 0; one BUFx16f drove 24 gate enables
b07,7d7c0a2,ecc_channel,grt,0.3,0,5.3,0,,,enable buffer for every 8 gate clones; hold at FF after 542 more hold buffers
b08,7d7c0a2,ecc_channel,route,,,,0,14,,detailed route stopped at round 24 (first run: 5 left at round 31 and none removed to round 43); 4320 s
b09,7d7c0a2,ecc_channel,finish,,,,0,14,5748.7,38775 cells; utilization 47%; SLVT 0.3% (116 cells); see ecc_channel_signoff.rst
b10,7d7c0a2,ecc_channel,signoff,-13.0,-35.4,0.1,0,14,5748.7,whole run FAIL; output setup at SS (5 log_record outputs); 16 slew misses; port skew 72.8 ps SS and 54.6 TT; clock pin slew 62.0 ps TT; 3 shorts; IR 0.756% VDD and 0.754% VSS
b11,d113033,ecc_channel,cts,12.4,0,,,,,out_ready 40% inside without place 0 delay buffer; clone clusters within 20 um; output buffers within 10 um of their pins; repair slew and cap margins 20%; M5 straps 0.216 um
b12,d113033,ecc_channel,grt,,,,61,,,M5 straps 0.216 um: horizontal overflow at the macro pin channels' mouths (y 106 to 108 um); 20 left with adjustment 0.15 on M2 to M4 (M3 7 and M5 10 vertical); M5 back to 0.12 um
t08,fcfa8e2,brockville_ecc,place,-243.3,-2453.4,-11.5,,,5297.8,routed partition views with the partition clock pins ideally 207 ps early; partitions' scan_out and scan_in on the west edge miss the 30% budgets by up to 243 ps
t09,73a22ff,brockville_ecc,place,17.7,0,-11.6,,,5273.3,partitions' scan pins under each partition on the south edge
t10,2d17315,brockville_ecc,grt,9.9,0,5.1,942,,,tree with leaf balance (2693 delay stages to 645 ps at SS) and partition and axi_clk feeds; 19927 hold buffers at FF; M7 straps 0.544 um fill whole global-route cells: 942 overflow on M7 over the partitions
t11,2d17315,brockville_ecc,cts,,,,,,,clock region tree for the west region behind a 6-buffer trunk: leaf target rose to 878 ps at SS; dropped
t12,2d17315,brockville_ecc,grt,,,5.1,942,,,ingress registers a stage ahead of the mean (17559 hold buffers); M7 straps 0.288 um change nothing: global routing sees no M7 capacity over a partition outside its bands and six strip-to-strip nets overflow there; M7 back to 0.544 um
b13,1918521,ecc_channel,grt,18.9,0,6.0,0,,,packed release status; M5 straps 0.12 um; out_ready 40% inside; output buffers at their pins; 1577 and 196 hold buffers
b14,1918521,ecc_channel,finish,,,,0,0,,detailed route clean in 2438 s (8 threads); 47% utilization; SLVT 0.19% (76 cells)
b15,1918521,ecc_channel,signoff,-5.6,-5.6,-1.6,0,0,5865.5,whole run of b14: FAIL on pending rows only; IR 0.713% VDD and 0.729% VSS at the pin channel mouths; mbist_fail[5] on a second-level clock net
b16,db31bf1,ecc_channel,finish,30.1,0,9.8,0,3,5936.1,macro row 4.32 um lower; port buffers join the region of their ports; registers above the leaves moved onto leaf nets; detailed route 2589 s on 7 threads
b17,db31bf1,ecc_channel,signoff,-19.6,-144,1.2,0,3,5936.1,whole run of b16: IR 0.509% and 0.502% passes; clocks pass; out_ready to gate clone enables -19.6 ps; 3 router violations
t13,1770b9c,brockville_ecc,route,21.0,0,5.5,0,0,,ingress registers ahead of the mean (15251 hold buffers at the tree and 2258 at global route); crossing buffers in the channels; detailed route clean in 2835 s on 8 threads (a first attempt was killed for memory at 17 violations)
t14,db31bf1,brockville_ecc,signoff,-83.8,-8125,-324.3,0,0,7075.7,whole run FAIL: setup at egress gate enables; hold on scan-in paths (FF) and rst_axi_n in the scan modes; port skew 127.7 ps; clock slew 80.7 ps; IR 6.02%; DRC and LVS clean; 54161 cells; 43.5 min on 8 threads
b18,e08d9e0,ecc_channel,signoff,-19.6,-144,1.2,0,3,5936.1,whole run of b16 again with --record and the pending rows of b17: SIGNOFF OPEN (slack and routing); 22.6 min on 6 threads
t15,d89c3a0,brockville_ecc,signoff,,,,,,,stopped: it started while the partition's run b18 was emptying its folder, so the top's power and IR analysis took the partitions at 0 W (IR read 0.82% and 1.15%); rerun as t16
t16,d89c3a0,brockville_ecc,signoff,-83.8,-8125,-324.3,0,0,7075.7,whole run with --record after the configuration fixes: SIGNOFF OPEN (ir, slack, clocks, electrical, levels on their pending rows); crossings and structure pass; 31 min on 10 threads
b19,f03493f,ecc_channel,finish,30.2,0,19.7,0,1,5912.6,out_ready registered and ingress payload clocked every cycle; egress pins at five tracks over each lane's half; global route setup +30.2 hold +19.7; detailed route 1 violation in 2671 s on 8 threads
b19,f03493f,ecc_channel,signoff,24.0,0,3.7,0,1,5912.6,whole run with --record: SIGNOFF FAIL on ir (VSS 0.929% at a clock buffer on the rail along the macro halo's edge; VDD 0.51%) and a stale slack row; setup and hold met; clocks pass; 1 router violation (M4 by g_bank[1].g_macro[0]); 24.9 min on 6 threads
t17,ce80aeb,brockville_ecc,grt,,,,0,,,first build of the clock structure on b19: 3921 hold buffers at the tree (HB cells freed); partitions -23.3 to +39.5 ps from the top's mean; stopped at global route for the partition feed
t18,ee5227a,brockville_ecc,grt,20.4,0,6.0,0,,,clock structure with each partition fed from the best driver; 3783 + 360 hold buffers; register arrival mean 488/380/318 ps (SS/TT/FF)
t18,ee5227a,brockville_ecc,route,,,,0,102,,detailed route left 102 Rect Only markers, all on the clock structure's nets of double width; timing-only sign-off run t18_timing: setup -82.5 ps at SS (egress regs 84 ps before the mean, a hold cell on egr_ch1_ready), hold -41 ps FF; dropped
b20,ed311f3,ecc_channel,finish,30.2,0,19.7,0,0,,macro grid halo one row inside the placement halo; detailed route clean in 2629 s on 7 threads
b20,6f97b23,ecc_channel,signoff,,,,0,0,,whole run with --record: every check met; FAIL only on the stale pending rows slack and routing; IR 0.51% VDD and 0.50% VSS; 25 min on 6 threads
t19,6f97b23,brockville_ecc,finish,20.7,0,2.4,0,0,7580.9,clock structure with double spacing only, taps of at most 40 um, AXI on four taps, taps sized before the partitions are matched; 5171 + 611 hold buffers; detailed route clean in 1712 s on 8 threads
t19,5bdee02,brockville_ecc,signoff,39.8,0,-119.4,0,0,7580.9,whole run with --record: SIGNOFF OPEN (ir, slack, clocks, electrical, levels); setup met; hold in the scan modes on rst_axi_n; port skew 70 ps on one register; DRC, LVS, routing pass; 36 min on 8 threads
b21,58a57f8,ecc_channel,signoff,,,,0,0,,whole run of b20 again with --record after the stale rows were removed: SIGNOFF PASS (28 checks passed); 26 min on 8 threads
b20e,c1a455c,ecc_channel,eco,30.4,0,2.1,0,0,,ECO stage on b20 (9_eco): scan-capture hold at SS and FF; setup; func hold at SS and FF; 1 hold buffer added; detailed route stopped once on a pin without access (DRT-1231 at u_log_select.place[50]/SE) and ran clean after that net's wires were destroyed; 0 violations; 944 s for the routing pass on 7 threads
b22,c1a455c,ecc_channel,signoff,30.4,0,2.1,0,0,,whole run of b20's 9_eco with --record: SIGNOFF PASS (28 checks passed); 7 threads
t20,c1a455c,brockville_ecc,finish,2.0,0,3.1,0,0,,taps by load; test-mode feed by measurement; partition detours (u_channel2 203 um, u_channel3 35 um); 4989 + 2666 hold buffers; detailed route clean in 1746 s on 7 threads; on sign-off's extraction setup -68.5 ps (north half 95 ps before the south half), scan hold -12.0/-16.6 ps (was -119.4); ECO stopped after its scan passes; not signed off
t21,8e5f1dd,brockville_ecc,finish,14.4,0,6.0,0,0,,t19's taps with the test-mode feed by measurement (AXI registers -3.5 ps in test mode) and a 74 um detour for u_channel3; 5086 + 359 hold buffers; detailed route clean in 1623 s on 7 threads; on sign-off's extraction setup -69.9 ps at SS from delay cells that the tree's hold repair put on egr_chN_ready
t21e5,461c55e,brockville_ecc,eco,9.6,0,1.5,0,0,,ECO on t21 with the stage of 461c55e less its slew upsizing, after two stopped attempts (remove_buffers: GRT-0703); 4 delay cells made buffers; scan passes 30 cells; 2 slew misses left on the tied outputs
t21,461c55e,brockville_ecc,signoff,9.6,0,1.5,0,0,,whole run on e5's 9_eco with --record: SIGNOFF FAIL only on the stale pending rows slack clocks levels; open ir (tool) and electrical (tied outputs 0.493 ns); port skew 41.7/43.3/45.9 ps; DRC LVS routing pass; 41 min on 8 threads
t21e6,461c55e,brockville_ecc,eco,9.6,0,1.5,0,0,,ECO on t21 with slew upsizing: 7 cells resized, 30 added; slew misses 12 to 0; 68 nets routed clean in 1060 s on 7 threads
t22,43ed816,brockville_ecc,signoff,9.6,0,1.5,0,0,,whole run on e6's 9_eco with --record: SIGNOFF FAIL only on the pending row electrical that it made stale (slew worst 0.317 ns against 0.32); open ir (tool); every other check passes; 40 min on 8 threads
t23,43ed816,brockville_ecc,signoff,9.6,0,1.5,0,0,,whole run on e6's 9_eco with --record after the stale electrical row went: SIGNOFF OPEN (28 passed; ir open on its tool row); port skew 41.7/43.3/45.9 ps; slew worst 0.317 ns; 43 min on 8 threads beside the own checks
r1,d60e2cd,ecc_channel,signoff,30.4,0,2.1,0,0,,release run: make signoff on a clean checkout with 7 threads; 8_final and 9_eco byte for byte those of b20 after e3; RTL to views 4875 s; SIGNOFF PASS (29 checks) in 954 s; --release SIGNOFF PASS (29 checks) in 1455 s on 4 threads
r1,d60e2cd,brockville_ecc,signoff,9.6,0,1.5,0,0,,release run: 9_eco byte for byte that of t21 after e6; RTL to ECO 4902 s; SIGNOFF OPEN (29 passed; ir open on its tool row) in 2659 s; own checks fail flat-timing (-0.4 ps) and own-targets (flat port skew 53.0/53.2/55.4 ps) and ir-spread (2.71%/2.88%); whole run 4 h 06 min
t24,ae408bd,brockville_ecc,grt,,,,0,,,grid V2 (M8 every 6 um; M9 3 um wide; M7 every 4 um a rail) from pdn on r1's placement: ir-spread at placement 1.48%/1.68%; after global route 4793 hold violations (r1: 363) from a clock branch 300 ps late at FF; 4766 hold buffers; stopped in detailed route; not committed
t25,ae408bd,brockville_ecc,route,,,,0,2,,grid V4 (V2's M8 and M9; second M7 strap of each rail over the partitions only): ir-spread at placement 1.56%/1.79%; the same late clock branch (root net without M6 in its global route); 9307 hold buffers; 2 router violations; not committed
t26,ae408bd,brockville_ecc,grt,,,,0,,,grid V1 (V2's M8 and M9 without the extra M7 straps) through global route only: the clock root net keeps its M6 guides as in r1 (56 ps into clkstruct_0_rep1); ir-spread at placement 1.94%/2.10%; not committed
t27,ae408bd,brockville_ecc,grt,,,,0,,,grid V5 (V4 with its second M7 straps cut out of the bands after pdngen) through global route only: ir-spread at placement 1.58%/1.80%; clock root net still without M6 (316 ps into clkstruct_0_rep1); not committed
t28,5ca4227,brockville_ecc,grt,,,,0,,,grid V5 with the clock structure's nets across a partition split one driver per load (trial change): every structure net routes within 18% of its half-perimeter and the root net keeps M6 (155 um of guides for 140 um); 624 hold violations after global route (r1: 363); not committed as built
t29,901b074,brockville_ecc,grt,20.1,0,8.1,0,,,grid V6 (M9 3 um; later held to 2 um) with the clock changes of 09c9f65 to 901b074: regions within 4 ps at the tree; 3835 + 1259 hold buffers at the tree and global route; setup +20.1 ps at SS after global route
t29,901b074,brockville_ecc,eco,9.4,0,-0.7,0,1,,ECO first round on sign-off's extraction: clock pass resized 26 drivers (taps from -21.8/+21.7 to -12.2/+23.4 ps about clk's mean); setup -80.9 to +9.4 ps at SS; hold at FF -11.5 to -0.7 ps (four scan hops); 1 router marker (M2 spacing at u_channel0's edge); the second round stopped on DRT-1231 and then marked 104 clock-structure nets, so it was not kept
r2,901b074,ecc_channel,signoff,30.4,0,2.1,0,0,,rebuild from an empty build/ in a fresh clone with 7 threads; 8_final and 9_eco byte for byte those of r1; RTL to views 4419 s; SIGNOFF PASS (29 checks) in 1255 s at lower priority beside the top
r2,29ebd67,brockville_ecc,eco,,,,0,4,,grid V7 and the clock and ECO changes: 3835 + 1259 hold buffers in the flow; 0 router violations after the flow's route (2124 s); ECO first round: clock pass 26 drivers resized, 148 cells added; its detailed route left one M2 marker on _03486_ at u_channel0's west edge and three new routes of that net made it 4
r2a,7edc0be,brockville_ecc,signoff,4.2,0,-0.66,0,1,,sign-off on r2's first ECO round in a worktree of its own, 2630 s on 8 threads: SIGNOFF FAIL (27 passed; slack: hold -0.66 ps at FF on five scan hops; routing: 1 M2 marker; ir open on its tool row at 3.45%/3.09%); port skew 23.2/25.4/26.6 ps; clock slew 39.4 ps; record passes; own checks: ir-spread passes (1.48%/1.61% pins, 1.08%/1.20% cells), flat timing and flat port skew fail (59.4 ps SS)
r2,7edc0be,brockville_ecc,signoff,-4.1,-34.1,1.8,0,1,,whole sign-off after the ECO's second round with --record, 2286 s on 8 threads: SIGNOFF FAIL (26 passed; slack: setup -4.1 ps at SS on 21 egress registers after the second round's scan hold buffers on egr_chN_ready paths; routing: the M2 marker on _03486_; ir open on its tool row at 3.45%/3.09%); port skew 23.6/25.7/26.9 ps; the router's other 117 markers are double-spacing ones that sign-off does not count
r2,7edc0be,both,own-checks,-9.9,,-3.8,,,,make own-checks on r2 after its sign-off: four-state, scan shift, MBIST, SLVT/utilization/channels, port gates and ir-spread (1.48%/1.61%) pass; flat timing fails (setup -9.9 ps func SS, hold -0.5 func FF and -3.8 scan_shift FF) and flat port skew fails (59.8/51.3 ps, FF 47.4 passes), from u_channel0's late clock pin
r2b,7edc0be,brockville_ecc,eco,5.4,0,1.8,0,118,,trial of the ECO's second round with a setup pass at SS between its scan and functional hold passes, on r2's first round in the r2a worktree: 60 scan and 3 functional hold buffers, 14 setup endpoints resized; on the extraction of the result setup +5.4 ps at SS, hold +1.8 ps at FF in every mode, no slew violation; 118 router markers (sign-off counted one of r2's 118); not signed off
t30,030cd4e,brockville_ecc,eco,-5.8,-212.8,1.8,0,121,,the top of run r3 built ahead of it on r2's partition and placement (its 8_final and 9_eco are byte for byte r3's): clock tree on 20 ohm and 0.125 fF per um with branch copies (partitions -5.4 to -1.8 ps at the tree); 2991 + 2024 hold buffers; 0 router violations after the flow's route; ECO clock pass on the head copies (d4454b0) left the partitions -12.0 to -3.6 ps on the extraction; the second round's route stopped once on a pin (DRT-1231) and left 121 clock-structure spacing markers
t30,030cd4e,both,own-checks,2.6,,-1.3,,,,"flat timing and flat port skew only, on t30's ECO result with r2's partition: port skew 48.3/45.3/46.3 ps at SS/TT/FF passes (r2: 59.8/51.3/47.4); flat setup +2.6 ps func SS; hold +1.5 func FF and -1.3 ps scan_shift FF (egr_ch3_ready into u_egress.in_ready) fails"
t30b,d4454b0,brockville_ecc,eco,-1.6,-2.6,1.8,0,0,,"trial: the ECO's second round on r3's first round with a 15 ps setup margin: 85 cells resized (+15.2 ps on the first round's extraction); route of 159 nets with no marker; on the extraction of the result setup -1.6 ps at SS on three egr_ch3_lane1 registers, hold +2.2 ps func FF and +1.8 ps scan FF; not signed off and not in the flow"
r3,d4454b0,ecc_channel,signoff,30.4,0,2.1,0,0,,whole make signoff from an empty build/ in a fresh clone (started at 030cd4e; the checkout moved to d4454b0 before any top stage and no partition input differs): byte for byte r1's layout; SIGNOFF PASS with 29 checks in 1015 s beside the top's back end
r3,d4454b0,brockville_ecc,eco,-5.8,-212.8,1.8,0,121,,whole make signoff: top RTL through both ECO rounds in 10123 s on 7 threads; the same figures as t30 (byte for byte its 9_eco.def); setup -5.8 ps at SS on 21 egr_ch0_lane1 registers after the second round's rerouted setup resizes
r3,d4454b0,brockville_ecc,signoff,-5.8,-212.8,1.8,0,0,,"whole make signoff: top sign-off 3123 s on 7 threads: SIGNOFF FAIL (27 passed; slack open: setup -5.8 ps at SS on 58 endpoints from egr_chN_ready; ir open on its tool row at 3.45%/3.09%; routing's own items pass and it failed only on its stale pending row, now removed); port skew 16.3/18.4/20.0 ps; clock slew 38.3 ps; worst slew 0.315 ns; the second round's 121 clock-structure markers are not counted"
r3,d4454b0,both,own-checks,2.6,,-1.3,,,,"make own-checks in make signoff (1695 s, 4 threads): four-state, scan shift, MBIST, SLVT (0.25%/1.28%)/utilization/channels, flat port skew (48.3/45.3/46.3 ps), port gates and ir-spread (1.48%/1.61% pins, 1.11%/1.10% top cells) pass; flat timing fails on hold -1.3 ps scan_shift FF (egr_ch3_ready into u_egress.in_ready); whole run 20095 s wall clock"
r4,dfc835e,ecc_channel,signoff,25.1,0,5.5,0,0,,whole make signoff THREADS=12 from an empty build/ in a fresh clone on a new machine: no useful-skew chains on the output FIFO; RTL to views 3594 s; the ECO changed nothing; SIGNOFF PASS with 29 checks in 846 s beside the top's back end; port skew 34.7/31.4/29.4 ps; 39855 placed cells
r4,574d07a,brockville_ecc,eco,4.6,0,1.3,0,106,,whole make signoff: top RTL through both ECO rounds in 7660 s on 12 threads (checkout moved from dfc835e to 574d07a during the top's global-route hold repair; no flow input differs); first round 1056 test-mode hold buffers; second round's route stopped once on a pin without access and left 105 clock-structure spacing markers and one M2 short marker in the router's report
r4,574d07a,brockville_ecc,signoff,4.6,0,1.3,0,0,,"top sign-off 1779 s: SIGNOFF FAIL (28 passed; slack failed only on the stale pending row for setup/func/SS, every timing item passes; ir open on its tool row at 3.44%/3.08%); port skew 21.9/23.1/23.5 ps; clock slew 40.3 ps; worst slew 0.318 ns; 46638 placed cells; 418.8 mW"
r4b,01b0d22,brockville_ecc,signoff,4.6,0,1.3,0,0,,"top sign-off again on r4's build after the stale pending row was removed (signoff run -j 8 --out build/signoff/brockville_ecc_r4b, 2241 s beside the own checks): SIGNOFF OPEN, 29 passed, only ir open on its tool row (3.44%/3.08%); every timing item passes"
r4,574d07a,both,own-checks,4.9,,-0.3,,,,"make own-checks in make signoff (1459 s, 4 threads): four-state, scan shift, MBIST, SLVT (0.30%/1.42%)/utilization (47.44%)/channels, port gates and ir-spread (1.47%/1.61% pins, 1.10%/1.21% top cells) pass; flat timing fails on hold -0.3 ps scan_capture FF (scan_in[23] into u_channel2); flat port skew fails at SS, 56.9 ps at the clock-gate clone _51646__leaf3 (TT 41.6, FF 35.3 pass)"
r5,85ff33d,ecc_channel,signoff,25.1,0,5.5,0,0,,"whole make signoff THREADS=12 from an empty build/ in a fresh clone: RTL to views 2170 s (detailed route 1288 s), layout byte for byte r4's; SIGNOFF PASS with 29 checks in 545 s beside the top's back end; also SIGNOFF PASS under --release (3 threads, own output folder)"
r5,5f54afc,brockville_ecc,eco,4.6,0,-7.9,0,79,,top RTL through the ECO's second round in 6299 s (checkout at 5f54afc from the top's tree stage on): eight log-record gate clones on gate-sized taps take a BUFx6f of their own; second round's route stopped once on a pin without access and kept 79 markers (28 shorts) after routing their 61 nets again; hold -7.9 ps at FF on log_holding[81] to count[62]/SI
r5,5f54afc,brockville_ecc,signoff,4.6,0,-7.9,0,0,,"top sign-off of the second round (1835 s): SIGNOFF FAIL, slack 51 of 54 (hold -7.9 ps at FF in every mode), ir open on its tool row; LVS, DRC and routing pass"
r5,7c67c0f,brockville_ecc,eco,5.7,0,2.1,0,0,,"third round by hand on r5's build: 3 hold buffers and a route of 5 nets that cleared all 79 markers (setup then -0.2 ps at SS), then 37 Vt swaps chosen in one session and made without routing in another"
r5,7c67c0f,brockville_ecc,signoff,5.7,0,2.1,0,0,,"top sign-off after the Vt swaps (1556 s): SIGNOFF OPEN, 29 passed, only ir open; own checks (1203 s) fail only on flat hold -1.4 ps at FF on scan_in[23] into u_channel2 (top alone +12.7 ps)"
r5,0acd0e0,brockville_ecc,eco,8.8,0,2.1,0,0,,third round's last pass: scan inputs take 16 ps of hold margin in the test modes; 8 hold buffers and a route of 16 nets (81 markers to 0); 47128 placed cells
r5,a0e4cfb,brockville_ecc,signoff,8.8,0,2.1,0,0,,"final top sign-off (1609 s): SIGNOFF OPEN, 29 passed, only ir open on its tool row (3.44%/3.08%); port skew 21.6/22.7/23.1 ps; clock slew 38.4 ps; 419.0 mW; make handoff HANDOFF_COMMIT=a0e4cfb RUN=r5 gives release 1.1"
r5,a0e4cfb,both,own-checks,12.6,,2.1,,,,"make own-checks on the final layout (1234 s, 4 threads): every check passes; flat timing setup +12.6 ps func SS, hold +2.1 ps FF; flat port skew -43.3/+38.2/+40.8 ps (corrected check, one arrival a register); ir-spread 1.47%/1.61% pins, 1.11%/1.23% top cells; SLVT 0.30%/1.50%"
