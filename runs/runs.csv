run,rtl,change,stage,wns_clk_ns,tns_clk_ns,wns_fab_clk_ns,tns_fab_clk_ns,hold_clk_slow_ns,hold_clk_fast_ns,sram_read_wns_ns,overflow,cell_area_um2,utilization,cells_synth,cells_placed,record
place-01,A,first placement: ABC area script; wirelength-driven placement at density 0.6; default repair_timing,place,-3.829,-475.933,1.734,0.000,-0.601,-0.246,-0.06,no global route,492559,0.5173,25429,33675,place_01_first_placement.rst
place-02,A,ABC speed script (ABC_AREA=0); otherwise as place-01,place,-4.714,-541.239,1.697,0.000,-0.698,-0.285,,no global route,565333,0.5279,30207,37835,place_02_synthesis_and_placement.rst
exp-03,A,from place-01 after repair_design: no setup repair,repair only,-5.53,-764.44,,,,,,no global route,,,25429,,place_02_synthesis_and_placement.rst
exp-04,A,from place-01 after repair_design: repair_timing without buffering,repair only,-3.66,-495.09,,,,,,no global route,,,25429,,place_02_synthesis_and_placement.rst
exp-05,A,scan enables open; wirelength-driven placement,place,-4.674,,,,,,,no global route,,,25429,,place_02_synthesis_and_placement.rst
exp-06,A,scan enables open; timing-driven placement at 0.6,place,-2.059,,,,,,,no global route,,,25429,,place_02_synthesis_and_placement.rst
exp-07,A,scan_en buffered before placement; timing-driven at 0.6,place,-2.132,,,,,,,no global route,,,25429,,place_02_synthesis_and_placement.rst
exp-08,A,as exp-07 at density 0.8,place,-1.910,,,,,,,no global route,,,25429,,place_02_synthesis_and_placement.rst
exp-09,A,as exp-07 with default repair_timing (buffering),place,-2.165,,,,,,,no global route,,,25429,,place_02_synthesis_and_placement.rst
exp-10,A,ABC speed script; scan enables open; timing-driven at 0.6,place,-3.039,,,,,,,no global route,,,30207,,place_02_synthesis_and_placement.rst
place-11,A,ABC area; timing-driven at 0.7; repair_timing by sizing; pin swap; cloning and load split only,place,-1.642,-229.109,1.303,0.000,-0.448,-0.180,,no global route,513718,0.5241,25429,37739,place_02_synthesis_and_placement.rst
place-12,A,place-11 with scan_en and test_mode released from case analysis during repair,place,-1.642,-229.109,1.303,0.000,-0.448,-0.180,,no global route,513749,0.5241,25429,37740,place_01_first_placement.rst
place-13,A,ABC speed script with place-12 flow,place,-3.069,-393.063,1.290,0.000,-0.662,-0.270,,no global route,584576,0.5339,30207,42157,place_02_synthesis_and_placement.rst
place-14,A,ABC speed script; weak single-size gates made dont-use,place,-2.520,-319.861,1.298,0.000,-0.628,-0.257,,no global route,630727,0.5356,37600,49579,place_02_synthesis_and_placement.rst
place-15,B,new RTL revision; place-12 flow,place,-2.768,-142.123,1.301,0.000,-0.642,-0.262,,no global route,655225,0.5399,35292,52723,
place-16,C,new RTL revision; place-12 flow,place,-1.894,-266.507,1.314,0.000,-0.698,-0.285,,no global route,581698,0.5363,29388,45641,
place-17,D,clean CI run from synthesis with checks and early sign-off (5 min 45 s at 8 threads),place,-1.073,-92.388,1.309,0.000,-0.661,-0.270,-0.01,no global route,621956,0.5329,33734,48685,flow_checks.rst
place-18,E,new RTL revision; place-12 flow,place,-1.237,-108.473,1.239,0.000,-0.673,-0.275,-0.319,no global route,612551,0.5332,,47351,place_03_read_registers.rst
place-19,F,read-data registers fixed at their SRAM pins during global placement,place,-1.045,-45.437,1.238,0.000,-0.688,-0.281,0.572,no global route,527718,0.5286,25743,39046,place_03_read_registers.rst
exp-20,F,as place-19 without keeping the placer's timing-driven resizing,place,-1.591,,1.892,,,,0.572,no global route,,,25743,33026,place_03_read_registers.rst
place-21,G,clean CI run at density 0.7 (3 min 29 s at 8 threads),place,-0.485,-24.378,1.339,0.000,-0.653,-0.267,0.572,no global route,522961,0.5239,26021,37951,place_04_density.rst
exp-22,G,as place-21 at density 0.75,place,-0.294,-5.288,1.348,,,,,0 (global route 21.2%),,0.5230,26021,37698,place_04_density.rst
exp-23,G,as place-21 at density 0.8,place,-0.266,-8.558,1.698,,,,,0 (global route 21.0%),,0.5233,26021,37818,place_04_density.rst
place-24,H,clean CI run at density 0.75 (3 min 41 s at 8 threads),place,-0.391,-8.263,1.369,0.000,-0.685,-0.280,0.572,not read,519492,0.5228,,37558,place_04_density.rst
place-25,I,as place-24 with the global route estimate in the placed report,place,-0.342,-6.709,1.380,0.000,-0.701,-0.286,0.572,0 (global route 21.3%),519031,0.5226,26019,37604,place_04_density.rst
ci-26,I,clean CI run of commit c5eb8fd from a fresh clone with an empty HOME (whole .ci/run 10 min 18 s),place,-0.342,-6.709,1.380,0.000,-0.701,-0.286,0.572,0 (global route 21.3%),519031,0.5226,26019,37604,flow_checks.rst
full-27,intermediate,trial back end on a placement of an intermediate RTL revision; whole sign-off run (FAIL: rtl crossings antenna slack electrical record),signoff,-3.205,,,,0.183,0.056,,0,694643,0.552,35283,54721,signoff_01_first_full_pass.rst
ci-28,I,clean CI run of commit d37a6c8 from a fresh clone with an empty HOME (whole .ci/run 10 min 21 s; mutants 30 of 30 and 18 of 20; coverage 100% lines and branches),place,-0.342,-6.709,1.380,0.000,-0.701,-0.286,0.572,0 (global route 21.3%),519031,0.5226,26019,37604,flow_checks.rst
ci-29,I,clean CI run of commit 702420e from a fresh clone with an empty HOME (whole .ci/run 9 min 18 s),place,-0.342,-6.709,1.380,0.000,-0.701,-0.286,0.572,0 (global route 21.3%),519031,0.5226,26019,37604,flow_checks.rst
cts-30,I,make grt after ci-29 in the same clone: scan stitching and the clock tree with trunks (147 s at 8 threads),cts,-0.417,-7.086,1.288,0.000,-0.031,-0.001,,,,,26019,39286,tree_01_first_tree.rst
grt-30,I,global route of cts-30 (197 s at 8 threads),grt,-1.374,-244.721,,,0.049,0.028,,0,,,26019,,tree_01_first_tree.rst
grt-31,I,make final at 2bb5ca8 plus the flow changes of 99fb9ee and f3e69cd: 642 protection diodes at the SRAM pins; global route,grt,-1.315,-237.556,,,0.104,0.066,,0,,,26019,40637,signoff_02_current_rtl.rst
route-31,I,detailed route of grt-31 with two in-session repair rounds; nominal extraction (7 min 45 s at 8 threads incl. global route),route,-0.661,-12.624,1.179,0.000,0.020,0.002,,0,569341,,26019,40796,signoff_02_current_rtl.rst
full-31,I,make signoff on route-31 (signoff -j 6; 21 min): SIGNOFF FAIL on rtl crossings antenna electrical record (pending rows to remove) routing lvs parasitics (9 open nets) and slack (setup -1.034 func slow; hold -0.056 shift slow),signoff,-1.034,-66.58,,,-0.056,-0.004,,0,569341,,26010,40796,signoff_02_current_rtl.rst
exp-32,I,global placement with the placer's resizing reverted (-keep_resize_below_overflow 0); rejected,place,-1.694,-197.186,2.007,0.000,-0.674,-0.275,0.572,0,500782,0.5167,26019,33387,signoff_02_current_rtl.rst
cts-33,I,tree of place-25 (repeated exactly) with setup repair at a 0.6 ns margin and delay cells at the reset synchronizers' first stages,cts,-0.388,-8.783,1.288,0.000,-0.031,-0.001,,,,,26019,39345,signoff_02_current_rtl.rst
grt-33,I,global route of cts-33 with two repair passes,grt,-1.349,-196.137,,,0.168,0.091,,0,,,26019,,signoff_02_current_rtl.rst
route-33,I,detailed route of grt-33; extraction scaled to sign-off's corners (slow 1.12 times the nominal capacitance),route,-0.797,-44.377,,,0.110,-0.021,,0,,,26019,,signoff_02_current_rtl.rst
exp-34,I,placement with an inclusive region per quantizer at 70% of its area around its placed centroid; rejected,place,-3.433,-823.260,1.279,0.000,-0.675,-0.275,0.570,108,514243,0.5211,26019,37176,signoff_02_current_rtl.rst
exp-35,I,as exp-34 with regions at 55%; rejected,place,-5.788,-1062.161,,,,,,1277,,,26019,,signoff_02_current_rtl.rst
eco-33,I,three ECO rounds on route-33 (sizing; then slew and hold; then the rest) each with a full reroute (18 min at 8 threads),eco,-0.688,-30.340,1.067,0.000,0.154,0.031,,0,574873,,26019,40937,signoff_02_current_rtl.rst
full-33,I,signoff on eco-33 (flow of 751a78e without its clock wire limit and ECO antenna order; -j 6; 21 min): SIGNOFF FAIL on clocks (163 ps at typical on one pin) and stale pending rows; setup -0.688 open; routing LVS DRC antenna electrical hold passed,signoff,-0.688,-30.34,,,0.042,0.021,,0,574873,0.5406,26010,40937,signoff_02_current_rtl.rst
release-34,I,make signoff in a clean clone of 751a78e with an empty HOME (build 35 min at 8 threads; sign-off -j 8 22 min; own checks 9 min): SIGNOFF FAIL on antenna (1 net ratio 431) clocks (pending row) electrical (12 slew pins up to 2.68 ns); setup -0.765 and shift hold -0.223 open; trunk split by repair_clock_nets,signoff,-0.765,-69.988,1.010,0.000,-0.223,-0.045,,0,588348,0.5449,26010,41838,signoff_03_release_runs.rst
release-36,I,make signoff in a clean clone of 47ef9f2 with an empty HOME (build 35 min at 8 threads; sign-off -j 8 20 min): SIGNOFF FAIL on antenna (10 nets up to ratio 370.8) and electrical (1 SRAM input 0.603 against 0.595 ns); setup -0.921 open; clocks and hold passed,signoff,-0.921,-87.639,1.044,0.000,0.176,0.076,,0,579394,0.5420,26010,41222,signoff_03_release_runs.rst
ci-37,I,clean CI run of commit e1500c9 from a fresh clone with an empty HOME (.ci/run 10 min): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target; placement as place-25,place,-0.342,-6.709,1.380,0.000,-0.701,-0.286,0.572,0 (global route 21.3%),519031,0.5226,26019,37604,flow_checks.rst
qloop-1,J (trial),loop values registered at the pixel edge and resolved a clock later; lane-local share copy (4 threads),place,-0.565,-23.07,,,,,,,532474,,,39196,quantizer_loop_revision.rst
qloop-2,J (trial),as qloop-1 with each below-error sum as one adder tree; outline grew to 2540.16 x 1270.08 um,place,-0.787,-43.78,,,,,,,554301,,,41401,quantizer_loop_revision.rst
qloop-3,J (trial),as qloop-1 with the next pair's below-left part cleared at its inputs,place,-0.604,-13.93,,,,,,,528883,,,38745,quantizer_loop_revision.rst
qloop-4,J (trial),lane-local share copy only,place,-0.498,-12.93,,,,,,,522431,,,37852,quantizer_loop_revision.rst
qloop-5,J,final revised RTL: lane-local share copy with its assertion,place,-0.464,-12.41,,,,,,,522328,,,37816,quantizer_loop_revision.rst
qloop-6,J (trial),duplicated loop register kept by keep attributes; outline grew,place,-1.058,-97.27,,,,,,,540056,,,38827,quantizer_loop_revision.rst
grt-37,I,release-36 tree (4_cts of 47ef9f2) with the global-route stage of d7ac08b: layer RC fitted to extraction; setup slew and hold repair in two incremental passes (17 min at 4 threads),grt,-0.904,-50.009,,,0.274,0.100,,0,,,,,route_repair_runs.rst
route-37,I,detailed route of grt-37 with antenna rounds (two rounds to 0 nets; 13 min at 6 threads),route,-0.644,-29.653,,,0.180,0.054,,0,,,,,route_repair_runs.rst
eco-37e,I,incremental ECO on route-37: 8 SRAM input buffers; 17 nets rerouted (trials eco-37a to eco-37d in the record),eco,-0.644,-29.655,,,0.180,0.047,,0,,,,,route_repair_runs.rst
exp-38a,J,placement at density 0.90; judged by global route with fitted RC and ideal clocks (-0.935 at 0.75),place,-0.703,-108.422,1.662,,,,,,,,,,route_repair_runs.rst
exp-38b,J,placement with fitted RC for the estimates at density 0.75 (same judge),place,-1.448,-252.998,1.549,,,,,,,,,,route_repair_runs.rst
exp-38c,J,placement with fitted RC at density 0.90 (same judge),place,-1.727,-285.856,1.593,,,,,,,,,,route_repair_runs.rst
exp-38e,J,placement at density 0.95 (same judge),place,-0.751,-105.808,1.698,,,,,,,,,,route_repair_runs.rst
grt-38f,J,qloop-5 placement (density 0.75) through tree and the new global-route stage,grt,-0.879,-62.290,,,0.263,0.080,,0,,,,,route_repair_runs.rst
grt-38a,J,exp-38a placement (density 0.90) through tree and the new global-route stage,grt,-0.695,-54.456,,,0.218,0.092,,0,,,,,route_repair_runs.rst
route-38a,J,detailed route of grt-38a with two antenna rounds to 0 nets; DRC 0; 1 electrical miss,route,-0.545,-31.878,,,0.070,-0.037,,0,,,,,route_repair_runs.rst
release-38,J,make signoff in a clean clone of 0e8d687 with an empty HOME (build and views 43 min at 8 threads; sign-off -j 8 20 min): SIGNOFF FAIL on three trunk nets that the ECO router left open (routing LVS parasitics DRC) and two stale pending rows; setup -0.545 open; hold antenna electrical clocks power passed,signoff,-0.545,-31.885,1.327,0.000,0.160,0.078,,0,579489,,25951,40929,signoff_04_release_38.rst
ci-39,J,clean CI run of commit f7971cd from a fresh clone with an empty HOME (.ci/run 11 min at 4 threads): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target,place,-0.287,-10.006,1.841,0.000,-0.652,-0.266,0.570,0 (global route 20.7%),516763,0.5219,25960,37361,flow_checks.rst
release-39,J,make signoff in a clean clone of f7971cd with an empty HOME (stages and views 42 min at 8 threads; sign-off -j 8 21 min; own checks 10 min) then signoff --release: SIGNOFF OPEN (27 passed; setup open); own checks pass but the trunk report (6.72 um of Metal3 stubs),signoff,-0.545,-31.881,1.325,0.000,0.159,0.081,,0,579489,,25951,40929,signoff_05_release_39.rst
route-39v,J,detailed route of release-39's global route with -via_access_layer Metal4 (trunk stubs 1.92 um against 0.96 um without; 9 min at 8 threads),route,-0.604,-29.712,,,0.076,-0.035,,0,,,,,trunk_stub_trials.rst
fence-G65,J,quantizer fences at a fill of 0.65 on release-39's floorplan; judged by a global route with fitted RC and ideal clocks (release-39's placement read -0.703 / -108.4),place,-0.292,-17.213,1.362,,,,,0,,,,,quantizer_fences.rst
fence1,J,make final from the fenced placement (commit bdcd990 flow at 4 threads): placement and tree as fence-G65; hold repair with -allow_setup_violations put a 0.748 ns delay cell on the routed worst path; six slew misses left after the ECO,route,-0.085,-0.099,,,-0.021,0.020,,0,507762,0.5190,25960,36398,quantizer_fences.rst
fence2,J,fence1's tree with hold repair that may not cost setup and slew repair after it; routed worst path at a configuration register; 138 electrical misses routed; ECO stopped,route,-0.212,-0.545,,,0.039,0.016,,0,,,,,quantizer_fences.rst
fence3,J,fence2 with each quantizer's registers on a clock tree of their own (commit 8c8efe7 flow at 4 threads); global route +0.006 after repair; one routed miss at a lane 3 below sum,route,-0.062,-0.062,,,0.142,-0.021,,0,,,,,quantizer_fences.rst
eco-S2,J,the ECO of commit 5a24eed (sizing of the last setup misses; detoured nets buffered ahead of the resizer) on fence3's routed database: three rounds; 2 cells sized; no electrical miss left,eco,0.073,0.000,,,0.167,0.043,,0,,,,,quantizer_fences.rst
release-40,J,make signoff in a clean clone of 152e0ee with an empty HOME at 8 threads (fences and quantizer clock trees; trunk pin access): SIGNOFF FAIL on setup alone (27 passed; -0.069 ns on two lane 3 result-stage endpoints); own checks stopped during the kit antenna deck,signoff,-0.069,-0.109,,,0.168,0.093,,0,570104,,25951,40319,signoff_06_release_41.rst
ci-41,J,clean CI run of commit 4024508 from a fresh clone with an empty HOME (.ci/run 625 s at 4 threads): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target,place,-0.053,-0.201,1.373,0.000,-0.673,-0.275,,0 (global route 20.4%),507762,0.5190,25960,36398,flow_checks.rst
release-41,J,make signoff in a clean clone of 5a24eed with an empty HOME at 8 threads (release-40 with ECO sizing of the last setup misses): SIGNOFF PASS (28 passed) and signoff --release SIGNOFF PASS (29 passed); own checks pass but the trunk report (one 6.24 um Metal3 jog),signoff,0.051,0.000,,,0.168,0.093,,0,570123,,25951,40318,signoff_06_release_41.rst
ci-42,J,clean CI run of commit bb22058 from a fresh clone with an empty HOME (.ci/run 673 s at 4 threads): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target,place,-0.053,-0.201,1.373,0.000,-0.673,-0.275,,0 (global route 20.4%),507762,0.5190,25960,36398,flow_checks.rst
trunk-t1,J,from release-41's 5_1_grt: trunks routed alone in a session of their own and held as fixed shapes through detailed route and the ECO; trunk report PASS on the routed and final databases (flow figures after the ECO),eco,0.004,0.000,,,0.156,0.040,,0,570144,,25951,40315,trunk_preroute.rst
trunk-t2,J,trunk-t1's routed database; ECO sizes under its 0.05 ns setup margin in every round that runs: +0.035 ns after round 1 and +0.022 ns after round 2 (flow figures),eco,0.022,0.000,,,0.156,0.040,,0,570155,,25951,40315,trunk_preroute.rst
trunk-t3,J,trunk-t1's routed database; ECO sizes under the margin in the first round only (committed flow): +0.035 ns (flow figures),eco,0.035,0.000,,,0.156,0.040,,0,,,25951,,trunk_preroute.rst
release-42,J,make signoff in a clean clone of 6b470bd with an empty HOME at 8 threads (trunks routed alone first and held through detailed route and the ECO; first-round ECO sizing under the 0.05 ns margin): SIGNOFF PASS (28 passed) and every own check passes (trunk report PASS),signoff,0.070,0.000,,,0.150,0.083,,0,570309,,25951,40331,signoff_07_release_42.rst
ci-43,J,clean CI run of commit c9a0f0f from a fresh clone with an empty HOME (.ci/run 650 s at 4 threads): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target,place,-0.053,-0.201,1.373,0.000,-0.673,-0.275,,0 (global route 20.4%),507762,0.5190,25960,36398,flow_checks.rst
power-a,J,placement shares tie cells (up to 8 loads in 40 um); clock tree and quantizer tree buffers sg13g2_buf_4; SRAM write clocks 0.8 ns ahead; repair_timing -recover_power on every cell at global route; power at global route estimated 114.67 mW (clock 10.07 mW; fabric repeaters sized down cost 1.2 mW); SRAM inputs over the slew limit after the recovery,grt,-0.056,-2.278,,,0.044,0.036,,0,525278,,25960,35827,power_area_recovery.rst
power-b,K,as power-a without the recovery; a tree buffer every 300 um; revised lane RTL (share-copy guard); estimated 114.69 mW (clock 9.29 mW); 19 slew and capacitance misses and root clock nets with 32 loads,grt,-0.066,-0.066,,,0.077,0.024,,0,524563,,25928,35357,power_area_recovery.rst
power-c,K,as power-b with leaf buffers sg13g2_buf_2 where the slew allows; tree roots sg13g2_buf_4; root nets split to 8 loads; SRAM tie pins not shared; stopped in the first repair pass at global route after legalization lengthened the wires by 11%,grt,,,,,,,,0,,,25928,,power_area_recovery.rst
power-d,K,as power-c with a tree buffer every 100 um and tree roots sg13g2_buf_8; register-only size recovery; the repair left beat[2] at 0.34 pF (0.05 pF in the first route) and setup at -3.2 ns,grt,-3.205,-26.721,,,-0.209,-0.079,,0,,,25928,,power_area_recovery.rst
power-e,J,power-d on the released lane RTL: 5 slew and capacitance misses after the repair,grt,-0.114,-1.540,,,0.154,0.080,,0,,,25960,,power_area_recovery.rst
power-f,K,as power-d with sg13g2_buf_4 leaf buffers and shared SRAM tie pins plus a whole global route after each repair pass; stopped after the first pass at -5.8 ns setup and -1.38 ns hold,grt,-5.818,,,,-1.379,-0.469,,,,,25928,,power_area_recovery.rst
ci-44,J,clean CI run of commit deec0fb (tie sharing in placement) from a fresh clone with an empty HOME (.ci/run 11 min at 4 threads): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target,place,-0.115,-1.761,1.809,0.000,-0.657,-0.268,0.484,,,,25960,32111,power_area_recovery.rst
release-43,J,make signoff in a clean clone of 6cec623 with an empty HOME at 8 threads (shared ties; sg13g2_buf_4 trees; SRAM read and write clocks 0.8 ns ahead; register size recovery): sign-off failed the port skew of clk (0.709 ns at the bit-plane skid's head registers; chain of ten buffers spread by legalization); 115.16 mW and 534136 um2 from sign-off's tables; run stopped during DRC for the ECO fix (flow figures after the ECO),eco,0.006,0.000,1.325,0.000,0.044,0.052,,0,534136,,25960,36068,power_area_recovery.rst
release-44,J,release-43's clone brought to 6ef732e and db0f073 (ECO cuts late trees' chain buffers; pending power row) and make signoff run again (stages up to detailed route kept): SIGNOFF FAIL (26 passed; shift-mode hold at slow from rst_n -0.026 ns; power goal open at 115.06 mW); clocks passed (port skew 0.285 ns); every own check passed; area 533129 um2,signoff,0.006,0.000,,,-0.026,,,0,533129,,25951,36008,power_area_recovery.rst
release-45,J,fresh clone of 23efb11 (ECO adds a second reset-sample delay cell in the round that cuts chains) with a copy of release-44's build folder; ECO final views sign-off and own checks ran anew: SIGNOFF OPEN (27 passed; power goal open at 115.05 mW); area 533118 um2 (goal met),signoff,0.006,0.000,,,,0.089,,0,533118,,25951,36004,power_area_recovery.rst
fabric-a,J,fabric bus stage 1 placed at the west edge and stage 2 at the east edge of the bus channel before the first placement and held through global placement; the east stage's clock gate left in the west half raised the fab_clk balancing target from 1.36 to 1.97 ns and the chains from 392 to 473 cells; stopped at global route (figures after the tree),cts,-0.014,-0.014,2.002,,-0.337,-0.150,,,480506,,25951,32540,power_area_recovery.rst
fabric-b,J,fabric-a with each stage's clock gate placed among its registers; lane 3's quantizer fence in the bus channel and the bus repeaters stacked against it; 3755 cells moved over 20 um in legalization,place,-7.814,-541.701,2.689,,-0.575,-0.236,,,,,25951,,power_area_recovery.rst
fabric-c,J,fabric-b with the quantizer fences kept out of the bus channel; quantizer loops at -3.895 ns before and -2.660 ns after setup repair; legalization lengthened the wires by 29%; stopped (figure after setup repair),place,-2.660,-460.8,,,,,,,,,25951,,power_area_recovery.rst
fabric-d,J,fabric stages and their gates moved after the timing-driven placement (placement otherwise as release-45); 577 bus repeaters removed and rebuilt and the moved registers' ties shared again; first form of the delay-cell chains; estimated 114.24 mW (fabric pipeline 9.25 against 9.52 mW with 0.55 mW of new input hold cells); 542529 um2 over the area goal; not kept,grt,-0.053,-0.183,,,0.166,0.039,,0,542529,,25951,36056,power_area_recovery.rst
chain-a,J,release-45's placement with latency chains of dlygate4sd3 and dlygate4sd2 stages topped up with buf_2 (144 chain cells against 392); estimated 114.00 mW (clock network 9.25 against 10.05 mW); one SRAM data input at 0.833 ns slew; kept,grt,-0.090,-0.317,,,0.109,0.076,,0,528752,,25951,35575,power_area_recovery.rst
release-46,J,make signoff in a fresh clone of 3e947d8 (release-45's flow) with an empty HOME at 8 threads beside the locked limits and with release-47 running on the same host: every figure and the final DEF equal to release-45's; SIGNOFF FAIL only because the out-of-memory killer stopped the rtl check's Yosys read (27 passed; power goal open at 115.05 mW); every own check passed,signoff,0.006,0.000,,,,0.089,,0,533118,,25951,36004,power_area_recovery.rst
release-47,J,make signoff in a fresh clone of 95a93f4 (latency chains of delay cells) with an empty HOME at 8 threads beside the locked limits: SIGNOFF OPEN (28 passed with the lock check; power goal open at 114.21 mW); area 531004 um2 (goal met); every own check passed and make signoff exited with 0,signoff,0.010,0.000,,,,0.082,,0,531004,,25951,35746,power_area_recovery.rst
ci-47,J,clean CI run of commit d7f7832 from a fresh clone with an empty HOME (.ci/run 533 s at 8 threads): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target,place,-0.115,-1.761,1.809,0.000,-0.657,-0.268,0.484,,,,25960,32111,power_area_recovery.rst
ci-48,J,clean CI run of commit 8d0b05c from a fresh clone with an empty HOME (.ci/run 549 s at 8 threads): signoff lock design bench coverage mutants and the early run passed; check_floorplan held every target,place,-0.115,-1.761,1.809,0.000,-0.657,-0.268,0.484,,,,25960,32111,power_area_recovery.rst
eco1-7,J+ECO1,ECO 1 stage on release 1.3's final database (rebuilt from 79ef536 with release-47's DEF): polarity register placed beside its loads on the south edge; routed and extracted; the polarity register missed setup by 1.19 ns through the drain condition,eco1,-1.188,,,,,,,0,,,26235,,eco1_polarity.rst
eco1-8,J+ECO1,as eco1-7 with registers placed by their inputs: 97 electrical misses (XOR outputs at 1.06 ns of slew; the polarity net at 1.02 ns) and macros left PLACED by the legalization,eco1,0.008,,,,0.179,0.026,,0,,,26235,,eco1_polarity.rst
eco1-10,J+ECO1,as eco1-8 with gates placed by their loads; a sg13g2_buf_8 on far-reaching new nets; registers moved among their clock leaf's registers: load_active at 1.18 ns of slew and 11 loads (9 electrical misses); final stage refused unfixed macros,eco1,0.010,,,,0.179,0.026,,0,,,26235,,eco1_polarity.rst
eco1-11,J+ECO1,as eco1-10 with tap buffers on the base nets that the cone reads and each start cell's placement status restored: 100 cells added; 0 removed or moved; 175 nets rerouted; no hold round; 0 electrical misses; bp_out_data setup +2.124 ns,eco1,0.010,,,,0.179,0.026,,0,532517,,26235,35846,eco1_polarity.rst
signoff-eco1-trial,J+ECO1,signoff run of crake_dth_eco1 on eco1-11 (6 threads): 29 passed; goals open on power (114.26 mW); record failed with no row for crake_dth_eco1 in runs/signoff.csv,signoff,0.010,,,,,0.081,,0,532517,,26235,35846,eco1_polarity.rst
signoff-eco1-record,J+ECO1,as signoff-eco1-trial with --record: SIGNOFF OPEN on the power goal alone; ECO cost 0.048 mW and 1513 um2; 100 cells added; 207 nets rerouted; every own check passed on the same layout,signoff,0.010,,,,,0.081,,0,532517,,26235,35846,eco1_polarity.rst
ci-49,J+ECO1,clean CI run of commit fedb882 from a fresh clone with an empty HOME (.ci/run 960 s at 8 threads beside release-48): signoff lock design bench coverage mutants on release 1.3 and on ECO 1's patched copy (mutants 30 of 30 and 18 of 20 with release 1.3's two survivors) and the four-state runs passed; the early run and check_floorplan passed,place,,,,,,,,,,,25960,,eco1_polarity.rst
release-48,J+ECO1,make signoff in a fresh clone of 1b4c1d7 (brought to fedb882 before the ECO's sign-off) with an empty HOME at 8 threads beside the locked limits: release 1.3 rebuilt with release-47's DEF and SIGNOFF OPEN (28 passed; power goal open at 114.21 mW); ECO 1 with eco1-11's DEF and SIGNOFF OPEN crake_dth_eco1 (30 passed; power goal open at 114.26 mW; ECO goals met: 100 cells added; 207 nets rerouted; 0.048 mW and 1513 um2),signoff,0.010,0.000,,,,0.081,,0,532517,,26235,35846,eco1_polarity.rst
ci-50,J+ECO1,clean CI run of commit 0a858d5 (documents only) from a fresh clone with an empty HOME (.ci/run 859 s at 8 threads): design bench coverage mutants on release 1.3 and on ECO 1's patched copy and the four-state runs passed; the early run and check_floorplan passed; the lock check was not applicable in that clone and passed for both configurations when run alone in it afterwards,place,,,,,,,,,,,25960,,eco1_polarity.rst
ci-51,J+ECO1,clean CI run of commit 5e1a7e4 (pause bench and planted fault) from a fresh clone with an empty HOME (.ci/run 931 s at 8 threads beside release-49): lock design bench coverage mutants and faults on release 1.3 and on ECO 1's patched copy passed (mutants 30 of 30 and 18 of 20 with release 1.3's two survivors; the planted fault caught in both) as did the four-state runs; the early run and check_floorplan passed,place,,,,,,,,,,,25960,,
release-49,J+ECO1,make signoff in a fresh clone of 5e1a7e4 (pause bench and planted fault) with an empty HOME at 8 threads beside the locked limits (132 min): release 1.3 SIGNOFF OPEN (29 passed with faults; power goal open at 114.21 mW) and ECO 1 SIGNOFF OPEN crake_dth_eco1 (30 passed with faults; power goal open at 114.26 mW); figures equal to release-48 and runs/signoff.csv unchanged; every own check passed,signoff,0.010,0.000,,,,0.081,,0,532517,,26235,35846,eco1_polarity.rst
