name,figure,value
pag-virus,bench_ch0_utilization_pct,100
pag-virus,bench_ch1_utilization_pct,100
pag-virus,bench_ch2_utilization_pct,100
pag-virus,bench_ch3_utilization_pct,100
pag-virus,bench_cycles,52432
pag-virus,bench_fill_overtakes_max,1
pag-virus,bench_first_beat_latency_cycles,12
pag-virus,bench_page_drain_cycles,4096
pag-virus,bench_virus_end_ns,15079.7
pag-virus,bench_virus_start_ns,899.7
pag-virus,cell_area_um2,13084.4
pag-virus,core_area_um2,77083.9
pag-virus,die_area_um2,79550.6
pag-virus,excepted_endpoints,432
pag-virus,exceptions,18
pag-virus,hold_slack_ns,0.006105
pag-virus,max_delays_ns,10.709
pag-virus,period_ns,0.709
pag-virus,power_mw,75.5731
pag-virus,setup_slack_ns,0.020272
pag-virus,synth_cells,65673
pag-virus,timed_endpoints,125019
pag-virus,wire_length_um,939422
