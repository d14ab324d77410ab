name,figure,value
blackcap_re,bench_cycles_per_16x16,72
blackcap_re,cell_area_um2,21128.2
blackcap_re,core_area_um2,45557.4
blackcap_re,die_area_um2,47536.8
blackcap_re,excepted_endpoints,320
blackcap_re,exceptions,16
blackcap_re,hold_slack_ns,0.006543
blackcap_re,max_delays_ns,3.209
blackcap_re,period_ns,0.709
blackcap_re,power_mw,113.35
blackcap_re,setup_slack_ns,0.024243
blackcap_re,synth_cells,116408
blackcap_re,timed_endpoints,122466
blackcap_re,wire_length_um,1.20241e+06
blackcap_re-eco,bench_cycles_per_16x16,72
blackcap_re-eco,cell_area_um2,21259.8
blackcap_re-eco,core_area_um2,45557.4
blackcap_re-eco,die_area_um2,47536.8
blackcap_re-eco,excepted_endpoints,320
blackcap_re-eco,exceptions,16
blackcap_re-eco,hold_slack_ns,0.005691
blackcap_re-eco,max_delays_ns,3.209
blackcap_re-eco,period_ns,0.709
blackcap_re-eco,power_mw,113.084
blackcap_re-eco,setup_slack_ns,0.008048
blackcap_re-eco,synth_cells,116657
blackcap_re-eco,timed_endpoints,122768
blackcap_re-eco,wire_length_um,1.2179e+06
