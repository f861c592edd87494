name,figure,value
qm_egress,bench_cycles,10453
qm_egress,bench_slice_mcells_per_s,835
qm_egress,bench_xoff_latency_cycles,5
qm_egress,cell_area_um2,7972.05
qm_egress,core_area_um2,16090.8
qm_egress,die_area_um2,16648.3
qm_egress,excepted_endpoints,14608
qm_egress,exceptions,7
qm_egress,hold_slack_ns,0.008658
qm_egress,max_delays_ns,1.111
qm_egress,period_ns,1.111
qm_egress,power_mw,7.43921
qm_egress,setup_slack_ns,0.06333
qm_egress,synth_cells,61019
qm_egress,timed_endpoints,32557
qm_egress,wire_length_um,407323
qm_egress_1ghz,bench_cycles,11144
qm_egress_1ghz,bench_slice_mcells_per_s,928
qm_egress_1ghz,bench_xoff_latency_cycles,5
qm_egress_1ghz,cell_area_um2,7951.12
qm_egress_1ghz,core_area_um2,16090.8
qm_egress_1ghz,die_area_um2,16648.3
qm_egress_1ghz,excepted_endpoints,14608
qm_egress_1ghz,exceptions,7
qm_egress_1ghz,hold_slack_ns,0.008893
qm_egress_1ghz,max_delays_ns,1
qm_egress_1ghz,period_ns,1
qm_egress_1ghz,power_mw,8.01365
qm_egress_1ghz,setup_slack_ns,0.058411
qm_egress_1ghz,synth_cells,61019
qm_egress_1ghz,timed_endpoints,32557
qm_egress_1ghz,wire_length_um,414109
qm_slice,bench_cycles,10453
qm_slice,bench_slice_mcells_per_s,835
qm_slice,bench_xoff_latency_cycles,5
qm_slice,cell_area_um2,4128.24
qm_slice,core_area_um2,18220.3
qm_slice,die_area_um2,18829.8
qm_slice,excepted_endpoints,2758
qm_slice,exceptions,7
qm_slice,hold_slack_ns,0.008785
qm_slice,max_delays_ns,1.111
qm_slice,period_ns,1.111
qm_slice,power_mw,109.936
qm_slice,setup_slack_ns,0.114214
qm_slice,synth_cells,26213
qm_slice,timed_endpoints,25791
qm_slice,wire_length_um,224660
qm_slice_1ghz,bench_cycles,11144
qm_slice_1ghz,bench_slice_mcells_per_s,928
qm_slice_1ghz,bench_xoff_latency_cycles,5
qm_slice_1ghz,cell_area_um2,4152.6
qm_slice_1ghz,core_area_um2,18220.3
qm_slice_1ghz,die_area_um2,18829.8
qm_slice_1ghz,excepted_endpoints,2772
qm_slice_1ghz,exceptions,7
qm_slice_1ghz,hold_slack_ns,0.009705
qm_slice_1ghz,max_delays_ns,1
qm_slice_1ghz,period_ns,1
qm_slice_1ghz,power_mw,118.634
qm_slice_1ghz,setup_slack_ns,0.064259
qm_slice_1ghz,synth_cells,26468
qm_slice_1ghz,timed_endpoints,25823
qm_slice_1ghz,wire_length_um,233318
qm_slice_b0,bench_cycles,10795
qm_slice_b0,bench_slice_mcells_per_s,835
qm_slice_b0,bench_xoff_latency_cycles,5
qm_slice_b0,cell_area_um2,4130.91
qm_slice_b0,cells_added_or_moved,44
qm_slice_b0,core_area_um2,18220.3
qm_slice_b0,die_area_um2,18829.8
qm_slice_b0,excepted_endpoints,2772
qm_slice_b0,exceptions,7
qm_slice_b0,hold_slack_ns,0.008777
qm_slice_b0,max_delays_ns,1.111
qm_slice_b0,period_ns,1.111
qm_slice_b0,power_mw,109.887
qm_slice_b0,setup_slack_ns,0.112209
qm_slice_b0,synth_cells,26238
qm_slice_b0,timed_endpoints,25807
qm_slice_b0,wire_length_um,226002
thika_qm,bench_cycles,10453
thika_qm,bench_slice_mcells_per_s,835
thika_qm,bench_xoff_latency_cycles,5
thika_qm,cell_area_um2,1131.26
thika_qm,core_area_um2,154301
thika_qm,die_area_um2,156022
thika_qm,excepted_endpoints,985
thika_qm,exceptions,16
thika_qm,hold_slack_ns,0.013947
thika_qm,max_delays_ns,1.111
thika_qm,period_ns,1.111
thika_qm,power_mw,450.102
thika_qm,setup_slack_ns,0.143433
thika_qm,synth_cells,3117
thika_qm,timed_endpoints,7323
thika_qm,wire_length_um,160242
thika_qm_1ghz,bench_cycles,11144
thika_qm_1ghz,bench_slice_mcells_per_s,928
thika_qm_1ghz,bench_xoff_latency_cycles,5
thika_qm_1ghz,cell_area_um2,1066.25
thika_qm_1ghz,core_area_um2,154301
thika_qm_1ghz,die_area_um2,156022
thika_qm_1ghz,excepted_endpoints,985
thika_qm_1ghz,exceptions,16
thika_qm_1ghz,hold_slack_ns,0.013009
thika_qm_1ghz,max_delays_ns,1
thika_qm_1ghz,period_ns,1
thika_qm_1ghz,power_mw,485.711
thika_qm_1ghz,setup_slack_ns,0.087096
thika_qm_1ghz,synth_cells,3134
thika_qm_1ghz,timed_endpoints,7331
thika_qm_1ghz,wire_length_um,157686
thika_qm_b0,bench_cycles,10795
thika_qm_b0,bench_slice_mcells_per_s,835
thika_qm_b0,bench_xoff_latency_cycles,5
thika_qm_b0,cell_area_um2,1131.26
thika_qm_b0,core_area_um2,154301
thika_qm_b0,die_area_um2,156022
thika_qm_b0,excepted_endpoints,985
thika_qm_b0,exceptions,16
thika_qm_b0,hold_slack_ns,0.013947
thika_qm_b0,max_delays_ns,1.111
thika_qm_b0,period_ns,1.111
thika_qm_b0,power_mw,449.87
thika_qm_b0,setup_slack_ns,0.143433
thika_qm_b0,synth_cells,3117
thika_qm_b0,timed_endpoints,7331
thika_qm_b0,wire_length_um,160242
