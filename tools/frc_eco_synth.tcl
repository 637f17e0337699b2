# Synthesis of the field timer's ECO netlist for sky130hd, with the settings of the block's synthesis
# Words: output folder, run-time kit folder, constraints, then the RTL files.

lassign $argv out_dir kit_dir sdc
set sources [lrange $argv 3 end]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out_dir

read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count 8

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2

read_rtl -top frc_field_timer_eco {*}$sources
link_design frc_field_timer_eco
read_sdc $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/timing.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/frc_field_timer_eco.v
