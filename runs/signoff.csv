name,figure,value
karakul_fec,bench_analyzer_cycles_per_codeword,34
karakul_fec,cell_area_um2,12225.9
karakul_fec,core_area_um2,38041.4
karakul_fec,die_area_um2,39745.3
karakul_fec,excepted_endpoints,101464
karakul_fec,exceptions,11
karakul_fec,hold_slack_ns,0.004926
karakul_fec,max_delays_ns,11
karakul_fec,period_ns,1
karakul_fec,power_mw,97.1978
karakul_fec,setup_slack_ns,0.006911
karakul_fec,synth_cells,76622
karakul_fec,timed_endpoints,53321
karakul_fec,wire_length_um,639662
