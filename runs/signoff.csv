name,figure,value
asw,bench_block_cycles,190
asw,bench_sad_elements,12
asw,block_cycles_at_16,142.5
asw,cell_area_um2,11291
asw,core_area_um2,24361.4
asw,die_area_um2,25756.4
asw,excepted_endpoints,0
asw,exceptions,2
asw,hold_slack_ns,-0.007265
asw,period_ns,0.84175
asw,power_mw,109.644
asw,setup_slack_ns,-0.028826
asw,synth_cells,60409
asw,timed_endpoints,63828
asw,wire_length_um,522107
