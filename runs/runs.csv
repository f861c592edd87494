run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,notes
slice-place-1,2026-12-19,a006205,qm_slice,place,0.0525,0.0,0.0097,,,3703,25595,49,first complete slice RTL from the working tree (22482 synthesized cells); chains not stitched
egress-place-1,2026-12-19,a3b3992,qm_egress,place,0.0147,0.0,0.0075,,,8715,76440,46,egress RTL before its first commit (71100 synthesized cells); chains not stitched
egress-place-2,2026-12-19,e60c298,qm_egress,place,-0.0411,-0.174,0.0073,,,7876,67409,47,RTL of d674716 (61441 synthesized cells); chains stitched
top-place-1,2026-12-19,e60c298,thika_qm,place,-0.3905,-2.7467,0.0109,,,4374,6861,62,scan ports of every chain on the south edge; see top-scan-ports.rst
top-place-2,2026-12-19,3135fca,thika_qm,place,0.0261,0.0,0.0112,0.0980,,4363,6780,62.0,scan pins at the chains' ends; die 338.26 x 451.44 um; partitions as placed views
slice-place-2,2026-12-19,3135fca,qm_slice,place,0.0529,0.0,0.0052,0.0996,,4082,28945,49.3,arrival unit from the working tree (25654 synthesized cells); chains of 691 flops; see slice-scan-chains.rst
egress-place-3,2026-12-19,3135fca,qm_egress,place,0.0166,0.0,0.0048,0.0999,,7850,66669,46.5,RTL of b455c7f (61019 synthesized cells)
slice-ci-1,2026-12-19,3135fca,qm_slice,globalplace,,,,0.0996,,,,,make ci-layout from a clean build in 39 s with synthesis and equivalence (proved equal); fails on the chain length
slice-gating-1,2026-12-19,3135fca,qm_slice,synth,,,,,,3038,22925,,inferred clock gates at 16 bits or more against 25654 cells without; not adopted; see clock-gating.rst
egress-signoff-1,2026-12-19,fc4bd04,qm_egress,signoff,0.0659,0.0,0.0092,0,0,7934,67980,47.3,first whole sign-off: layout; decks and timing pass; stale design description stops bench and RTL checks; see egress-signoff-1.rst
egress-check-2,2026-12-20,fc4bd04,qm_egress,signoff,0.0594,0.0,0.0094,0,0,8045,68773,48,test_mode port buffer; structure crossings electrical and slack only; all four pass
slice-signoff-1,2026-12-20,f4ef6d4,qm_slice,signoff,0.0765,0.0,0.0075,0,0,4124,30336,49.8,first whole sign-off on the RTL of 6d4742c; 373 hold cells after the tree (R12); fails IR drop 1.72%; 12 slews 1% over; mutants 70%; see slice-signoff-1.rst
top-route-1,2026-12-20,24d5c24,thika_qm,route,0.0600,0.0,0.0074,0,0,1248,8964,62.0,first routed top on the partition views of 01:11 (engine) and 01:22 (slice); top alone after extraction at SS and FF; 2770 cells added at global route; no router marker
top-flat-1,2026-12-20,24d5c24,thika_qm,flat,-4.0599,-207.67,0.0074,,,,,,flat timing of all levels; func passes (setup +39.7 ps at SS; hold +7.4 ps at FF); shift fails on test_mode into reg_clk under the crossing bound; see top-flat-timing-1.rst
slice-signoff-2,2026-12-20,6dbd815,qm_slice,signoff,0.0653,0.0,0.0071,0,0,4079,29825,49.6,M5 grid over the SRAMs and 10% limit margin; IR drop 0.66% VDD and 0.72% VSS; open mutants and IR; see slice-signoff-1.rst
egress-signoff-2,2026-12-20,6dbd815,qm_egress,signoff,0.0777,0.0,0.0094,0,0,7967,68609,47.5,second whole run with the regenerated design description; power 7.17 mW and IR drop 0.20% pass; mutants 83.3% and gate simulation of the slices' RTL fail; see egress-signoff-1.rst
slice-signoff-3,2026-12-20,bd94e23,qm_slice,signoff,0.1129,0.0,0.0098,0,0,4087,30268,49.6,M5 at 2.7 um: IR drop 0.45% passes; 27 scan-enable slews at 0.331 ns against 0.32; see slice-signoff-1.rst
slice-signoff-4,2026-12-20,905167a,qm_slice,signoff,0.1111,0.0,0.0098,0,0,4086,30257,49.6,repair with the test pins free; every check passes but mutants (80%) and the record; see slice-signoff-1.rst
top-signoff-1,2026-12-20,9aaa747,thika_qm,signoff,-4.2183,-145.1,0.0048,0,0,1053,10181,62.1,first whole sign-off of the top; layout and decks and bench pass; slack and crossings fail on the constraints of the reg_clk scan chain and test_mode; 9 scan-enable slews; gate simulation from a random start; levels; IR passes on 9.9 mW only; see top-signoff-1.rst
egress-signoff-3,2026-12-20,905167a,qm_egress,signoff,0.0784,0.0,0.0094,0,0,7968,68620,47.5,repair with the test pins free and the new testbench; every check passes; open on the record alone
egress-signoff-4,2026-12-20,905167a,qm_egress,signoff,0.0784,0.0,0.0094,0,0,7968,68620,47.5,same layout with --record; SIGNOFF PASS
slice-signoff-5,2026-12-20,905167a,qm_slice,signoff,0.1111,0.0,0.0098,0,0,4086,30257,49.6,same layout as slice-signoff-4 with --record; open on the mutant score alone (80%)
top-partial-1,2026-12-20,e11440e,thika_qm,signoff-partial,0.0322,0.0,0.0098,0,,,,61,slack electrical crossings clocks ir power on the top built from slice views of 07:28 and engine views of 07:24; chain 60 on reg_clk and test_mode on both clocks; resets still bounded in shift (worst path rst_n in shift SS); M7 at 2.7 um and mesh at 7.2 um; IR VDD 0.77% VSS 1.40% at 441 mW; see top-signoff-2.rst
top-partial-2,2026-12-20,e7c9f53,thika_qm,signoff-partial,0.0925,0.0,0.0119,0,,1082,10136,61,same checks on the top rebuilt from slice views of 07:51 and engine views of 07:54 with the committed constraints (resets held high in shift) and the engine at 7.18 mW; every item passes but stale pending rows; IR VDD 0.77% VSS 1.40% at 448 mW; flat timing passes every mode and corner; see top-signoff-2.rst
top-partial-3,2026-12-20,0e9ab4d,thika_qm,signoff-partial,0.1181,0.0,0.0016,0,,1207,12016,61,same checks on the top rebuilt from slice views of 08:27 (new admission and XON RTL) and the engine views of 07:54; every item passes but stale pending rows; hold at FF 1.6 ps on scan_in[39]; IR VDD 0.75% VSS 1.39% at 449 mW; flat timing passes every mode and corner; gate simulation 24 of 24; see top-signoff-2.rst
egress-signoff-5,2026-12-20,6cfdf3f,qm_egress,signoff,0.0784,0.0,0.0094,0,0,7968,68604,47.5,rebuilt on a new machine from synthesis; whole run with --record on the testbench of the second review's scenarios; SIGNOFF PASS
slice-signoff-6,2026-12-20,a64c82d,qm_slice,signoff,0.1142,0.0,0.0088,0,0,4128,29917,49.65,frozen RTL with spares; rebuilt on a new machine; every design check passes and mutants meet both bars; fails on the stale pending row of the mutants
slice-signoff-7,2026-12-20,a64c82d,qm_slice,signoff,0.1142,0.0,0.0088,0,0,4128,29917,49.65,same layout with the pending row gone and --record; SIGNOFF PASS
top-partial-4,2026-12-20,0b2deb2,thika_qm,signoff-partial,0.1181,0.0,0.0016,0,,1207,12016,61,same build as top-partial-3 with each partition at its own whole run's power (slice 109.9 mW and engine 7.31 mW; both runs PASS on the GDS merged); all six checks pass; IR VDD 0.76% VSS 1.40% at 450 mW; see top-signoff-2.rst
top-signoff-3,2026-12-20,980bfc5,thika_qm,signoff,0.1181,0.0,0.0016,0,0,1207,12016,61.1,whole run with --record on the third top build (slice and engine signed off on the merged GDS); SIGNOFF PASS
own-checks-2,2026-12-20,5a9b569,all,own-checks,,,,,,,,,utilization channels Vt clocks and IR scripts on the egress engine of 07:54 the slice of 08:25 and the top of 08:48; all pass; see doc/signoff_checks.rst
own-checks-3,2026-12-20,d6bc6e8,all,own-checks,,,,,,,,,utilization channels and Vt again and the IR script on the three recorded whole runs; stacked VSS 1.835% at slice 1 against 2%; all pass
egress-outline-a,2026-12-20,8d88de4,qm_egress,route,0.0575,0.0,0.0109,7,0,8023,,50,trial: aspect 1.3 and density 0.55 at the 9% outline; north corners empty; see egress-outline-1.rst
egress-outline-b,2026-12-20,8d88de4,qm_egress,route,0.0374,0.0,0.0103,22,0,8080,,50,trial: square core and density 0.55; most overflow at the first routes (7794 tracks); see egress-outline-1.rst
egress-outline-c,2026-12-20,8d88de4,qm_egress,route,0.0361,0.0,0.0108,2,0,8035,,50,trial: aspect 1.3 and density 0.52; corners filled and least overflow; adopted; see egress-outline-1.rst
egress-outline-d,2026-12-20,8d88de4,qm_egress,route,0.0325,0.0,0.0104,22,0,8026,,50,trial: aspect 1.3 and density 0.60; see egress-outline-1.rst
egress-check-6,2026-12-20,f6eab91,qm_egress,signoff-partial,0.0633,0.0,0.0087,0,,7972,,49.93,placement slack electrical clocks and goals on the 50% outline (die 16648 um2 against 16780); all pass
top-partial-5,2026-12-20,afb1f5b,thika_qm,signoff-partial,0.1434,0.0,0.0139,0,,1131,,61,top rebuilt on the egress engine at its 50% outline with the hold margin offset and the hold ECO at FF alone (198 cells); placement slack electrical clocks power and ir pass; IR VDD 0.76% VSS 1.40% at 443 mW; goals fail only on the bench figures a partial run lacks; see top-hold-1.rst
b0-layout-1,2026-12-20,69e2586,qm_slice_b0,signoff-partial,0.1126,0.0,0.0052,,,4131,30546,49.66,B0 as ECO 1 then ECO 2 on the routed A0 slice; layout checks; frozen fails on the 8 renamed spare flops and clocks on a 96.7 ps slew at request_data[31] on a spare 129 um from its gate; see b0-layout.rst
b0-layout-2,2026-12-20,3cb550f,qm_slice_b0,signoff-partial,0.1122,0.0,0.0088,,,4131,30543,49.66,B0 rebuilt with the gated register on the spare nearest its gate and the renamed spares under except; frozen placement macros grid routing parasitics slack electrical clocks and goals pass; 44 cells added and none moved; router 0; see b0-layout.rst
eco2-layout-1,2026-12-20,3cb550f,qm_slice_eco2,signoff-partial,0.1142,0.0,0.0088,,,4130,30536,49.66,ECO 2 alone on the routed A0 slice with the same checks; all pass; 37 cells added and none moved; router 0; see b0-layout.rst
b0-layout-eco1-1,2026-12-20,3cb550f,qm_slice_b0,signoff-partial,0.1127,0.0,0.0088,,,,,,ECO 1 stage against A0: frozen and slack; no cell added or moved and 4 nets rerouted; frozen fails only on except names that ECO 1 leaves untouched; see b0-layout.rst
b0-layout-eco2-1,2026-12-20,3cb550f,qm_slice_b0,signoff-partial,,,,,,,,,ECO 2 stage against ECO 1: frozen passes with 44 cells added and 8 removed (the renamed spare flops); see b0-layout.rst
egress-signoff-6,2026-12-20,e477320,qm_egress,signoff,0.0633,0.0,0.0087,0,0,7972,68536,49.93,whole run with --record on the 50% outline (die 16648 um2 against the goal's 16780); SIGNOFF PASS; IR 0.23% and 0.25%; 7.44 mW
slice-signoff-8,2026-12-20,e477320,qm_slice,signoff,0.1142,0.0,0.0088,0,0,4128,30507,49.65,whole run with --record on the layout of slice-signoff-7 at the commit of the other levels' runs; SIGNOFF PASS
flat-timing-a0-2,2026-12-20,e477320,all,flat,0.0537,0.0,0.0091,,,,,,flat timing of the rebuilt engine and top with the signed-off slice; func setup +53.7 ps at SS and hold +9.1 ps at FF; shift +683.8 ps and +9.1 ps
flat-timing-b0-1,2026-12-20,4110b04,all,flat,0.0537,0.0,0.0091,,,,,,flat timing of revision B0 (the B0 slice in A0's top); func setup +53.7 ps at SS and hold +9.1 ps at FF; shift +683.8 ps and +9.1 ps
top-signoff-4,2026-12-20,e477320,thika_qm,signoff,0.1434,0.0,0.0139,0,0,1131,10762,61.1,whole run with --record on the top rebuilt on the 50% egress engine with the hold ECO; levels pass on egress-signoff-6 and slice-signoff-8; die 156022 um2 against 156100; SIGNOFF PASS; see top-signoff-4.rst
own-checks-4,2026-12-20,e477320,all,own-checks,,,,,,,,,utilization 49.65% and 49.93% in the 49.5 to 50.5% window; channels 7.29 and 10.80 um plain; SLVT 7.4%; clocks; stacked VSS 1.835% at slice 1; flat timing; reset check; scan shift at every stage and on the routed netlists; all pass
b0-function,2026-12-20,0b069b9,qm_slice_b0,signoff-partial,,,,,,,,,lock design bench coverage and mutants of revision B0's slice on its patched RTL and bench copies; all pass; mutants 27 of 30 and 17 of 20 in control; lines 98.8% and branches 97.6%
ci-rehearsal-4,2026-12-20,0b069b9,all,ci,,,,,,,,,bash .ci/run from a clean clone with an empty HOME on all 15 cores of an otherwise idle machine; passed in 18 min 2 s; the top's mutants the longest step (18.0 min)
b0-partial-1,2026-12-20,e67f882,qm_slice_b0,signoff-partial,,,,,,,,,size equiv rtl structure crossings gatesim power ir and lvs of the B0 slice; all pass; 109.9 mW; IR 0.44% on VDD and VSS; DRC and the whole run not yet run
release-signoff-1,2026-12-20,073e76b,all,make-signoff,,,,,,,,,make signoff on a clean clone of 073e76b with an empty build folder on 15 cores; every level of A0 and B0 rebuilt to GDS with the ECOs in 17 min; five whole runs with --record; own checks and hand-off; exit 0 after 3 h 39 min; see release-1.rst
slice-signoff-9,2026-12-20,073e76b,qm_slice,signoff,0.1142,0.0,0.0088,0,0,4128,30507,49.65,whole run with --record in release-signoff-1 at -j 5; figures equal to slice-signoff-8; SIGNOFF PASS
egress-signoff-7,2026-12-20,073e76b,qm_egress,signoff,0.0633,0.0,0.0087,0,0,7972,68536,49.93,whole run with --record in release-signoff-1 at -j 5; figures equal to egress-signoff-6; SIGNOFF PASS
b0-slice-signoff-1,2026-12-20,073e76b,qm_slice_b0,signoff,0.1122,0.0,0.0088,0,0,4131,30543,49.66,whole run of revision B0's slice with --record in release-signoff-1 at -j 5; frozen from A0's routed slice; 44 cells added and none moved (goal 200); 109.9 mW; IR 0.44%; mutants 27 of 30 and 17 of 20; SIGNOFF PASS
top-signoff-5,2026-12-20,073e76b,thika_qm,signoff,0.1434,0.0,0.0139,0,0,1131,10762,60.51,whole run with --record in release-signoff-1 at -j 7; levels pass on slice-signoff-9 and egress-signoff-7; figures equal to top-signoff-4; SIGNOFF PASS
b0-top-signoff-1,2026-12-20,073e76b,thika_qm_b0,signoff,0.1434,0.0,0.0139,0,0,1131,10762,60.51,whole run of revision B0's top with --record in release-signoff-1 at -j 7; A0's top database with the B0 slice's GDS and views; levels pass on b0-slice-signoff-1 and egress-signoff-7; 449.9 mW; IR 0.76% and 1.40%; SIGNOFF PASS
flat-timing-a0-3,2026-12-20,073e76b,all,flat,0.0537,0.0,0.0091,,,,,,flat timing in release-signoff-1; func setup +53.7 ps at SS and hold +9.1 ps at FF; shift +683.8 ps and +9.1 ps
flat-timing-b0-2,2026-12-20,073e76b,all,flat,0.0537,0.0,0.0091,,,,,,flat timing of revision B0 in release-signoff-1; func setup +53.7 ps at SS and hold +9.1 ps at FF; shift +683.8 ps and +9.1 ps
own-checks-5,2026-12-20,073e76b,all,own-checks,,,,,,,,,own checks in release-signoff-1; utilization 49.65% and 49.93%; channels plain; SLVT 7.4%; clocks; stacked VSS 1.835% at slice 1; reset check with both planted faults caught; scan shift at every stage of every level; all pass
own-checks-b0-1,2026-12-20,165f701,qm_slice_b0,own-checks,,,,,,,,,utilization (49.66%) threshold mix (SLVT 6.1% and 7.4% over the block) and stacked IR drop (1.834% on VSS at slice 1) of revision B0 on the release build and B0's runs; the commands of make own-scripts-b0 run by hand before the target was added; all pass
xcheck-b0-1,2026-12-20,640a69d,qm_slice_b0,xcheck,,,,,,,,,four-state reset check of revision B0 on its patched RTL (four slices and a random start) and on its routed slice netlist; files byte-equal to the release build's; all pass
release-top-1,2026-12-21,165f701,thika_qm,release,0.1434,0.0,0.0139,0,0,1131,10762,60.51,signoff run --release at -j 7 beside release-b0-top-1; record check 18 of 18 within 2% of the record of release-signoff-1; SIGNOFF PASS with 30 checks passed
release-b0-top-1,2026-12-21,165f701,thika_qm_b0,release,0.1434,0.0,0.0139,0,0,1131,10762,60.51,signoff run --release at -j 7 beside release-top-1; record check 18 of 18 within 2% of the record of release-signoff-1; SIGNOFF PASS with 30 checks passed
release-slice-1,2026-12-21,165f701,qm_slice,release,0.1142,0.0,0.0088,0,0,4128,30507,49.65,signoff run --release at -j 5 beside release-egress-1 and release-b0-slice-1 (46 min); record check 18 of 18 within 2% of the record of release-signoff-1; SIGNOFF PASS with 29 checks passed
release-egress-1,2026-12-21,165f701,qm_egress,release,0.0633,0.0,0.0087,0,0,7972,68536,49.93,signoff run --release at -j 5 beside release-slice-1 and release-b0-slice-1 (54 min); record check 18 of 18 within 2% of the record of release-signoff-1; SIGNOFF PASS with 28 checks passed
release-b0-slice-1,2026-12-21,165f701,qm_slice_b0,release,0.1122,0.0,0.0088,0,0,4131,30543,49.66,signoff run --release at -j 5 beside release-slice-1 and release-egress-1 (54 min); record check 19 of 19 within 2% of the record of release-signoff-1; frozen check passed; SIGNOFF PASS with 30 checks passed
drc-seeds-slice-1,2026-12-21,165f701,qm_slice,drc,,,,,0,,,,signoff run --only drc with seeds 2 to 7 on the release's slice GDS at -j 4; 40 of 198 windows a draw; DRC check passed in all six with 0 markers judged (runs/drc-seeds-1.rst)
drc-seeds-egress-1,2026-12-21,165f701,qm_egress,drc,,,,,0,,,,signoff run --only drc with seeds 2 to 7 on the release's egress GDS at -j 4; 36 of 180 windows a draw; DRC check passed in all six with 0 markers judged
drc-seeds-b0-slice-1,2026-12-21,165f701,qm_slice_b0,drc,,,,,0,,,,signoff run --only drc with seeds 2 to 6 on the release's B0 slice GDS at -j 4; 40 of 198 windows a draw; DRC check passed in all five with 0 markers judged
drc-seeds-top-1,2026-12-21,165f701,thika_qm,drc,,,,,0,,,,signoff run --only drc --seed 2 on the release's top GDS at -j 7; 320 of 1598 windows; DRC check passed with 0 markers judged; 7329 s
drc-seeds-b0-top-1,2026-12-21,165f701,thika_qm_b0,drc,,,,,0,,,,signoff run --only drc --seed 3 on the release's B0 top GDS at -j 11; 320 of 1598 windows; DRC check passed with 0 markers judged; 5174 s
eco-patch-faults-1,2026-12-21,52e3d4f,qm_slice_b0,eco,,,,,,,,,patch script's final comparison on a planted wrong gate at each ECO stage (make eco-patch-faults commands): ECO 1 64 points; ECO 2 on ECO 1 7 points; ECO 2 alone 14 points; all caught; the check failed with the comparison turned off
eco-patch-faults-2,2026-12-21,66cc607,qm_slice_b0,eco,,,,,,,,,"make -j 3 eco-patch-faults eco-bench-check on the release build: the same three planted faults caught (64, 7 and 14 points) and B0's RTL copies equal, design descriptions and model case up to date; 5 min"
signoff-clean-1,2026-12-21,18fa867,all,signoff,,,,,,,,,make signoff on a fresh clone with an empty build folder and nothing else on the machine: the three partitions passed (qm_slice +114.2 / +8.8 ps; qm_egress +63.3 / +8.7 ps; qm_slice_b0 +112.2 / +8.8 ps); the two tops then ran side by side at -j 7 and 33 minutes in the kernel's out-of-memory killer ended the A0 top's sign-off (status 137) with the two sign-off processes at 14.1 and 13.5 GB and four layout and timing processes at 6.5 4.9 3.4 and 3.4 GB (46.7 GB); no verdict; the cause of the schedule change in e679308
signoff-clean-2,2026-12-21,8bbb622,all,signoff,,,,,,,,,make signoff under scripts/peak_memory.py on a clean clone with an empty build folder; build 635 s (peak 2.68 GiB) and B0's build 266 s (1.31 GiB); the A0 slice passed (SIGNOFF PASS in 3016 s at -j 5 beside the egress engine and B0's slice; peak 11.34 GiB for its process tree and 34.64 GiB on the machine under other layout work); the run was then ended by a restart of the machine and gave no verdict
egress-1ghz-1,2026-12-21,8bbb622,qm_egress_1ghz,route,0.0651,0.0,0.0099,0,0,8224.5,,51.11,trial on the working tree before 686d9ea: B0's RTL synthesized for 1 GHz with the 900 MHz flow and the flow's own pin placer; utilization over the 50.5% window (runs/egress-1ghz-area-1.rst)
egress-1ghz-2,2026-12-21,8bbb622,qm_egress_1ghz,cts,,,,,,8190,,,trial: threshold swaps ahead of the rest of setup repair; the repair then removed none of its 1209 buffers; 8190 um2 at the tree against 8135; dropped
egress-1ghz-3,2026-12-21,8bbb622,qm_egress_1ghz,place,,,,,,,,,trial: set_opt_config -spend_slack 1 in placement and repair; 38 ps of setup lost and no area saved; dropped
egress-1ghz-4,2026-12-21,8bbb622,qm_egress_1ghz,route,0.0504,0.0,0.0090,0,0,8230,,51.15,trial: every pin where the 900 MHz engine has it and only failing paths resized at global route; 1512 hold cells at the tree and 909 at global route
egress-1ghz-5,2026-12-21,8bbb622,qm_egress_1ghz,cts,,,,,,8083,,,trial: synthesized for 900 MHz (netlist byte-equal to the 900 MHz engine's); 1445 hold buffers at the tree of which 1258 drive scan inputs; 4118 of 7906 chain links cross clock-gate groups; not routed
egress-1ghz-6,2026-12-21,8bbb622,qm_egress_1ghz,cts,,,,,,,,,trial: repair_timing -recover_power ahead of hold repair; the tool took back its changes and saved nothing; dropped
egress-1ghz-7,2026-12-21,8bbb622,qm_egress_1ghz,cts,,,,,,,,,trial: clock tree skew bound of 15 ps; hold buffers at the tree only down to 1240 and a larger tree; dropped
egress-1ghz-9,2026-12-21,8bbb622,qm_egress_1ghz,route,0.0455,0.0,0.0090,0,0,8004.7,,49.75,"900 MHz synthesis and scan chains kept within clock-gate groups (penalty 10 um: 622 links between groups, 15.0 to 19.3 mm of chain); 437 hold cells at the tree and 335 at global route; SLVT 13.5%; footprint equal to the 900 MHz abstract"
partitions-1ghz-10,2026-12-21,90bf564,qm_slice_1ghz,route,0.0524,0.0,0.0071,0,0,4152.6,30574,49.78,flow figures of the committed settings: slice with the 900 MHz outline and pins; SLVT 6.4%; footprint equal
partitions-1ghz-10,2026-12-21,90bf564,qm_egress_1ghz,route,0.0480,0.0,0.0087,0,0,7951.1,67807,49.80,flow figures of the committed settings: egress engine with chains ending at the flops nearest its kept scan pins; SLVT 13.5%; footprint equal
top-1ghz-1,2026-12-21,8bbb622,thika_qm_1ghz,globalroute,-0.031,,,,,,,,"trial: 1 GHz top on the 1 GHz partitions with the 900 MHz top flow; the branch to the scheduler's pin registers came 70 ps late at FF and 26 ps early at SS, hold repair put up to six delay cells on each scheduler input and setup failed by 31 ps"
top-1ghz-2,2026-12-21,90bf564,thika_qm_1ghz,route,0.0721,0.0,0.0149,0,0,,10111,,flow figures with the clock tree evened out on the global routes before repair (route_clock_repair); no router marker; SLVT 10.1% of the top and 9.0% of the block's 200214 cells; channels 7.29 and 10.80 um plain; footprint equal
flat-1ghz-1,2026-12-21,90bf564,all,flat,0.0480,0.0,0.0087,,,,,,flat timing of the 1 GHz levels (make flat-timing-1ghz); func setup +48.0 ps at SS and hold +8.7 ps at FF; shift +392.2 and +706.7 ps setup and +25.4 and +8.7 ps hold
flat-900-at-1ghz-1,2026-12-21,90bf564,all,flat,-0.0573,,,,,,,,the 900 MHz layouts timed flat with the 1 GHz constraints to class the failing paths: count update -57.3 ps; egress arbiter logic -35.2; ports -19.9; SRAM read -1.8; the rest met (doc/spec.rst speed grade section)
rebuild-1ghz-1,2026-12-21,90bf564,all,route,,,,,,,,,"every 1 GHz level rebuilt on a new machine from the committed files: flow figures, utilization, SLVT shares, channels, footprints and flat timing equal to partitions-1ghz-10, top-1ghz-2 and flat-1ghz-1"
ir-top-1ghz-1,2026-12-21,f431d48,thika_qm_1ghz,ir,,,,,,,,,"signoff run --only power,ir of the 1 GHz top on the partitions' partial power runs; sign-off took no power for the partitions from partial reports (0 mW at every partition instance); stopped"
ir-top-1ghz-2,2026-12-21,f431d48,thika_qm_1ghz,ir,,,,,,,,,"--only power,ir of the 1 GHz top with the 900 MHz grid and a development configuration giving each partition the power of its partial run (118.63 mW a slice and 8.01 mW for the egress engine at 1 GHz; slice IR 0.489% and engine 0.226% in those runs); VDD 0.84% and VSS 1.51% over slice 1 (limit 1.5%)"
ir-grid-1,2026-12-21,f431d48,thika_qm_1ghz,ir,,,,,,,,,trial: M8 with two VSS straps for each VDD strap as three stripe sets; the grid generator kept only the first set of the layer (VSS at a 9 um pitch) and VDD lost its M8; VDD 114% and VSS 1.66%; dropped
ir-grid-2,2026-12-21,f431d48,thika_qm_1ghz,ir,,,,,,,,,trial: M8 as one stripe set for each net; only VDD's was kept; stopped before its result
ir-grid-3,2026-12-21,f431d48,thika_qm_1ghz,ir,,,,,,,,,M8 straps of 2 um every 6.0 um per rail at 1.0 um spacing (7.2 and 1.6 before); VDD 0.79% and VSS 1.41% (9.87 mV at slice 1); router clean and setup +69.7 ps at global route as before; adopted
ir-grid-4,2026-12-21,f431d48,thika_qm_1ghz,route,0.0445,,0.0101,,61,,,,trial: M8 as ir-grid-3 and M7 straps every 2.176 um in place of 2.7; 61 router markers left and setup +44.5 ps at global route; VDD 0.87%; dropped
rebuild-900-2,2026-12-21,f431d48,thika_qm,route,,,,,,,,,the 900 MHz top rebuilt with the M8 settings of the grid script left unset: floorplan.def globalplace.def and final.def byte-equal to those of the clean build of 90bf564 in signoff-clean-3
power-slice-1ghz-1,2026-12-21,e8c3380,qm_slice_1ghz,power,,,,,,,,,"signoff run --only power,ir of the 1 GHz slice at -j 3; 118.63 mW on the workload (107.36 mW in the SRAMs); IR 0.489% of its 0.5%; both checks passed"
power-egress-1ghz-1,2026-12-21,e8c3380,qm_egress_1ghz,power,,,,,,,,,"signoff run --only power,ir of the 1 GHz egress engine at -j 3; 8.01 mW on the workload; IR 0.226%; both checks passed"
flat-timing-b0-3,2026-12-21,f431d48,all,flat,0.0537,0.0,0.0091,,,,,,make flat-timing-b0 on the rebuilt release layouts: func setup +53.7 ps at SS with the worst slack of each class of path (the 900 MHz column of the speed grade's table)
flat-plan-1ghz-1,2026-12-21,f431d48,all,flat,-0.0573,,,,,,,,make flat-timing-plan-1ghz: B0's 900 MHz layouts with the 1 GHz constraints; count update -57.3 ps; egress arbiter logic -35.2; ports -19.8; SRAM read +15.4; SRAM write +29.2; partition ports +33.8; the rest met
signoff-1ghz-1,2026-12-21,2f22672,all,signoff,,,,,,,,,"make signoff-1ghz on a clean clone; the build passed and the two 1 GHz partitions' whole runs started at -j 7 beside the B0 top of signoff-clean-3 (10 GB); the machine reached 43 of 47 GiB in use (the egress engine's run with seven timing processes of 1.75 GB each), so the run was stopped by hand to keep the clean 900 MHz sign-off from being killed; no verdict"
signoff-clean-3,2026-12-21,90bf564,all,signoff,,,,,,,,,make signoff with --record on a clean clone with an empty build folder under scripts/peak_memory.py: exit 0 in 10656 s (2 h 58 min); all five whole runs SIGNOFF PASS with figures and record equal to release-signoff-1 (runs/signoff.csv unchanged); own checks and hand-off passed; peak 34.46 GiB for the whole process tree (partition wave at 712 s); other layout and sign-off work shared the machine (load 10 to 25); runs/signoff-clean-3.rst
signoff-clean-3,2026-12-21,90bf564,qm_slice,signoff,0.1142,0.0,0.0088,0,0,,,49.65,whole run with --record at -j 5 beside qm_egress and qm_slice_b0; 2012 s; peak 12.15 GiB; SIGNOFF PASS
signoff-clean-3,2026-12-21,90bf564,qm_egress,signoff,0.0633,0.0,0.0087,0,0,,,49.93,whole run with --record at -j 5 beside qm_slice and qm_slice_b0; 2359 s; peak 15.34 GiB; SIGNOFF PASS
signoff-clean-3,2026-12-21,90bf564,qm_slice_b0,signoff,0.1122,0.0,0.0088,0,0,,,49.66,whole run with --record at -j 5 beside qm_slice and qm_egress; 2276 s; peak 13.15 GiB; SIGNOFF PASS
signoff-clean-3,2026-12-21,90bf564,thika_qm,signoff,0.1434,0.0,0.0139,0,0,,,,whole run with --record at -j 15 after the partitions; 3252 s; peak 25.11 GiB; SIGNOFF PASS
signoff-clean-3,2026-12-21,90bf564,thika_qm_b0,signoff,0.1434,0.0,0.0139,0,0,,,,whole run with --record at -j 15 after the A0 top; 3652 s; peak 26.10 GiB; SIGNOFF PASS
signoff-1ghz-2,2026-12-21,be32d89,all,signoff,,,,,,,,,make signoff-1ghz on a clean clone with an empty build folder under scripts/peak_memory.py: 5336 s (1 h 29 min); build 284 s (3.60 GiB); the three whole runs with --record SIGNOFF PASS; own checks passed but for footprint-1ghz on the top; hand-off of 33 files; exit 2 for the footprint; peak 34.88 GiB (the two partitions side by side)
slice-1ghz-signoff-1,2026-12-21,be32d89,qm_slice_1ghz,signoff,0.0643,0.0,0.0097,0,0,4152.6,30574,49.78,whole run with --record in signoff-1ghz-2 at -j 7 beside the egress engine; 1456 s; peak 13.65 GiB; 118.6 mW; IR 0.489% and 0.473%; 928 Mcells/s and XOFF 5 cycles; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 29 checks passed
egress-1ghz-signoff-1,2026-12-21,be32d89,qm_egress_1ghz,signoff,0.0584,0.0,0.0089,0,0,7951.1,67807,49.80,whole run with --record in signoff-1ghz-2 at -j 7 beside the slice; 1985 s; peak 23.37 GiB; 8.0 mW; IR 0.224% and 0.226%; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 28 checks passed
top-1ghz-signoff-1,2026-12-21,be32d89,thika_qm_1ghz,signoff,0.0871,0.0,0.0130,0,0,1066.4,10151,,whole run with --record in signoff-1ghz-2 at -j 15 after both partitions; 2901 s; peak 25.88 GiB; 485.7 mW; IR 0.79% (VDD) and 1.41% (VSS over slice 1); levels pass on slice-1ghz-signoff-1 and egress-1ghz-signoff-1; mutants 28 of 30 and 18 of 20; SIGNOFF PASS with 30 checks passed
flat-1ghz-2,2026-12-21,be32d89,all,flat,0.0480,0.0,0.0087,,,,,,flat timing in signoff-1ghz-2: func setup +48.0 ps at SS and hold +8.7 ps at FF; shift +392.1 and +706.7 ps setup and +25.4 and +8.7 ps hold
own-checks-1ghz-1,2026-12-21,be32d89,all,own-checks,,,,,,,,,own checks in signoff-1ghz-2: reset check on the 1 GHz netlists; scan shift through every chain at every stage of every level with the broken chain caught; utilization 49.78% and 49.80%; channels plain; SLVT 6.4% 13.5% 10.0% and 9.0% over the block within the level shares; clock figures; stacked VSS 1.883% at slice 1 and VDD 1.198% at slice 0; all pass
footprint-1ghz-1,2026-12-21,be32d89,all,footprint,,,,,,,,,"make footprint-1ghz in signoff-1ghz-2: slice and egress engine equal to the 900 MHz abstracts; the top FAILS with 112 differing supply pin shapes: the north ends of its 55 long M9 straps moved (VDD 459.009 to 459.08 um and VSS 459.68 to 459.009 um) and one VDD strap in the east arm ends at 253.88 um where it ended at 254.48, because the grid generator ends each M9 strap at the last M8 strap of its net and M8 now has a 6.0 um pitch; the straps' x positions and widths and the signal pins are unchanged"
footprint-1ghz-2,2026-12-21,14cc002,all,footprint,,,,,,,,,make footprint-1ghz on the top rebuilt with the M9 straps given their 900 MHz ends and M8 from 3.4 um (commit 14cc002): all three abstracts equal the 900 MHz ones; the router clean and flow setup +74.1 ps and hold +14.9 ps; the 900 MHz top rebuilt byte-equal
ir-grid-5,2026-12-21,14cc002,thika_qm_1ghz,ir,,,,,,,,,"--only power,ir of that top on the partitions' power runs (the development configuration of ir-grid-3): VDD 0.79% and VSS 1.41%; no whole run yet"
ci-1ghz-1,2026-12-21,14cc002,all,ci,,,,,,,,,"bash .ci/run from a clean clone with an empty HOME and an empty build folder on 15 cores, with the speed grade's lock, design and early runs in make ci; one single-threaded IR analysis still ran at its start; CI passed in 16 min 19 s with 172 min user and 5 min system CPU time in its steps"
signoff-1ghz-3,2026-12-22,b41a0a9,all,signoff,,,,,,,,,make signoff-1ghz on a clean clone with an empty build folder under scripts/peak_memory.py with nothing else on the machine: exit 0 in 8061 s (2 h 14 min); build 385 s (4.44 GiB); the three whole runs with --record SIGNOFF PASS; own checks and footprint 214 s (1.50 GiB) all passed; hand-off of 33 files (607.2 MB); peak 35.97 GiB (the two partitions side by side); record committed in f84a5d1 (only the top's figures moved)
slice-1ghz-signoff-2,2026-12-22,b41a0a9,qm_slice_1ghz,signoff,0.0643,0.0,0.0097,0,0,4152.6,30574,49.78,whole run with --record in signoff-1ghz-3 at -j 7 beside the egress engine; 2174 s; peak 14.52 GiB; 118.6 mW; IR 0.489% and 0.473%; 928 Mcells/s and XOFF 5 cycles; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 29 checks passed; figures equal to slice-1ghz-signoff-1
egress-1ghz-signoff-2,2026-12-22,b41a0a9,qm_egress_1ghz,signoff,0.0584,0.0,0.0089,0,0,7951.1,67807,49.80,whole run with --record in signoff-1ghz-3 at -j 7 beside the slice; 2922 s; peak 23.44 GiB; 8.0 mW; IR 0.224% and 0.226%; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 28 checks passed; figures equal to egress-1ghz-signoff-1
top-1ghz-signoff-2,2026-12-22,b41a0a9,thika_qm_1ghz,signoff,0.0871,0.0,0.0130,0,0,1066.2,10148,,whole run with --record in signoff-1ghz-3 at -j 15 after both partitions; 4526 s; peak 28.67 GiB; 485.7 mW; IR 0.794% (VDD) and 1.413% (VSS over slice 1); levels pass on slice-1ghz-signoff-2 and egress-1ghz-signoff-2; mutants 28 of 30 and 18 of 20; SIGNOFF PASS with 30 checks passed; the layout with the M9 straps at their 900 MHz ends
flat-1ghz-3,2026-12-22,b41a0a9,all,flat,0.0480,0.0,0.0087,,,,,,flat timing in signoff-1ghz-3: func setup +48.0 ps at SS and hold +8.7 ps at FF; shift +392.0 and +706.7 ps setup and +25.4 and +8.7 ps hold
own-checks-1ghz-2,2026-12-22,b41a0a9,all,own-checks,,,,,,,,,own checks in signoff-1ghz-3: reset check on the 1 GHz netlists (slices 0 and 3 without error); scan shift through every chain at every stage of every level with the broken chain caught; utilization 49.78% and 49.80%; channels plain; SLVT 6.4% 13.5% 10.1% and 9.0% over the block within the level shares; clock figures; stacked VSS 1.886% at slice 1 and VDD 1.197% at slice 2; all pass
footprint-1ghz-3,2026-12-22,b41a0a9,all,footprint,,,,,,,,,make footprint-1ghz in signoff-1ghz-3: all three 1 GHz abstracts equal the 900 MHz ones (slice 294 pins and 406 shapes; egress engine 729 and 889; top 1077 and 1168)
release-1ghz-1,2026-12-22,f84a5d1,all,release,,,,,,,,,"make release-1ghz under scripts/peak_memory.py on the build of signoff-1ghz-3 with the record of f84a5d1, nothing else on the machine: 8542 s (2 h 22 min), exit 2; the slice and the egress engine SIGNOFF PASS side by side at -j 7 (37.05 GiB in use at most), the top SIGNOFF FAIL on its mutant check alone; release 1.1 not made"
release-1ghz-slice-1,2026-12-22,f84a5d1,qm_slice_1ghz,release,0.0643,0.0,0.0097,0,0,4152.6,30574,49.78,signoff run --release at -j 7 beside the egress engine in release-1ghz-1; 2553 s; peak 13.84 GiB; record check 18 of 18 within 2%; SIGNOFF PASS with 30 checks passed
release-1ghz-egress-1,2026-12-22,f84a5d1,qm_egress_1ghz,release,0.0584,0.0,0.0089,0,0,7951.1,67807,49.80,signoff run --release at -j 7 beside the slice in release-1ghz-1; 3605 s; peak 24.55 GiB; record check 18 of 18 within 2%; SIGNOFF PASS with 29 checks passed
release-1ghz-top-1,2026-12-22,f84a5d1,thika_qm_1ghz,release,0.0871,0.0,0.0130,0,0,1066.2,10148,,"signoff run --release at -j 15 after both partitions in release-1ghz-1; 4936 s; peak 26.18 GiB; 30 checks passed, the record check 18 of 18 among them; SIGNOFF FAIL on mutants: its Yosys read of the RTL (read_slang) stopped without an error message 20 s in, during its first opt_clean, and the read_verilog fallback then failed on the SystemVerilog; the same read_slang script run by hand afterwards completed in 41 s with 487 MB (writing its rtl.json into that run's folder), and top-1ghz-signoff-2 read the same RTL in 40 s; cause not known"
ci-1ghz-2,2026-12-22,d87eb53,all,ci,,,,,,,,,"bash .ci/run from a clean clone with an empty HOME and an empty build folder on 15 cores with nothing else on the machine: CI passed in 20 min 14 s with 246 min user and 6 min system CPU time in its steps"
release-1ghz-2,2026-12-22,889993e,all,release,,,,,,,,,"release 1.1 on a clean clone of 889993e with an empty build folder and nothing else on the machine: the build of make signoff-1ghz (497 s, 4.00 GiB), the two partitions' whole runs with --record side by side at -j 7 (4,297 s for both), then make release-1ghz under scripts/peak_memory.py (8,829 s, exit 0, 35.19 GiB in use at most); all three SIGNOFF PASS with their record checks passed; 13,623 s (3 h 47 min) in all; runs/signoff.csv unchanged. An earlier try on the same commit ended unfinished when its machine was shut down, and its logs are lost"
slice-1ghz-signoff-3,2026-12-22,889993e,qm_slice_1ghz,signoff,0.0643,0.0,0.0097,0,0,4152.6,30574,49.78,"whole run with --record in release-1ghz-2 at -j 7 beside the egress engine; 2,300 s; peak 13.31 GiB; figures equal to slice-1ghz-signoff-2; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 29 checks passed"
egress-1ghz-signoff-3,2026-12-22,889993e,qm_egress_1ghz,signoff,0.0584,0.0,0.0089,0,0,7951.1,67807,49.80,"whole run with --record in release-1ghz-2 at -j 7 beside the slice; 4,297 s; peak 23.60 GiB; figures equal to egress-1ghz-signoff-2; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 28 checks passed"
release-1ghz-slice-2,2026-12-22,889993e,qm_slice_1ghz,release,0.0643,0.0,0.0097,0,0,4152.6,30574,49.78,"signoff run --release at -j 7 beside the egress engine in release-1ghz-2; 2,245 s; peak 13.37 GiB; record check 18 of 18 within 2%; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 30 checks passed"
release-1ghz-egress-2,2026-12-22,889993e,qm_egress_1ghz,release,0.0584,0.0,0.0089,0,0,7951.1,67807,49.80,"signoff run --release at -j 7 beside the slice in release-1ghz-2; 3,082 s; peak 24.10 GiB; record check 18 of 18 within 2%; mutants 27 of 30 and 17 of 20; SIGNOFF PASS with 29 checks passed"
release-1ghz-top-2,2026-12-22,889993e,thika_qm_1ghz,release,0.0871,0.0,0.0130,0,0,1066.2,10148,,"signoff run --release at -j 15 after both partitions in release-1ghz-2; 5,747 s; peak 25.31 GiB; record check 18 of 18 within 2%; mutants 28 of 30 and 18 of 20 (the check passed at 2,383 s); levels pass on slice-1ghz-signoff-3 and egress-1ghz-signoff-3; SIGNOFF PASS with 31 checks passed"
ci-1ghz-3,2026-12-22,889993e,all,ci,,,,,,,,,"bash .ci/run from a clean clone with an empty HOME and an empty build folder on 15 cores with nothing else on the machine: CI passed in 1,048 s (17 min 28 s) with 201 min user and 5 min system CPU time in its steps"
packet-state-fault-1,2026-12-23,e408aef,thika_qm,probe,,,,,,,,,"a scratch copy of the RTL without the reset of the slice's per-port packet state: sign-off's bench check (design and bench) passed all twelve runs of the bench on it (16 of 16 items), and the reset check of e408aef passed on it in four states with the design's assertions off (950 cycles checked, 0 errors)"
xcheck-1,2026-12-23,69a6130,all,xcheck,,,,,,,,,"make xcheck (RTL on every slice, a random two-state start, the synthesized partitions on slices 0 and 3, planted faults) with the reset check's later cells after power-on and after a core reset in mid-packet: passed, 1,423 cycles checked per run with 104 cells answered and 16 lost to the core reset; planted faults caught: admissions_clear and releases_clear (cycle 188: unknown xoff), packet_state_reset (cycle 86: unknown control) and packet_state_reset from a zero start (cycle 116: after a core reset: 16 of 16 later cells without an open packet were written)"
xcheck-b0-2,2026-12-23,69a6130,qm_slice_b0,xcheck,,,,,,,,,"make xcheck-b0 beside xcheck-1 (make -j 3, 3 min 43 s with the A0 slice's layout and the ECOs built first): the reset check with its new parts on B0's RTL at every slice and from a random start, and on B0's routed slice netlist on slices 0 and 3; passed"
ci-packet-state-1,2026-12-23,69a6130,all,ci,,,,,,,,,"bash .ci/run from a clean clone with an empty HOME and an empty build folder on 15 cores with nothing else on the machine: CI passed in 795 s (13 min 15 s) with 137 min user and 4 min system CPU time in its steps; mutants, coverage and the reset check with its new parts and planted faults passed"
xcheck-1ghz-1,2026-12-23,b6b235b,thika_qm_1ghz,xcheck,,,,,,,,,"make xcheck-1ghz with the reset check's new parts, with the 1 GHz slice's layout and the 1 GHz egress engine's synthesis built first (1 min 5 s): the speed grade's routed slice and synthesized engine on B0's top RTL on slices 0 and 3; passed, 1,423 cycles checked per run with 16 cells lost to the core reset"
signoff-clean-4,2026-12-23,a5b4608,all,signoff,,,,,,,,,"make signoff with --record on a clean clone with an empty build folder on a replaced machine, nothing else on it: exit 0 in 7493 s (2 h 5 min); build 227 s and B0's 101 s; all five whole runs SIGNOFF PASS and the record they wrote byte-equal to the committed one; own checks 503 s with the reset check's new parts on the A0 and B0 netlists; hand-off 185 s; peak 32.86 GiB in use during the partitions"
signoff-clean-4,2026-12-23,a5b4608,qm_slice,signoff,0.1142,0.0,0.0088,0,0,,,49.65,whole run with --record at -j 5 beside qm_egress and qm_slice_b0; 1404 s; peak 11.80 GiB; mutants 26 of 30 and 15 of 20; SIGNOFF PASS
signoff-clean-4,2026-12-23,a5b4608,qm_egress,signoff,0.0633,0.0,0.0087,0,0,,,49.93,whole run with --record at -j 5 beside qm_slice and qm_slice_b0; 1812 s; peak 15.08 GiB; mutants 27 of 30 and 17 of 20; SIGNOFF PASS
signoff-clean-4,2026-12-23,a5b4608,qm_slice_b0,signoff,0.1122,0.0,0.0088,0,0,,,49.66,whole run with --record at -j 5 beside qm_slice and qm_egress; 1652 s; peak 12.59 GiB; mutants 27 of 30 and 17 of 20; SIGNOFF PASS
signoff-clean-4,2026-12-23,a5b4608,thika_qm,signoff,0.1434,0.0,0.0139,0,0,,,,whole run with --record at -j 15 after the partitions; 2311 s; peak 24.89 GiB; mutants 28 of 30 and 18 of 20; SIGNOFF PASS
signoff-clean-4,2026-12-23,a5b4608,thika_qm_b0,signoff,0.1434,0.0,0.0139,0,0,,,,whole run with --record at -j 15 after the A0 top; 2352 s; peak 27.54 GiB; mutants 28 of 30 and 18 of 20; SIGNOFF PASS
signoff-1ghz-4,2026-12-23,a5b4608,all,signoff,,,,,,,,,"make signoff-1ghz in the clone of signoff-clean-4 after it, nothing else on the machine: exit 0 in 3702 s (1 h 2 min); build 191 s; slice 1058 s (13.51 GiB) and egress engine 1422 s (23.80 GiB) side by side at -j 7, 36.19 GiB in use at most; top 1996 s at -j 15 (26.41 GiB); all three SIGNOFF PASS with figures equal to the record, which stayed byte-equal; own checks and footprint 88 s with the reset check's new parts on the 1 GHz netlists; hand-off 4 s"
signoff-1ghz-4,2026-12-23,a5b4608,qm_slice_1ghz,signoff,0.0643,0.0,0.0097,0,0,,,49.78,whole run with --record at -j 7 beside the egress engine; 1058 s; peak 13.51 GiB; mutants 27 of 30 and 17 of 20; SIGNOFF PASS
signoff-1ghz-4,2026-12-23,a5b4608,qm_egress_1ghz,signoff,0.0584,0.0,0.0089,0,0,,,49.80,whole run with --record at -j 7 beside the slice; 1422 s; peak 23.80 GiB; mutants 27 of 30 and 17 of 20; SIGNOFF PASS
signoff-1ghz-4,2026-12-23,a5b4608,thika_qm_1ghz,signoff,0.0871,0.0,0.0130,0,0,,,,whole run with --record at -j 15 after both partitions; 1996 s; peak 26.41 GiB; mutants 28 of 30 and 18 of 20; SIGNOFF PASS
