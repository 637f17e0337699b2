# Post-synthesis timing of the IHP reference at slow_1p08V_125C, with the functional constraints

set pdk $::env(PDK_ROOT)
set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
    read_lef $srams/lef/$macro.lef
}
read_verilog $::env(IHP_NETLIST)
link_design frc
read_sdc constraints/frc_func.sdc

# Synthesis leaves the reset nets (several thousand loads each) and other wide nets to layout, which this
# reference never gets. We give them the buffer trees that layout would build, at a fan-out of 24, and time
# the cells without wires. Clocks stay ideal.
set_max_fanout 24 [current_design]
repair_design
report_design_area

set reports $::env(IHP_REPORTS)
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/timing_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/timing_hold.txt
report_checks -path_delay max -format end -group_path_count 1 -digits 3 > $reports/timing_groups.txt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
