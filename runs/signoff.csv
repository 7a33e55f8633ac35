name,figure,value
prml_asap7,bench_channel_bits_per_kcycle,894
prml_asap7,cell_area_um2,4111.95
prml_asap7,core_area_um2,6614.22
prml_asap7,die_area_um2,6992.71
prml_asap7,excepted_endpoints,14426
prml_asap7,exceptions,15
prml_asap7,hold_slack_ns,0.011909
prml_asap7,max_delays_ns,10.941
prml_asap7,period_ns,0.941
prml_asap7,power_mw,14.9074
prml_asap7,setup_slack_ns,0.03046
prml_asap7,synth_cells,28939
prml_asap7,timed_endpoints,18118
prml_asap7,wire_length_um,99207.5
prml_asap7_1062,bench_channel_bits_per_kcycle,894
prml_asap7_1062,cell_area_um2,4258.23
prml_asap7_1062,core_area_um2,6614.22
prml_asap7_1062,die_area_um2,6992.71
prml_asap7_1062,excepted_endpoints,11366
prml_asap7_1062,exceptions,15
prml_asap7_1062,hold_slack_ns,0.011324
prml_asap7_1062,max_delays_ns,10.941
prml_asap7_1062,period_ns,0.941
prml_asap7_1062,power_mw,14.9657
prml_asap7_1062,setup_slack_ns,0.01454
prml_asap7_1062,synth_cells,30262
prml_asap7_1062,timed_endpoints,18183
prml_asap7_1062,wire_length_um,101988
prml_asap7_1200,bench_channel_bits_per_kcycle,894
prml_asap7_1200,cell_area_um2,4285.76
prml_asap7_1200,core_area_um2,6614.22
prml_asap7_1200,die_area_um2,6992.71
prml_asap7_1200,excepted_endpoints,11366
prml_asap7_1200,exceptions,15
prml_asap7_1200,hold_slack_ns,0.010038
prml_asap7_1200,max_delays_ns,10.833
prml_asap7_1200,period_ns,0.833
prml_asap7_1200,power_mw,16.9991
prml_asap7_1200,setup_slack_ns,0.017314
prml_asap7_1200,synth_cells,30262
prml_asap7_1200,timed_endpoints,18183
prml_asap7_1200,wire_length_um,102800
prml_asap7_eco1,bench_channel_bits_per_kcycle,894
prml_asap7_eco1,cell_area_um2,4119.05
prml_asap7_eco1,core_area_um2,6614.22
prml_asap7_eco1,die_area_um2,6992.71
prml_asap7_eco1,excepted_endpoints,14430
prml_asap7_eco1,exceptions,15
prml_asap7_eco1,hold_slack_ns,0.01191
prml_asap7_eco1,max_delays_ns,10.941
prml_asap7_eco1,period_ns,0.941
prml_asap7_eco1,power_mw,14.818
prml_asap7_eco1,setup_slack_ns,0.025118
prml_asap7_eco1,synth_cells,29082
prml_asap7_eco1,timed_endpoints,18123
prml_asap7_eco1,wire_length_um,99945.8
prml_asap7_eco2,bench_channel_bits_per_kcycle,894
prml_asap7_eco2,cell_area_um2,4119.97
prml_asap7_eco2,core_area_um2,6614.22
prml_asap7_eco2,die_area_um2,6992.71
prml_asap7_eco2,excepted_endpoints,14430
prml_asap7_eco2,exceptions,15
prml_asap7_eco2,hold_slack_ns,0.011908
prml_asap7_eco2,max_delays_ns,10.941
prml_asap7_eco2,period_ns,0.941
prml_asap7_eco2,power_mw,14.8974
prml_asap7_eco2,setup_slack_ns,0.025134
prml_asap7_eco2,synth_cells,29175
prml_asap7_eco2,timed_endpoints,18123
prml_asap7_eco2,wire_length_um,100116
prml_sg13g2,bench_channel_bits_per_kcycle,914
prml_sg13g2,cell_area_um2,599614
prml_sg13g2,core_area_um2,910433
prml_sg13g2,die_area_um2,925888
prml_sg13g2,excepted_endpoints,8220
prml_sg13g2,exceptions,13
prml_sg13g2,hold_slack_ns,0.069558
prml_sg13g2,max_delays_ns,45.714
prml_sg13g2,period_ns,5.714
prml_sg13g2,power_mw,69.706
prml_sg13g2,setup_slack_ns,0.027582
prml_sg13g2,synth_cells,32758
prml_sg13g2,timed_endpoints,18118
prml_sg13g2,wire_length_um,1.19286e+06
prml_sg13g2_eco1,bench_channel_bits_per_kcycle,914
prml_sg13g2_eco1,cell_area_um2,600316
prml_sg13g2_eco1,core_area_um2,910433
prml_sg13g2_eco1,die_area_um2,925888
prml_sg13g2_eco1,excepted_endpoints,8222
prml_sg13g2_eco1,exceptions,13
prml_sg13g2_eco1,hold_slack_ns,0.069308
prml_sg13g2_eco1,max_delays_ns,45.714
prml_sg13g2_eco1,period_ns,5.714
prml_sg13g2_eco1,power_mw,69.8543
prml_sg13g2_eco1,setup_slack_ns,0.008185
prml_sg13g2_eco1,synth_cells,32993
prml_sg13g2_eco1,timed_endpoints,18123
prml_sg13g2_eco1,wire_length_um,1.20025e+06
prml_sg13g2_eco2,bench_channel_bits_per_kcycle,914
prml_sg13g2_eco2,cell_area_um2,600418
prml_sg13g2_eco2,core_area_um2,910433
prml_sg13g2_eco2,die_area_um2,925888
prml_sg13g2_eco2,excepted_endpoints,8222
prml_sg13g2_eco2,exceptions,13
prml_sg13g2_eco2,hold_slack_ns,0.072332
prml_sg13g2_eco2,max_delays_ns,45.714
prml_sg13g2_eco2,period_ns,5.714
prml_sg13g2_eco2,power_mw,69.852
prml_sg13g2_eco2,setup_slack_ns,0.007399
prml_sg13g2_eco2,synth_cells,32895
prml_sg13g2_eco2,timed_endpoints,18123
prml_sg13g2_eco2,wire_length_um,1.20061e+06
prml_sg13g2_lp,bench_channel_bits_per_kcycle,914
prml_sg13g2_lp,cell_area_um2,583707
prml_sg13g2_lp,core_area_um2,910433
prml_sg13g2_lp,die_area_um2,925888
prml_sg13g2_lp,excepted_endpoints,8252
prml_sg13g2_lp,exceptions,13
prml_sg13g2_lp,hold_slack_ns,0.030519
prml_sg13g2_lp,max_delays_ns,45.714
prml_sg13g2_lp,period_ns,5.714
prml_sg13g2_lp,power_mw,52.7848
prml_sg13g2_lp,setup_slack_ns,0.084549
prml_sg13g2_lp,synth_cells,33950
prml_sg13g2_lp,timed_endpoints,18184
prml_sg13g2_lp,wire_length_um,1.25341e+06
