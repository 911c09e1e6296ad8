run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
partition_01,cla_partition,a728272,synthesis,,,,,,99736,first count at COLUMNS 160: 12618 cells (96: 7845; 128: 10060)
partition_02,cla_partition,4573ea6,placement,0.684,0.000,0.136,,,110321,placed with scan flops and gates; ideal clock; repair_timing added after -0.988
partition_03,cla_partition,e18db08,cts,0.383,0.000,0.102,,,,tree with 30 clock gate copies; builder latency 1.37-1.42 ns; latest leaf 1.49 ns at ss with derate; placement estimates
partition_04,cla_partition,e18db08,route,0.296,0.000,0.083,0,0,120089,routed and extracted at both corners; no overflow at full track capacity; no antenna violation; ECO found nothing to repair
partition_05,cla_partition,e18db08,signoff timing,0.420,0.000,0.101,,,,timing group passes; port buffers and port budgets added and scan enable nets repaired after slew port_buffers and sdc failed
partition_06,cla_partition,e18db08,signoff layout and decks,,,,0,0,120089,layout and LVS pass; 2 npc.2 markers beside and2_0 removed by padding; IR drop 0.006%; 3.195 mW
partition_07,cla_partition,e18db08,signoff logic,,,,,,,size equiv rtl structure crossings pass; 25 count tree points rest on random runs
top_01,cla_top,4c99d85,placement,0.105,0.000,0.472,,,,placed with the partition's placed views; ideal clock; 5699 repair buffers
partition_08,cla_partition,6d8729b,signoff,0.420,0.000,0.101,0,0,120089,whole sign-off run: SIGNOFF PASS after the count assertion was held off in scan
top_02,cla_top,1bf9d5c,clock tree,0.268,0.000,0.100,,,,trunk up the spine and H in C1; 110 balanced taps; own tree for read registers and clk1; routed: registers 4.74-5.40 ns; partition pins 3.38-3.44 ns; read register margin 0.065 ns; spread 0.96 ns
top_03,cla_top,1bf9d5c,route and eco,0.236,0.000,0.134,0,0,224164,no overflow at full track capacity; pins kept off the south strap ends; 426 diodes at partition inputs; ECO holds slews to 0.47 ns
top_04,cla_top,1bf9d5c,signoff timing,0.684,0.000,0.127,,,,timing group passes; clock skew 0.662 ns; port skew 0.160 ns; clock slew 112 ps
top_05,cla_top,1bf9d5c,signoff layout,,,,0,0,224164,layout group passes after diodes at partition inputs (4 antenna nets before); IR drop 0.198%; 131.3 mW
top_06,cla_top,1bf9d5c,signoff logic,,,,,,,equiv and rtl open on u_partition_0/scan_in[3:0] after stitching; outputs and 3332 registers proved
checks_01,cla_top flat,f669420,flat timing,0.971,0.000,0.039,,,,func and shift at ss and ff with extracted parasitics of both levels; shift bus hold 0.747 ns at worst
checks_01,cla_top flat,f669420,insertion delay,,,,,,,insertion 4.59-5.53 ns (at most 6.0); skew 0.936 ns (at most 0.7) fails; read registers of 7 banks short by up to 0.149 ns without the shared tree credited
top_07,cla_top,1bf9d5c,signoff decks,,,,,0,224164,drc and lvs pass after the SRAM layout replaced its LEF outline in the GDS; density unchecked
top_08,cla_top,07015ef,signoff,0.724,0.000,0.048,0,0,224136,first whole run: FAIL on gatesim (scan run took shifted output beats), electrical (read tree leaf slew 0.513 ns) and levels (partition report older than the RTL)
partition_09,cla_partition,65933eb,signoff,0.420,0.000,0.101,0,0,120089,whole run on the unchanged layout with the current RTL and bench: SIGNOFF PASS
top_09,cla_top,e93f100,clock balance,0.262,0.000,0.136,0,0,,balance stage on extracted wires keeps round 8 of 10; read trees with distance-split branches and hubs; ECO upsizes slew drivers
checks_03,cla_top flat,e93f100,own checks,0.709,0.000,0.125,,,,all pass: skew 0.647 ns; insertion 4.68-5.32 ns; read register margin 0.014 ns; read latency 5 edges; scan shift; reset; floorplan on final layouts
top_10,cla_top,e93f100,signoff,0.567,0.000,0.124,0,0,226823,whole run: SIGNOFF PASS in func and shift; IR drop 0.200%; 131.9 mW; DRC and LVS clean
signoff_01,both,345de2c,make signoff,0.709,0.000,0.124,0,0,,clean clone: both levels SIGNOFF PASS, every own check passes; DEFs equal to top_10 and partition_09; skew 0.649 ns with sign-off parasitics
bench_02,cla_top,8766284,bench,,,,,,,reset runs: first access after reset checked; reset_random added; five RTL faults each caught
clock_01,cla_top flat,e93f100,insertion delay,,,,,,,insertion at three corners for the integration notes: ss 4.677-5.327 ns; tt 2.613-3.004; ff 1.766-2.025
power_01,cla_top,e93f100,power,,,,,,,power by part at ss: clock tree 14.90 mW; SRAM Liberty 37.04 mW inside the 131.9 mW with the configured 6 mW each on top
partition_10,cla_partition,65933eb,clock tree,,,,,,,shallower tree not within reach: inv_16 root 0.018 ns shorter and 0.035 ns wider; tree unchanged
handoff_01,cla_top,e93f100,hand-off set,0.566,0.000,0.124,,,,stand-alone SDC per mode and corner within 0.5 ps of the flow's; set reads in fresh sessions; GDS holds partition and SRAM layouts
top_11,cla_top,ba621c9,clock tree,0.034,0.000,0.135,0,0,,tree to fixed delays: read clusters with clk1 behind a buffer at the pin; balance rounds halve their changes; own checks: skew 0.473 ns, read margin 0.090 ns beyond the check, windows met
partition_11,cla_partition,ba621c9,signoff,0.420,0.000,0.101,0,0,120089,whole run on the rebuilt partition with the reset_random bench run: SIGNOFF PASS
top_12,cla_top,ba621c9,signoff,0.345,0.000,0.134,0,0,227379,whole run: FAIL on clock slew at tt (196 ps over 150) at the read registers of one driver per bank; all else passed
top_13,cla_top,f5077a8,clock tree,0.443,0.000,0.122,0,0,,two read drivers a bank: clock slew at tt 122 ps; skew 0.442 ns; read margin 0.080 ns beyond the check; partial sign-off and own checks pass
signoff_02,both,f5077a8,make signoff,0.443,0.000,0.122,0,0,229633,release run from a clean clone: both levels SIGNOFF PASS; every own and hand-off check passes; DEFs equal to partition_11 and top_13; 65 minutes
clock_02,cla_top flat,f5077a8,insertion delay,,,,,,,insertion at three corners on the release parasitics: ss 4.556-4.997 ns; tt 2.524-2.819; ff 1.689-1.901; skew 0.442/0.295/0.211 ns
bench_03,cla_top,2d1faaf,bench,,,,,,,release survivors: SRAM model checks the port rule of interface section 7 and catches top mutant 101 (control 19 of 20); top 0 and partition 4 argued equivalent at the ports
partition_12,cla_partition,ec419b1,signoff,0.407,0.000,0.091,0,0,230261,spares: 17 clusters (289 cells) fixed and scanned; column spare flops on the result gate (root or plane gate deepened the tree 0.2-0.3 ns); whole run SIGNOFF PASS
top_14,cla_top,7763630,eco,0.284,0.000,0.129,0,0,,spares: 22 clusters (418 cells); first build -0.382 ns at scan_out (partition tree 0.25 ns deeper); partition pins now from the partition's tree; C1 and count-control clusters; reach 737 to 484 um
frozen_01,both,7763630,frozen,,,,,,,1.0 rebuilt from f5077a8 with DEFs equal to signoff_02; pins failed on rst_n and scan_en moved by the pin placer; held at the 1.0 places; pins pin_order outline pass at both levels
eco_01,cla_top,7763630,eco,,,,,,,top trial (stop rule counts the last entry only): open; tuser form failed bench stalls and slew 0.62 ns; stop-rule form stops on slew 1.43 to 2.33 ns with spares 188 to 321 um away
eco_02,cla_partition,9aa8a25,signoff,0.407,0.000,0.091,0,0,230261,partition trial on a spare flop and two gates; hold +0.27 ns at ff both modes; frozen base_layers pins outline clock_tree 0 changes; SIGNOFF PASS; top with its views: SIGNOFF PASS once the frozen table (refused when start equals layout) was taken out
eco_03,cla_partition,9aa8a25,eco plan,,,,,,,change built to need 1099 cells against 272 spares: plan fails for want of a free nor2_1 within 96.6 um
signoff_03,both,7763630,make signoff,0.406,0.000,0.126,0,0,230207,1.1 rebuilt from a clean clone: both levels SIGNOFF PASS; every own and hand-off check passes; DEFs and GDS byte-equal to the project build; skew 0.465 ns; 64 minutes
top_15,cla_top,cdadeb2,eco,0.128,0.000,0.145,0,0,,spares by k-center in each group; 28 clusters of 15 and a tie (448 cells); five on the count control registers (reach there 33.9 um); C1 kept at five clusters after four left reach 511.8 um; overall reach 482.9 um
frozen_02,both,fb28960,frozen,,,,,,,after the top's k-center spare plan: pins pin_order outline pass at both levels against 1.0
eco_04,cla_top,fb28960,signoff,0.346,0.000,0.133,0,0,,top trial (stop rule counts the last entry only) on k-center spares: 3 gates 11-15 um from their cluster and one buf_8 on entry_last_q; 15 nets rerouted; frozen base_layers pins outline clock_tree 0 changes; SIGNOFF PASS; flat +0.723/+0.133 ns; skew 0.407 ns
eco_05,both,9eec93c,signoff,0.346,0.000,0.133,0,0,,partition trial (eco_02 edits byte for byte) judged on the k-center top: partition SIGNOFF PASS with frozen 0 changes; top with its views and GDS SIGNOFF PASS; flat +0.723/+0.133 ns; skew 0.407 ns
signoff_04,both,9eec93c,make signoff,0.346,0.000,0.133,0,0,232225,release 1.1 from a clean clone: both levels SIGNOFF PASS; every own and hand-off check passes; DEFs and GDS byte-equal to the project build; flat +0.723/+0.133 ns; skew 0.407 ns; 59 minutes
top_16a,cla_top,78417eb,signoff timing,0.282,0.000,0.136,,,,one buf_8 a SRAM pin: sram-slew fails (0.069 ns at ss with 413 pins over; 0.043 ns at tt with 78 over): the macro counts slew 10-90%; frozen stopped on a net named like its buffer
top_16b,cla_top,b5ac1fb,signoff timing,0.359,0.000,0.131,,,,bufinv_8 and clkinv_8 a pin: sram-slew passes (0.044 / 0.028 / 0.021 ns); spare reach over count control 269.7 um after the incremental placement; count trial ECO stage fails (eco_06)
top_16c,cla_top,6c589ff,signoff timing,0.327,0.000,0.131,,,,count control registers held: sram-slew passes (0.044 / 0.028 / 0.022 ns); reach 598.0 um overall and 21.3 um over count control; count trial ECO stage passes; the 1.2 top
checks_03,cla_top,087510a,checks,,,,,,,sram-slew fails on the 1.1 layout (416 pins over at every corner); hand-off SDC check fails on a changed sram_pin_slew; frozen-1.1 byte compare fails on the top; cell-origin fails on unknown cells
frozen_03,both,d8ceb92,frozen,,,,,,,1.1 rebuilt from 9eec93c byte for byte; 1.2 top pins pin_order outline 0 changes against 1.1; partition DEF and GDS equal to 1.1 byte for byte; both levels pass frozen-1.0 too
signoff_05a,both,087510a,make signoff,0.327,0.000,0.131,0,2,248397,first release run of 1.2 from a clean clone: partition SIGNOFF PASS; top SIGNOFF FAIL on DRC alone (ct.1_b x2: a router mcon merged with the cell's own at SET_B of a spare sdfstp_1 whose LEF leaves that mcon out)
signoff_05,both,d8ceb92,make signoff,0.327,0.000,0.131,0,0,248397,release 1.2 from a clean clone: both levels SIGNOFF PASS; every own and hand-off check passes; SRAM slew 0.044/0.028/0.022 ns; flat +0.717/+0.131 ns; skew 0.466 ns; DEFs and GDS equal to the project build; 75 minutes
eco_06,cla_top,d8ceb92,signoff,0.328,0.000,0.131,0,0,,top trial on 1.2 (stop rule counts the last entry only): first ECO stage on build B failed on estimates (0.625 ns slew; count control registers drifted 135 um from their clusters); on the held top 3 gates 6-13 um from their cluster and one buf_8; 13 nets rerouted; frozen base_layers pins outline clock_tree 0 changes; SIGNOFF PASS; flat +0.717/+0.131 ns; skew 0.466 ns
eco_07,both,d8ceb92,signoff,0.327,0.000,0.131,0,0,,partition trial (eco_02 edits byte for byte) on the 1.2 top: partition SIGNOFF PASS with frozen 0 changes; 1.2 top with its views and GDS SIGNOFF PASS; flat +0.705/+0.131 ns; skew 0.466 ns
eco_08,cla_top,21b4977,eco plan,,,,,,,discard flags as a metal-only change on 1.2 (trial): 16 changed endpoints narrowed onto 2 nets; plan stops in the cut: header_kind[3] unreadable by any spare at the 0.5 ns limit (54.7 fF against 33.1 fF); line flag alone (12 cells) stops on a chain (_04251_ 139.1 fF against 31.0 fF); change stopped before edits
eco_09,cla_top,e973a20,signoff,0.329,0.000,0.131,0,0,249492,discard flags as an all-layer change on the 1.2 top: 16 endpoints narrowed onto 2 nets; 21 logic + 4 scan flops + 51 buffers (38 buf_12 chains, 13 buf_2 taps) in free sites; 29 on sites crossed by 66 1.2 nets rerouted; 172 fill removed and 165 added; no 1.2 cell moved; 182 nets routed with 0 violations; round 1 missed 0.45 ns on two crossed nets (refused in round 2); chain 0 2578 to 2582; SIGNOFF PASS
signoff_06,both,04f6fb8,signoff,0.329,0.000,0.131,0,0,249492,release 1.3 from a clean clone: partition and 1.2 top rebuilt byte for byte (1.2 digests held), change built equal to eco_09; SIGNOFF PASS for cla_partition cla_top eco_discard_flags; own checks on both tops and 1.3 hand-off checks pass; 129 min
top_17,cla_top,04f6fb8,measure,0.329,0.000,0.131,,,249492,repair cells of the 1.3 top by net class: 10696 (3503 slew and load; 6091 timing repair all from the tree stage setup repair on 4 scan_out endpoints; 923 hold; 98 antenna; 81 port); flow extraction reads setup 0.032 ns below sign-off on average (std 0.050) and output ports 0.29 to 0.35 ns below; wire floor 553 buf_16 (1018 on extracted wire figures)
frozen_04,both,3695bdd,frozen,,,,,,,1.3 rebuilt from 04f6fb8 with its change (DEF 3d8671b0 and GDS 8f459127 as released) and 1.2 from d8ceb92 (e857f8ff and fd848f84 as released); 1.4 partition byte for byte that of 1.2 and 1.3; 1.4 top pins pin_order outline 0 changes against 1.3
top_18,cla_top,e3aa28c,signoff,0.638,0.000,0.105,0,0,222356,area recovery on the 1.4 RTL in the 1.3 die: setup repair on failing paths only; hold repair at missing ends; margins from top_17 (setup 0.70/0.27 ns; hold 0.10/0.12 ns); upsizing before buffering; buffers below buf_4 barred; scan_out chains of buf_16; route stage upsizes only; antenna stage buffers 1 partition input; 14621 placed cells (1.3: 20605); cell area misses 215000 (open)
signoff_07,both,e3aa28c,signoff,0.638,0.000,0.105,0,0,222356,release 1.4 from a clean clone in 67 min: cla_partition SIGNOFF PASS; cla_top SIGNOFF OPEN (cell_area_um2 goal listed in signoff/pending); every own check and the hand-off checks pass; layouts equal the project build; partition equal to 1.2 and 1.3
eco_10,cla_top,5216db3,eco route,,,,,,,top rehearsal (count_status) on the 1.4 top stops at the global route of its 18 changed nets (spine congestion; 2 changed pins walled in by held wires); a trial freeing 26 nets routed clean but left 9 nets over 0.5 ns; open
top_19,cla_top,86a8a4e,measure,0.638,0.000,0.105,,,222356,1.4 top measured without change: sram-slew now holds clk0 and clk1 to sram_pin_slew and fails (16/16/3 of 16 pins over at ss/tt/ff; clk1 0.097/0.056/0.041 ns on clkbuf_4 within 9 um; clk0 0.065/0.042/0.032 ns on buf_16); spare-room cap 66% below the walled pins (76.6 and 80.9%) fails 4 of 28 clusters (count_control_1_0 76.4%; count_control_3_0 70.5%; port_channel_2_0 and _4_0); planner wire estimate of 0.2 fF/um reads the rehearsal nets 1.11 to 1.49 times low (6564 sample nets 1.02 on average); ECO routes of the 1.2 rehearsal at most 1.12 times Manhattan; reach 605.8 um set by u_reset_sync.stage_1 with u_bank_3.write_select_n second
top_20,cla_top,85f5d0f,antenna,0.426,0.000,0.117,0,0,224026,spare room reach and readable drivers (before the clock pin drivers and the fix stage): count control clusters by plan east of the spine (met1-met3 signal share 0.079 mean against 0.438 on 1.4); 17 cover clusters by k-center with the reset synchronizer; reach 399.2 um (1.4: 605.8); 53 of 53 named nets readable (1.4: 19); soft blockages at 50% density and padding; 14730 placed cells
eco_11,cla_top,e5bde99,eco plan,,,,,,,metal-only stage with a measured wire model (tree x 1.33 at 0.25 fF/um); count_status refused on the 1.4 top in its plan: 6 nets beyond their drivers' room (among them the 4 that the eco_10 trial extracted over 0.5 ns); walls freed only within their drivers' room and held to it; OpenROAD antenna check and spare diodes; make eco-seeded passes
top_21,cla_top,f4f91d8,fix,0.524,0.000,0.105,0,0,226221,release 1.5 layout (73726cf then f4f91d8 with its probe cell replaced): clock pin drivers (clk0/clk1 0.045/0.030/0.025 ns at ss/tt/ff); spares of top_20; fix stage sized 73 drivers and added 11 buffers and 2 delay cells; partial sign-off slack and electrical pass; 14925 placed cells; cell area misses the 225000 cap (open)
eco_12,both,f4f91d8,eco route,,,,,,,rehearsals on the 1.5 top: count_status refused in its plan without --narrow (a spare nor2_1 carries 14.1 fF against 12.2 fF of room) and made with --narrow (6 spares; 14 nets; 0 pins over; its whole sign-off run not run); row_changed refused in its plan (count_pipeline[0] 33.8 fF against 26.1 fF by the top's wire model); make eco-seeded on the 1.4 rebuild: every case as expected; open
frozen_05,both,f4f91d8,frozen,,,,,,,1.4 rebuilt from e3aa28c (DEF 50400982 and GDS e0f8af96 as released); 1.5 partition byte for byte that of 1.2 to 1.4; 1.5 top pins pin_order outline 0 changes against 1.4
signoff_08,both,f4f91d8,signoff,0.524,0.000,0.105,0,0,226221,release 1.5 from a clean clone in 82 min: cla_partition SIGNOFF PASS; cla_top SIGNOFF OPEN (cell_area_um2 and cell_area_1_5_um2 goals listed in signoff/pending); every own check and the hand-off checks pass; layouts equal the project build; partition equal to 1.2 to 1.4; a first run on 73726cf failed LVS on a probe_p_8
bench_04,cla_top,1c77718,bench,,,,,,,1.6 input parser: test=discard resets 1.1/6.0/11.9 ns after the last beat of a template and a loop-entry packet and sends the rest of a loop entry cut after its header with tuser on every beat; discard_late_user; each new check fails on the 1.5 parser at 96/128/160 columns in the four-state simulator and Verilator and passes on 1.6; first access after reset now required at exactly the fourth edge
top_22,cla_top,fae8c28,fix,0.499,0.000,0.102,0,0,223841,1.6 top laid out from its new netlist (7752 cells): readable read of the nor4b _08452_ through a buf_4; first layout hold 0.097 ns at a scan data input (flow 0.120); fix stage pads scan data inputs under 0.125 ns (33) and input-port ends (5); 14624 placed cells; cell area within the 225000 cap; reset-to-clock window at the input registers measured
frozen_06,both,fae8c28,frozen,,,,,,,1.5 rebuilt from f4f91d8 (DEF 14791c3d and GDS 2755ad40 as released); insertion lines of signoff_08 taken again on its sign-off extraction; 1.6 partition byte for byte that of 1.2 to 1.5; 1.6 top pins pin_order outline 0 changes against 1.5
signoff_09,both,9cc2711,signoff,0.499,0.000,0.102,0,0,223841,release 1.6 from a clean clone in 87 min: cla_partition SIGNOFF PASS; cla_top SIGNOFF OPEN (cell_area_um2 aim of 215000 listed in signoff/pending; the 225000 cap met); every own check and the hand-off checks pass; layouts equal the project build; partition equal to 1.2 to 1.5
bench_05,cla_top,a4ee20f,bench,,,,,,,test=reset_edge: rst_n falling at each 0.1 ns over two periods about the last beat of a template and a loop-entry packet with the routed 1.6 top's delays at ss and ff (964 cases); 1.6 parser fails from -5.1 to +0.7 ns (ss) and -1.7 to +0.3 ns (ff); 1.7 parser 0 failures; played within test=discard; bench reset check lets the reset edge take a beat
top_23,cla_top,e111417,fix,0.538,0.000,0.110,0,0,223896,1.7 top laid out from its new netlist (7757 cells): readable gate found by cell and inputs (nor4b _07743_); first layout slew 0.597 ns after three fix rounds; second hold 0.089 ns at a loop-store scan input (flow 0.123; sign-off extraction 0.042 ns more clock latency); fix stage five rounds and hold ends to 0.15 ns (17 input ends and 274 scan inputs); reset edge at the pins -0.476/+0.661 ns ss and +0.008/+0.378 ns ff
frozen_07,both,e111417,frozen,,,,,,,1.6 rebuilt from 9cc2711 (DEF ef52eaa7 and GDS ae31ece8 as released); 1.7 partition byte for byte that of 1.2 to 1.6; 1.7 top pins pin_order outline 0 changes against 1.6
signoff_10,both,e111417,signoff,0.538,0.000,0.110,0,0,223896,release 1.7 from a clean clone in 84 min: cla_partition SIGNOFF PASS; cla_top SIGNOFF OPEN (cell_area_um2 aim of 215000 listed in signoff/pending; the 225000 cap met); every own check including reset-window and the hand-off checks pass; layouts equal the project build; partition equal to 1.2 to 1.6
