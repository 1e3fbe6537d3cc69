name,figure,value
karakul_fec,bench_analyzer_cycles_per_codeword,34
karakul_fec,cell_area_um2,12303.6
karakul_fec,core_area_um2,38041.4
karakul_fec,die_area_um2,39745.3
karakul_fec,excepted_endpoints,105816
karakul_fec,exceptions,11
karakul_fec,hold_slack_ns,0.002236
karakul_fec,max_delays_ns,11
karakul_fec,period_ns,1
karakul_fec,power_mw,98.9865
karakul_fec,setup_slack_ns,0.012276
karakul_fec,synth_cells,76807
karakul_fec,timed_endpoints,54643
karakul_fec,wire_length_um,658879
karakul_fec_1100,bench_analyzer_cycles_per_codeword,34
karakul_fec_1100,cell_area_um2,12278.3
karakul_fec_1100,core_area_um2,38041.4
karakul_fec_1100,die_area_um2,39745.3
karakul_fec_1100,excepted_endpoints,106282
karakul_fec_1100,exceptions,11
karakul_fec_1100,hold_slack_ns,0.002819
karakul_fec_1100,max_delays_ns,10.909
karakul_fec_1100,period_ns,0.909
karakul_fec_1100,power_mw,106.053
karakul_fec_1100,setup_slack_ns,0.013005
karakul_fec_1100,synth_cells,76611
karakul_fec_1100,timed_endpoints,54770
karakul_fec_1100,wire_length_um,655199
karakul_fec_eco,bench_analyzer_cycles_per_codeword,34
karakul_fec_eco,cell_area_um2,12294.9
karakul_fec_eco,core_area_um2,38041.4
karakul_fec_eco,die_area_um2,39745.3
karakul_fec_eco,excepted_endpoints,105224
karakul_fec_eco,exceptions,11
karakul_fec_eco,hold_slack_ns,0.001778
karakul_fec_eco,max_delays_ns,11
karakul_fec_eco,period_ns,1
karakul_fec_eco,power_mw,98.2096
karakul_fec_eco,setup_slack_ns,0.001983
karakul_fec_eco,synth_cells,76643
karakul_fec_eco,timed_endpoints,54453
karakul_fec_eco,wire_length_um,650667
