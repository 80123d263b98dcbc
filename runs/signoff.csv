name,figure,value
qpe,bench_ackn_desc_to_plc_cycles,7
qpe,bench_ackn_descriptors_per_kcycle,500
qpe,bench_ackpr4_cqes_per_kcycle,333.7
qpe,bench_ackpr4_desc_to_plc_cycles,0
qpe,bench_ackpr4_descriptors_per_kcycle,500
qpe,bench_ackpr_cqes_per_kcycle,333.7
qpe,bench_ackpr_desc_to_plc_cycles,0
qpe,bench_ackpr_descriptors_per_kcycle,500
qpe,bench_ackr_desc_to_plc_cycles,7
qpe,bench_ackr_descriptors_per_kcycle,500
qpe,bench_ackw_desc_to_plc_cycles,7
qpe,bench_ackw_descriptors_per_kcycle,500
qpe,bench_alt2qp_cqes_per_kcycle,167.6
qpe,bench_alt2qp_desc_to_plc_cycles,6
qpe,bench_alt2qp_descriptors_per_kcycle,666.2
qpe,bench_altsig_cqes_per_kcycle,125
qpe,bench_altsig_desc_to_plc_cycles,7
qpe,bench_altsig_descriptors_per_kcycle,500
qpe,bench_arb_cqes_per_kcycle,484.6
qpe,bench_arb_desc_to_plc_cycles,9
qpe,bench_arb_descriptors_per_kcycle,473.7
qpe,bench_arb_doorbell_wait_cycles,59
qpe,bench_arb_poll_cycles,90
qpe,bench_cqb20_cqes_per_kcycle,500
qpe,bench_cqb29_cqes_per_kcycle,500
qpe,bench_cqbrnd_cqes_per_kcycle,500
qpe,bench_cqbsl_cqes_per_kcycle,500
qpe,bench_cqbsl_desc_to_plc_cycles,0
qpe,bench_cqbsl_descriptors_per_kcycle,500
qpe,bench_cqes_per_kcycle,500
qpe,bench_dbnone_desc_to_plc_cycles,0
qpe,bench_dbnone_descriptors_per_kcycle,470.5
qpe,bench_dbread_desc_to_plc_cycles,0
qpe,bench_dbread_descriptors_per_kcycle,470.5
qpe,bench_desc_to_plc_cycles,7
qpe,bench_descriptors_per_kcycle,500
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
qpe,bench_ports_cqes_per_kcycle,474.4
qpe,bench_ports_desc_to_plc_cycles,9
qpe,bench_ports_descriptors_per_kcycle,473.9
qpe,bench_ports_doorbell_wait_cycles,67
qpe,bench_ports_poll_cycles,58
qpe,bench_rdack_desc_to_plc_cycles,6
qpe,bench_rdack_descriptors_per_kcycle,500
qpe,bench_rds_cqes_per_kcycle,250
qpe,bench_rds_desc_to_plc_cycles,7
qpe,bench_rds_descriptors_per_kcycle,500
qpe,bench_rdu_desc_to_plc_cycles,7
qpe,bench_rdu_descriptors_per_kcycle,500
qpe,bench_receive_cqe_turns_worst,10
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
qpe,bench_sqport_desc_to_plc_cycles,0
qpe,bench_sqport_descriptors_per_kcycle,496.5
qpe,bench_sqport_doorbell_wait_cycles,67
qpe,bench_sqport_poll_cycles,58
qpe,cell_area_um2,22425.4
qpe,core_area_um2,51653.6
qpe,die_area_um2,53644.4
qpe,excepted_endpoints,8
qpe,exceptions,5
qpe,hold_slack_ns,0.007205
qpe,period_ns,1.25
qpe,power_mw,62.1228
qpe,setup_slack_ns,0.081055
qpe,synth_cells,105790
qpe,timed_endpoints,144834
qpe,wire_length_um,1.19009e+06
