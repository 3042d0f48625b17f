name,figure,value
asw,bench_block_cycles,190
asw,bench_field_1080p_block_cycles,41.8
asw,bench_field_1080p_cycles,341294
asw,bench_field_1080p_ms,0.2873
asw,bench_sad_elements,12
asw,block_cycles_at_16,142.5
asw,cell_area_um2,11720.1
asw,core_area_um2,24361.4
asw,die_area_um2,25475
asw,excepted_endpoints,0
asw,exceptions,2
asw,hold_slack_ns,0.008009
asw,period_ns,0.84175
asw,power_mw,109.783
asw,setup_slack_ns,0.007603
asw,synth_cells,61932
asw,timed_endpoints,66454
asw,wire_length_um,522867
