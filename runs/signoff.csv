name,figure,value
prml_asap7,bench_channel_bits_per_kcycle,894
prml_asap7,cell_area_um2,3922.37
prml_asap7,core_area_um2,6614.22
prml_asap7,die_area_um2,6992.71
prml_asap7,excepted_endpoints,6030
prml_asap7,exceptions,16
prml_asap7,hold_slack_ns,0.001877
prml_asap7,max_delays_ns,10.941
prml_asap7,period_ns,0.941
prml_asap7,power_mw,13.5355
prml_asap7,setup_slack_ns,0.017435
prml_asap7,synth_cells,28542
prml_asap7,timed_endpoints,12141
prml_asap7,wire_length_um,95186.4
prml_sg13g2,bench_channel_bits_per_kcycle,914
prml_sg13g2,cell_area_um2,559427
prml_sg13g2,core_area_um2,910433
prml_sg13g2,die_area_um2,925888
prml_sg13g2,excepted_endpoints,1016
prml_sg13g2,exceptions,14
prml_sg13g2,hold_slack_ns,0.075904
prml_sg13g2,max_delays_ns,45.714
prml_sg13g2,period_ns,5.714
prml_sg13g2,power_mw,58.5839
prml_sg13g2,setup_slack_ns,-1.27128
prml_sg13g2,synth_cells,30817
prml_sg13g2,timed_endpoints,12142
prml_sg13g2,wire_length_um,1.1109e+06
