name,figure,value
harq_slice,bench_both_kinds_llrs_per_cycle,63.906
harq_slice,bench_both_kinds_sent_bits_per_cycle,103.438
harq_slice,bench_combined_llrs_per_cycle,64
harq_slice,bench_cycles,5823
harq_slice,bench_retx_llrs_per_cycle,36.875
harq_slice,bench_sent_bits_per_cycle,128
harq_slice,bench_short_combines_llrs_per_cycle,64
harq_slice,bench_short_combines_sent_bits_per_cycle,128
harq_slice,bench_slots_llrs_per_cycle,64
harq_slice,bench_txqm_0_qm1_sent_bits_per_cycle,126.733
harq_slice,bench_txqm_1_qm2_sent_bits_per_cycle,128
harq_slice,bench_txqm_2_qm8_sent_bits_per_cycle,127.502
harq_slice,bench_txqm_3_qm8_sent_bits_per_cycle,128
harq_slice,bench_txqm_4_qm10_sent_bits_per_cycle,128
harq_slice,bench_txqm_5_qm2_sent_bits_per_cycle,128
harq_slice,bench_txqm_6_qm1_sent_bits_per_cycle,128
harq_slice,bench_txqm_7_qm10_sent_bits_per_cycle,128
harq_slice,bench_txqm_8_qm10_sent_bits_per_cycle,124.878
harq_slice,bench_txqm_9_qm8_sent_bits_per_cycle,128
harq_slice,bench_txqm_sent_bits_per_cycle,126.247
harq_slice,bench_window_end_ns,3360.4
harq_slice,bench_window_start_ns,612.4
harq_slice,cell_area_um2,10733
harq_slice,core_area_um2,35626.5
harq_slice,die_area_um2,35809.4
harq_slice,excepted_endpoints,16
harq_slice,exceptions,3
harq_slice,hold_slack_ns,0.008114
harq_slice,period_ns,0.6896
harq_slice,power_mw,74.459
harq_slice,setup_slack_ns,0.022447
harq_slice,synth_cells,39504
harq_slice,timed_endpoints,74934
harq_slice,wire_length_um,582369
harq_slice_revb,bench_both_kinds_llrs_per_cycle,63.906
harq_slice_revb,bench_both_kinds_sent_bits_per_cycle,103.438
harq_slice_revb,bench_combined_llrs_per_cycle,64
harq_slice_revb,bench_cycles,5823
harq_slice_revb,bench_retx_llrs_per_cycle,36.875
harq_slice_revb,bench_sent_bits_per_cycle,128
harq_slice_revb,bench_short_combines_llrs_per_cycle,64
harq_slice_revb,bench_short_combines_sent_bits_per_cycle,128
harq_slice_revb,bench_slots_llrs_per_cycle,64
harq_slice_revb,bench_txqm_0_qm1_sent_bits_per_cycle,126.733
harq_slice_revb,bench_txqm_1_qm2_sent_bits_per_cycle,128
harq_slice_revb,bench_txqm_2_qm8_sent_bits_per_cycle,127.502
harq_slice_revb,bench_txqm_3_qm8_sent_bits_per_cycle,128
harq_slice_revb,bench_txqm_4_qm10_sent_bits_per_cycle,128
harq_slice_revb,bench_txqm_5_qm2_sent_bits_per_cycle,128
harq_slice_revb,bench_txqm_6_qm1_sent_bits_per_cycle,128
harq_slice_revb,bench_txqm_7_qm10_sent_bits_per_cycle,128
harq_slice_revb,bench_txqm_8_qm10_sent_bits_per_cycle,124.878
harq_slice_revb,bench_txqm_9_qm8_sent_bits_per_cycle,128
harq_slice_revb,bench_txqm_sent_bits_per_cycle,126.247
harq_slice_revb,bench_window_end_ns,3360.4
harq_slice_revb,bench_window_start_ns,612.4
harq_slice_revb,cell_area_um2,10565
harq_slice_revb,core_area_um2,34706.8
harq_slice_revb,die_area_um2,34887.5
harq_slice_revb,excepted_endpoints,16
harq_slice_revb,exceptions,3
harq_slice_revb,hold_slack_ns,0.010731
harq_slice_revb,period_ns,0.6896
harq_slice_revb,power_mw,74.8579
harq_slice_revb,setup_slack_ns,0.015763
harq_slice_revb,synth_cells,39504
harq_slice_revb,timed_endpoints,74934
harq_slice_revb,wire_length_um,577536
harq_top,bench_both_kinds_llrs_per_cycle,63.906
harq_top,bench_both_kinds_sent_bits_per_cycle,103.438
harq_top,bench_combined_llrs_per_cycle,64
harq_top,bench_cycles,5823
harq_top,bench_retx_llrs_per_cycle,36.875
harq_top,bench_sent_bits_per_cycle,128
harq_top,bench_short_combines_llrs_per_cycle,64
harq_top,bench_short_combines_sent_bits_per_cycle,128
harq_top,bench_slots_llrs_per_cycle,64
harq_top,bench_txqm_0_qm1_sent_bits_per_cycle,126.733
harq_top,bench_txqm_1_qm2_sent_bits_per_cycle,128
harq_top,bench_txqm_2_qm8_sent_bits_per_cycle,127.502
harq_top,bench_txqm_3_qm8_sent_bits_per_cycle,128
harq_top,bench_txqm_4_qm10_sent_bits_per_cycle,128
harq_top,bench_txqm_5_qm2_sent_bits_per_cycle,128
harq_top,bench_txqm_6_qm1_sent_bits_per_cycle,128
harq_top,bench_txqm_7_qm10_sent_bits_per_cycle,128
harq_top,bench_txqm_8_qm10_sent_bits_per_cycle,124.878
harq_top,bench_txqm_9_qm8_sent_bits_per_cycle,128
harq_top,bench_txqm_sent_bits_per_cycle,126.247
harq_top,bench_window_end_ns,3360.4
harq_top,bench_window_start_ns,612.4
harq_top,cell_area_um2,30119.8
harq_top,core_area_um2,213766
harq_top,die_area_um2,214304
harq_top,hold_slack_ns,-0.013099
harq_top,period_ns,0.6896
harq_top,power_mw,399.373
harq_top,setup_slack_ns,-0.097151
harq_top,synth_cells,119980
harq_top,wire_length_um,2.45564e+06
harq_top_revb,bench_both_kinds_llrs_per_cycle,63.906
harq_top_revb,bench_both_kinds_sent_bits_per_cycle,103.438
harq_top_revb,bench_combined_llrs_per_cycle,64
harq_top_revb,bench_cycles,5823
harq_top_revb,bench_retx_llrs_per_cycle,36.875
harq_top_revb,bench_sent_bits_per_cycle,128
harq_top_revb,bench_short_combines_llrs_per_cycle,64
harq_top_revb,bench_short_combines_sent_bits_per_cycle,128
harq_top_revb,bench_slots_llrs_per_cycle,64
harq_top_revb,bench_txqm_0_qm1_sent_bits_per_cycle,126.733
harq_top_revb,bench_txqm_1_qm2_sent_bits_per_cycle,128
harq_top_revb,bench_txqm_2_qm8_sent_bits_per_cycle,127.502
harq_top_revb,bench_txqm_3_qm8_sent_bits_per_cycle,128
harq_top_revb,bench_txqm_4_qm10_sent_bits_per_cycle,128
harq_top_revb,bench_txqm_5_qm2_sent_bits_per_cycle,128
harq_top_revb,bench_txqm_6_qm1_sent_bits_per_cycle,128
harq_top_revb,bench_txqm_7_qm10_sent_bits_per_cycle,128
harq_top_revb,bench_txqm_8_qm10_sent_bits_per_cycle,124.878
harq_top_revb,bench_txqm_9_qm8_sent_bits_per_cycle,128
harq_top_revb,bench_txqm_sent_bits_per_cycle,126.247
harq_top_revb,bench_window_end_ns,3360.4
harq_top_revb,bench_window_start_ns,612.4
harq_top_revb,cell_area_um2,29440.5
harq_top_revb,core_area_um2,209788
harq_top_revb,die_area_um2,210323
harq_top_revb,hold_slack_ns,-0.004631
harq_top_revb,period_ns,0.6896
harq_top_revb,power_mw,398.918
harq_top_revb,setup_slack_ns,-0.120848
harq_top_revb,synth_cells,119980
harq_top_revb,wire_length_um,2.54386e+06
