name,figure,value
frc,bench_active_end_ns,610157
frc,bench_active_start_ns,148107
frc,bench_cycles,50801
frc,bench_idle_end_ns,650173
frc,bench_idle_start_ns,610837
frc,bench_pixels_per_kcycle,975.2
frc,cell_area_um2,543704
frc,core_area_um2,3.85724e+06
frc,die_area_um2,3.94076e+06
frc,excepted_endpoints,12
frc,exceptions,8
frc,hold_slack_ns,0.104537
frc,max_delays_ns,20
frc,period_ns,13.333
frc,power_mw,141.43
frc,setup_slack_ns,0.309875
frc,synth_cells,30422
frc,timed_endpoints,41849
frc,wire_length_um,3.55148e+06
