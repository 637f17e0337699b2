# Post-synthesis timing of the IHP reference at slow_1p08V_125C, with the functional constraints

set pdk $::env(PDK_ROOT)
read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(IHP_NETLIST)
link_design frc
read_sdc constraints/frc_func.sdc


set reports $::env(IHP_REPORTS)
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/timing_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/timing_hold.txt
check_setup -verbose > $reports/timing_gaps.txt

# Wires are not estimated here: slack is that of the cells alone, with the SDC's derates and uncertainty.
report_checks -path_delay max -format end -group_path_count 1 -digits 3 > $reports/timing_groups.txt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
