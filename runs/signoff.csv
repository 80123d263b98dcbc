name,figure,value
qpe,bench_ackn_desc_to_plc_cycles,7
qpe,bench_ackn_descriptors_per_kcycle,500
qpe,bench_ackr_desc_to_plc_cycles,7
qpe,bench_ackr_descriptors_per_kcycle,500
qpe,bench_ackw_desc_to_plc_cycles,7
qpe,bench_ackw_descriptors_per_kcycle,500
qpe,bench_alt2qp_cqes_per_kcycle,167.1
qpe,bench_alt2qp_desc_to_plc_cycles,6
qpe,bench_alt2qp_descriptors_per_kcycle,666.2
qpe,bench_altsig_cqes_per_kcycle,125
qpe,bench_altsig_desc_to_plc_cycles,7
qpe,bench_altsig_descriptors_per_kcycle,500
qpe,bench_arb_cqes_per_kcycle,484.6
qpe,bench_arb_desc_to_plc_cycles,9
qpe,bench_arb_descriptors_per_kcycle,473.7
qpe,bench_cqes_per_kcycle,500
qpe,bench_dbnone_desc_to_plc_cycles,0
qpe,bench_dbnone_descriptors_per_kcycle,470.5
qpe,bench_dbread_desc_to_plc_cycles,0
qpe,bench_dbread_descriptors_per_kcycle,470.5
qpe,bench_desc_to_plc_cycles,7
qpe,bench_descriptors_per_kcycle,500
qpe,bench_doorbell_wait_cycles,59
qpe,bench_evicted_reads_in_flight,13
qpe,bench_evictions_with_reads_in_flight,1
qpe,bench_h1_cqes_per_kcycle,500
qpe,bench_h1_desc_to_plc_cycles,7
qpe,bench_h1_descriptors_per_kcycle,500
qpe,bench_h400_cqes_per_kcycle,39.1
qpe,bench_h400_desc_to_plc_cycles,384
qpe,bench_h400_descriptors_per_kcycle,39.1
qpe,bench_held_desc_to_plc_cycles,7
qpe,bench_held_descriptors_per_kcycle,500
qpe,bench_lanes_desc_to_plc_cycles,7
qpe,bench_lanes_descriptors_per_kcycle,500
qpe,bench_late_cqes_per_kcycle,500
qpe,bench_late_desc_to_plc_cycles,7
qpe,bench_late_descriptors_per_kcycle,504.1
qpe,bench_ldone_desc_to_plc_cycles,7
qpe,bench_ldone_descriptors_per_kcycle,500
qpe,bench_lsend_cqes_per_kcycle,260.8
qpe,bench_lsend_desc_to_plc_cycles,17
qpe,bench_lsend_descriptors_per_kcycle,260.8
qpe,bench_receive_cqe_turns_worst,5
qpe,bench_send_flush_cqes_checked,8
qpe,bench_slots_cqes_per_kcycle,208.9
qpe,bench_slots_desc_to_plc_cycles,7
qpe,bench_slots_descriptors_per_kcycle,510.9
qpe,bench_sqack4_cqes_per_kcycle,250
qpe,bench_sqack4_desc_to_plc_cycles,0
qpe,bench_sqack4_descriptors_per_kcycle,500
qpe,bench_sqack_cqes_per_kcycle,250
qpe,bench_sqack_desc_to_plc_cycles,0
qpe,bench_sqack_descriptors_per_kcycle,500
qpe,bench_sqpipe_cqes_per_kcycle,250
qpe,bench_sqpipe_desc_to_plc_cycles,0
qpe,bench_sqpipe_descriptors_per_kcycle,500
qpe,cell_area_um2,20838
qpe,core_area_um2,49185.6
qpe,die_area_um2,51128.6
qpe,excepted_endpoints,8
qpe,exceptions,5
qpe,hold_slack_ns,0.009921
qpe,period_ns,1.25
qpe,power_mw,61.1324
qpe,setup_slack_ns,0.086799
qpe,synth_cells,98393
qpe,timed_endpoints,134950
qpe,wire_length_um,1.11716e+06
