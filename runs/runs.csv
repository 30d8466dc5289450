run,date,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,note,record
first-placement-a,2026-12-20,placement,-0.138,-36.7,0.030,0.097,-,68780,10077.8,55.7,8.7,repairs without SLVT,2026-12-20-first-placement.rst
first-placement-b,2026-12-20,placement,-0.110,-15.1,0.030,-,-,68265,10071.7,55.7,27.1,repairs with SLVT,2026-12-20-first-placement.rst
first-placement-c,2026-12-20,placement,-0.173,-36.8,0.030,0.096,-,68738,10079.8,55.7,8.7,repair after the port buffers move,2026-12-20-first-placement.rst
first-placement-d,2026-12-20,placement,-0.144,-35.3,0.030,0.096,-,68800,10084.4,55.7,8.7,signal layers M2 to M7,2026-12-20-first-placement.rst
pipelined-multiplier,2026-12-20,placement,-0.0435,-0.9,0.030,-,-,73986,10976,55.3,7.6,three-stage cmac product and split rsqrt,2026-12-20-pipelined-multiplier.rst
first-route-a,2026-12-20,final,-0.019,-0.5,0.003,100,0,-,-,-,-,first routed design; shift hold unrepaired,2026-12-20-first-route.rst
first-route-b,2026-12-20,final,-0.020,-0.2,0.014,36,0,80861,11715.1,58.3,5.4,shift hold stage and 25 ps route margin,2026-12-20-first-route.rst
first-route-c,2026-12-20,final,0.041,0.0,0.014,100,0,77343,11267.3,55.8,16.0,new cmac RTL; SLVT free behind the tree,2026-12-20-first-route.rst
first-route-d,2026-12-20,final,0.036,0.0,0.013,107,0,80639,11669.6,57.1,4.4,SLVT barred; shift hold cells held; slew margin,2026-12-20-first-route.rst
scan-shift-hold,2026-12-20,final,0.029,0.0,0.012,50,0,81138,11779.7,58.5,3.4,shift hold on global routes; port buffer names without brackets; scan_out gated by scan_mode,2026-12-20-scan-shift-hold.rst
signoff-1,2026-12-20,signoff,0.045,0.0,0.012,0,0,74704,11225.9,57.1,4.6,whole sign-off PASS at commit 220603d,2026-12-20-signoff.rst
make-signoff-clean,2026-12-20,signoff,0.045,0.0,0.012,0,0,74704,11225.9,57.1,4.6,make signoff from a clean clone of 3e0c99f: PASS with equal figures,2026-12-20-signoff.rst
lanes-held,2026-12-20,final,0.038,0.0,0.013,0,0,74687,11224.2,57.1,4.6,receive lane nets held from placement on; frozen outline; trial build f4,2026-12-20-closure.rst
signoff-2,2026-12-20,signoff,0.045,0.0,0.012,0,0,74687,11224.2,57.1,4.6,whole sign-off PASS with --record at commit 43ba9c9; build from an empty folder,2026-12-20-closure.rst
release-1.0,2026-12-21,signoff,0.045,0.0,0.012,0,0,74687,11224.2,57.1,4.6,make signoff --release from a fresh clone of 1c42886 (v1.0): PASS with nothing pending,2026-12-21-release.rst
gating-trial,2026-12-21,signoff,0.028,0.0,0.013,0,0,81048,11773.2,59.0,6.0,first layout of the gated RTL (f99c952 and the flow of 56b703b): all checks passed but record; 49.98 mW,2026-12-21-power.rst
gating-rec,2026-12-21,signoff,0.028,0.0,0.013,0,0,81048,11773.2,59.0,6.0,make signoff --record at 56b703b: SIGNOFF PASS; own step final-checks failed on the macro search of the floorplan check,2026-12-21-power.rst
signoff-3a,2026-12-21,signoff,0.026,0.0,0.007,0,0,79748,11690.4,58.7,5.1,make signoff --record at 024ab7e: electrical failed on 12 clock gate test enables (scan_mode slew); stopped,2026-12-21-power.rst
signoff-3,2026-12-21,signoff,0.017,0.0,0.007,0,0,79746,11691.0,58.7,5.1,make signoff --record at 01a64f0 from an empty build folder: SIGNOFF PASS and every own step; 50.00 mW,2026-12-21-power.rst
release-1.1,2026-12-21,signoff,0.017,0.0,0.007,0,0,79746,11691.0,58.7,5.1,make signoff --release from a fresh clone of ce617a5 (v1.1): PASS with nothing pending,2026-12-21-release-1.1.rst
eco-resynth-trial,2026-12-21,signoff,-,-,-,-,-,-,-,-,-,equiv check alone with a new synthesis of the ECO's RTL as files.synth: 278 register next states undecided,2026-12-21-eco1.rst
eco-equiv-a,2026-12-21,final,-,-,-,-,-,-,-,-,-,ECO routed netlist against the changed RTL with the change in the middle stages of the guide: INCONCLUSIVE on rdata[13],2026-12-21-eco1.rst
eco-equiv-b,2026-12-21,final,-,-,-,-,-,-,-,-,-,the same with the change in all 25 stages of the guide: 794 of 794 proved,2026-12-21-eco1.rst
signoff-4,2026-12-21,signoff,0.017,0.0,0.007,0,0,79746,11691.0,58.7,5.1,make signoff --record at cbd385b from an empty build folder: SIGNOFF PASS of release 1.1 and of ECO 1 and every own step; 0 cells changed and 28 nets rerouted,2026-12-21-eco1.rst
release-1.2,2026-12-21,signoff,0.017,0.0,0.007,0,0,79746,11691.0,58.7,5.1,make signoff --release from a fresh clone of fa831ab (v1.2): PASS of both configurations with nothing pending,2026-12-21-release-1.2.rst
tree-trial-chains,2026-12-21,signoff,0.039,-,0.013,-,-,-,-,-,-,chains by clock branch and a tree for balance alone with a 15 ps limit: skew 20.6 ps at SS and 1870 hold buffers; slack electrical and power checks only,2026-12-21-tree-chains-hold.rst
tree-trial-grt-hold,2026-12-21,signoff,-,-,-,-,-,-,-,-,-,hold repair on the global routes alone: 1943 hold buffers; dropped,2026-12-21-tree-chains-hold.rst
tree-trial-delay-cells,2026-12-21,signoff,0.035,-,0.013,-,-,-,-,-,-,delay cells free for hold repair: 1364 hold buffers and none mixed,2026-12-21-tree-chains-hold.rst
tree-trial-route-margin,2026-12-21,signoff,0.049,-,0.013,-,0,-,-,-,4.3,setup repair on the global routes aiming at 40 ps: 1374 hold buffers and 50.17 mW,2026-12-21-tree-chains-hold.rst
signoff-5a,2026-12-21,signoff,0.052,0.0,0.013,0,0,77777,11491.3,58.0,5.0,make signoff --record at 5966079: crossings failed on the reset bypass in shift and the own port buffer and hold checks failed,2026-12-21-tree-chains-hold.rst
port-net-hold-trial,2026-12-21,final,0.029,0.0,0.014,-,-,79118,11611.3,58.4,4.7,port nets held from the floorplan on: the setup repair on the global routes stalled; dropped,2026-12-21-tree-chains-hold.rst
signoff-5,2026-12-21,signoff,0.053,0.0,0.013,0,0,77779,11491.4,58.0,5.0,make signoff --record at 8c5673f from an empty build folder: SIGNOFF PASS and every own step; 1000 hold buffers,2026-12-21-tree-chains-hold.rst
release-1.3,2026-12-21,signoff,0.053,0.0,0.013,0,0,77779,11491.4,58.0,5.0,make signoff --release from a fresh clone of f7754ff (v1.3): SIGNOFF PASS with nothing pending and every own step,2026-12-21-release-1.3.rst
compact-trial-1,2026-12-22,final,0.038,0.0,0.015,62,0,78010,11495.1,70.8,4.2,compact derivative as planned: 67.7% at placement and setup -16.1 ps there; sign-off slack check +46.6 ps and +14.6 ps; 1069 hold buffers,2026-12-22-compact.rst
compact-trial-2,2026-12-22,global route,0.043,0.0,0.015,62,-,-,-,-,-,routability-driven placement: the same placement as trial 1; dropped,2026-12-22-compact.rst
compact-trial-3,2026-12-22,global route,0.043,0.0,0.015,62,-,-,-,-,-,200 congestion passes of the global router: the same overflow; dropped,2026-12-22-compact.rst
compact-trial-4,2026-12-22,global route,0.042,0.0,0.015,35,-,-,-,-,-,density cap of 55% at the foot of the middle band: setup at placement -25.2 ps; dropped,2026-12-22-compact.rst
compact-trial-5,2026-12-22,final,0.039,0.0,0.014,-,-,77767,-,70.8,-,macros clocked straight from their gates and a 29 ps macro margin: macros 110 ps late and 1724 hold buffers; dropped,2026-12-22-compact.rst
compact-trial-6,2026-12-22,final,0.039,0.0,0.015,62,0,78302,11512.1,70.9,4.2,trial 1 with a 24 ps route-stage hold margin on the macro pins: 1361 hold buffers,2026-12-22-compact.rst
compact-trial-7,2026-12-22,final,0.043,0.0,0.014,-,-,78345,11525.2,71.0,3.9,unit trunks fitted after the tree: skew 81 ps and 1789 hold buffers; dropped,2026-12-22-compact.rst
compact-trial-8,2026-12-22,final,0.049,0.0,0.014,64,-,77595,11445.0,70.6,4.3,unit trunks before the tree: tree offset 34.1 ps against 42.0 and 1474 hold buffers; left for a later revision,2026-12-22-compact.rst
compact-1,2026-12-22,signoff,0.047,0.0,0.015,62,0,78302,11512.1,70.9,4.2,make signoff VARIANT=compact --record at 853dc8b: SIGNOFF PASS but the view check failed on the receive ports by up to 93 ps,2026-12-22-compact.rst
compact-trial-9,2026-12-22,final,0.047,0.0,0.013,-,-,-,-,-,-,FIFO write side fenced beside the capture fence: rx_fclk insertion 102.7 ps; the receive reset's port buffer legalized far from its pin; dropped,2026-12-22-compact.rst
compact-trial-10,2026-12-22,final,0.019,0.0,0.013,-,-,-,-,-,-,that port buffer in the fence from the floorplan: setup at placement -25.6 ps; dropped,2026-12-22-compact.rst
compact-trial-11,2026-12-22,final,0.040,0.0,0.014,-,-,-,-,-,-,that port buffer joining the fence after global placement: 1523 hold buffers; dropped,2026-12-22-compact.rst
compact-trial-12,2026-12-22,final,0.041,0.0,0.014,125,0,77952,11534.2,71.0,4.0,each macro's own hold margin (17 to 24 ps): 1424 hold buffers and the view check passed; taken for the recorded run,2026-12-22-compact.rst
compact-2,2026-12-22,signoff,-,-,-0.004,125,-,77952,11534.2,71.0,4.0,make signoff VARIANT=compact --record at 96fcdb4 (trial 12): stopped after the slew and shift-mode hold checks failed on the lanes and the scan_en port net; fence switched off,2026-12-22-compact.rst
release-1.4,2026-12-22,signoff,0.053,0.0,0.013,0,0,77779,11491.4,58.0,5.0,make signoff --release from a fresh clone of 30f72b4 (v1.4): SIGNOFF PASS with nothing pending and all 29 own steps; the views of release 1.3,2026-12-22-release-1.4.rst
release-1.4-compact,2026-12-22,signoff,0.047,0.0,0.015,62,0,78302,11512.1,70.9,4.2,make signoff VARIANT=compact --release from a fresh clone of 30f72b4 (v1.4): SIGNOFF PASS and the views of compact-1; 28 of 29 own steps; the view check failed as listed,2026-12-22-release-1.4.rst
compact-trial-13,2026-12-22,final,0.041,0.0,0.014,125,0,77952,11534.2,71.0,4.0,trial 12 built again: the fenced layout of compact-2 mapped before any change,2026-12-22-release-1.5.rst
compact-trial-14,2026-12-22,final,0.046,0.0,0.014,117,0,78956,11629.2,71.4,4.1,one-sided rx_fclk tree and planned scan_en tree: sign-off slack +54.1 and +13.5 ps and the view check passed; a hold buffer before the worst setup endpoint,2026-12-22-release-1.5.rst
compact-trial-15,2026-12-22,final,0.034,0.0,0.014,156,0,76952,11401.6,70.4,4.4,congestion attempt 1: the FIFO's read multiplexer fenced with its storage; dropped,2026-12-22-release-1.5.rst
compact-trial-16,2026-12-22,final,0.041,0.0,0.014,153,0,77714,11459.0,70.7,4.7,congestion attempt 2: placement density 0.71; dropped,2026-12-22-release-1.5.rst
compact-trial-17,2026-12-22,global route,0.035,0.0,0.015,189,-,77865,11467.1,70.7,4.5,congestion attempt 3: 10 um macro channels and a 25 um centre column; dropped,2026-12-22-release-1.5.rst
compact-trial-18,2026-12-22,final,0.046,0.0,0.014,117,0,78956,11629.2,71.4,4.1,route-stage hold repair with a 50 ps setup margin: the same DEF as trial 14; dropped,2026-12-22-release-1.5.rst
compact-trial-19,2026-12-22,final,0.049,0.0,0.014,117,0,78955,11629.2,71.4,4.1,shift-mode hold repair leaves nets to data pins alone: no hold buffer before a worst setup endpoint; sign-off slack +55.9 and +13.9 ps,2026-12-22-release-1.5.rst
compact-trial-20,2026-12-22,final,0.049,0.0,0.014,117,0,78938,11628.3,71.4,4.1,each macro's margin from trial 19's drift (15 to 24 ps): 1081 hold buffers; sign-off slack +55.1 and +13.7 ps; taken for the recorded run,2026-12-22-release-1.5.rst
compact-3,2026-12-22,signoff,0.055,0.0,0.014,117,0,78938,11628.3,71.4,4.1,make signoff VARIANT=compact --record at 4282d15 (trial 20): SIGNOFF PASS with nothing pending and all 29 own steps; the views within flat timing,2026-12-22-release-1.5.rst
release-1.5,2026-12-22,signoff,0.053,0.0,0.013,97,0,77779,11491.4,58.0,5.0,make signoff --release from a clean checkout of 5d1d69a (v1.5): SIGNOFF PASS with nothing pending and all 29 own steps; the views of release 1.3,2026-12-22-release-1.5.rst
release-1.5-compact,2026-12-22,signoff,0.055,0.0,0.014,117,0,78938,11628.3,71.4,4.1,make signoff VARIANT=compact --release from a clean checkout of 5d1d69a (v1.5): SIGNOFF PASS with nothing pending and all 29 own steps; the views of compact-3,2026-12-22-release-1.5.rst
block-6,2026-12-23,signoff,0.025,0.0,0.014,45,0,76932,11386.5,57.7,4.7,make signoff --record at c8e425e (the mended receive path at release 1.5's settings): SIGNOFF FAIL on the setup goal (+24.9 ps) and on planted fault S1 whose patch no longer applied; every other check and all other own steps passed,2026-12-23-receive-path.rst
block-trial-A,2026-12-23,global route,0.009,-,0.015,4,-,76493,-,57.5,-,cells swollen where the route estimate passes 90% of the capacity,2026-12-23-receive-path.rst
block-trial-B,2026-12-23,global route,0.032,-,0.015,32,-,78641,-,58.3,-,placement density 0.60,2026-12-23-receive-path.rst
block-trial-C,2026-12-23,final,0.003,0.0,0.014,0,-,78489,11519.2,58.1,4.8,trials A and B together: sign-off slack check +11.5 ps,2026-12-23-receive-path.rst
block-trial-F,2026-12-23,final,0.019,0.0,0.014,0,-,81964,11892.0,59.4,4.4,trial C with the repair price at 10: sign-off slack check +38.9 ps,2026-12-23-receive-path.rst
block-trial-I,2026-12-23,final,0.025,0.0,0.014,1,-,82999,11936.0,59.5,4.2,trial C with the repair price at 20: sign-off slack check +32.7 ps,2026-12-23-receive-path.rst
block-trial-H,2026-12-23,final,0.038,0.0,0.014,2,-,84892,12142.0,60.2,4.0,trial C with the repair price at 30: sign-off slack check +44.0 ps; taken for the recorded run,2026-12-23-receive-path.rst
compact-trial-21,2026-12-23,final,0.031,0.0,0.014,88,-,78367,11488.0,70.8,4.7,the mended receive path at release 1.5's settings: sign-off slack check +38.2 ps,2026-12-23-receive-path.rst
compact-trial-22,2026-12-23,global route,-,-,-,93,-,-,-,70.9,-,cells swollen where the route estimate passes 90% of the capacity; dropped,2026-12-23-receive-path.rst
compact-trial-23,2026-12-23,final,0.031,0.0,0.013,106,-,77955,11473.5,70.7,4.7,repair price 10: no gain at the final stage; dropped,2026-12-23-receive-path.rst
compact-trial-24,2026-12-23,final,0.033,0.0,0.013,89,-,80146,11618.5,71.3,4.6,repair price 30: sign-off slack check +39.2 ps; taken for the recorded run,2026-12-23-receive-path.rst
compact-trial-25,2026-12-23,final,0.034,0.0,0.014,78,-,81369,11725.3,71.8,4.5,repair price 30 and a 50 ps route margin: sign-off slack check +37.9 ps; dropped,2026-12-23-receive-path.rst
block-8,2026-12-23,signoff,0.044,0.0,0.013,2,0,84892,12142.0,60.2,4.0,make signoff --record at 1c6b6db (trial H): SIGNOFF PASS with 29 passed and the lock compared; 29 of 31 own steps passed (hold-check: 5 of the 100 worst setup endpoints padded; its self-test with it); 1432 hold buffers; 51.63 mW,2026-12-23-receive-path.rst
compact-4,2026-12-23,signoff,0.039,0.0,0.008,89,0,80146,11618.5,71.3,4.6,make signoff VARIANT=compact --record at 30dfa17 (trial 24): SIGNOFF OPEN with the setup goal pending (+39.2 ps); all 31 own steps passed; hold +8.2 ps at FF; 1302 hold buffers; 49.99 mW,2026-12-23-receive-path.rst
block-trial-B1,2026-12-23,final,0.053,0.0,0.015,5,-,80102,11671.2,58.6,3.8,best of four synthesis draws; shift-mode data-pin nets held; hold repair keeping 40 ps of setup; repair price 30: sign-off slack check +59.8 ps,2026-12-23-layout-closure.rst
block-trial-B2,2026-12-23,final,0.059,0.0,0.013,5,-,79912,11739.3,58.9,3.5,trial B1 at the tool's own repair price: sign-off slack check +65.7 ps,2026-12-23-layout-closure.rst
block-trial-B3,2026-12-23,final,0.059,0.0,0.013,5,-,79912,11739.3,58.9,3.5,trial B2 with hold repair keeping 80 ps of setup: the same layout; 50.38 mW; taken for the recorded run,2026-12-23-layout-closure.rst
compact-trial-C1,2026-12-23,final,0.057,0.0,0.014,128,-,79276,11622.9,71.4,3.5,best of four synthesis draws; hold repair keeping 40 ps of setup: sign-off slack check +63.8 ps and hold +6.6 ps (lanes in shift at FF); worst setup endpoint padded,2026-12-23-layout-closure.rst
compact-trial-C2,2026-12-23,final,0.059,0.0,0.014,128,-,79275,11622.8,71.4,3.5,trial C1 with hold repair keeping 80 ps of setup: +64.4 ps and hold +6.6 ps; no padded worst endpoint,2026-12-23-layout-closure.rst
compact-trial-C3,2026-12-23,final,0.053,0.0,0.013,110,-,76434,11384.4,70.4,3.6,trial C2 with one buffer ahead of the rest of the rx_fclk tree and the tool's own repair price: +57.9 ps and hold +14.1 ps; taken for the recorded run,2026-12-23-layout-closure.rst
block-9,2026-12-23,signoff,0.066,0.0,0.013,5,0,79912,11739.3,58.9,3.5,make signoff --record at 8b74bda (trial B3): SIGNOFF PASS with 29 passed and the lock compared; all 31 own steps passed; 1079 hold buffers; 50.38 mW,2026-12-23-layout-closure.rst
compact-5,2026-12-23,signoff,0.058,0.0,0.014,110,0,76434,11384.4,70.4,3.6,make signoff VARIANT=compact --record at f7c015d (trial C3): SIGNOFF PASS with 29 passed and the lock compared; all 31 own steps passed; 986 hold buffers; 49.34 mW,2026-12-23-layout-closure.rst
