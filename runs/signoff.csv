name,figure,value
karakul_fec,bench_analyzer_cycles_per_codeword,34
karakul_fec,cell_area_um2,12314.7
karakul_fec,core_area_um2,39060.4
karakul_fec,die_area_um2,40786.7
karakul_fec,excepted_endpoints,1858
karakul_fec,exceptions,12
karakul_fec,hold_slack_ns,-0.002113
karakul_fec,max_delays_ns,11
karakul_fec,period_ns,1
karakul_fec,power_mw,95.4369
karakul_fec,setup_slack_ns,0.011787
karakul_fec,synth_cells,76328
karakul_fec,timed_endpoints,42918
karakul_fec,wire_length_um,626141
