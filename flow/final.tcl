# Final database and hand-off views: DEF, netlists, abstract, parasitics by corner, and routed timing

set read_lef_views 0
source flow/corners.tcl
source flow/slack_report.tcl
source flow/extract.tcl
read_db $::env(FLOW_RESULTS)/11_eco.odb
source flow/post_cts.tcl
set final $::env(FLOW_RESULTS)/final

write_db $final/frc.odb
write_def $final/frc.def
write_verilog $final/frc.v
write_verilog -include_pwr_gnd $final/frc_power.v
write_abstract_lef $final/frc.lef

# The hand-off constraints are the functional ones, with scan_en held low again as in the committed file.
set_case_analysis 0 [get_ports scan_en]
write_sdc $final/frc.sdc
unset_case_analysis [get_ports scan_en]
report_design_area

extract_spef $final
slack_report 12_final
