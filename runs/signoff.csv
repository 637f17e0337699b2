name,figure,value
frc,bench_active_end_ns,616597
frc,bench_active_start_ns,148107
frc,bench_cycles,51307
frc,bench_idle_end_ns,656613
frc,bench_idle_start_ns,617278
frc,bench_pixels_per_kcycle,961.7
frc,cell_area_um2,486960
frc,core_area_um2,3.86614e+06
frc,die_area_um2,3.94975e+06
frc,excepted_endpoints,12
frc,exceptions,8
frc,hold_slack_ns,0.104193
frc,max_delays_ns,20
frc,period_ns,13.333
frc,power_mw,136.535
frc,setup_slack_ns,0.076547
frc,synth_cells,27212
frc,timed_endpoints,38866
frc,wire_length_um,3.06346e+06
