name,figure,value
frc,bench_active_end_ns,610397
frc,bench_active_start_ns,148347
frc,bench_cycles,50841
frc,bench_idle_end_ns,650413
frc,bench_idle_start_ns,611077
frc,bench_pixels_per_kcycle,975.2
frc,cell_area_um2,532045
frc,core_area_um2,3.85724e+06
frc,die_area_um2,3.94076e+06
frc,excepted_endpoints,12
frc,exceptions,7
frc,hold_slack_ns,0.097199
frc,max_delays_ns,20
frc,period_ns,13.333
frc,power_mw,134.984
frc,setup_slack_ns,0.415421
frc,synth_cells,29848
frc,timed_endpoints,42203
frc,wire_length_um,3.8151e+06
