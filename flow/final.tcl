# Final database and hand-off views: DEF, netlists, abstract, parasitics by corner, and routed timing

set read_lef_views 0
source flow/corners.tcl
source flow/slack_report.tcl
source flow/extract.tcl
read_db $::env(FLOW_RESULTS)/11_eco.odb
source flow/post_cts.tcl
kit_cut_resistances
set final $::env(FLOW_RESULTS)/final

write_db $final/frc.odb
write_def $final/frc.def
write_verilog $final/frc.v
write_verilog -include_pwr_gnd $final/frc_power.v
# The abstract obstructs met1 to met4 over the whole block, not just where wires run, so that the parent
# routes nothing through it
write_abstract_lef -bloat_occupied_layers $final/frc.lef

# The hand-off constraints are the functional ones, with scan_en held low again as in the committed file.
# The driving cell is written with the library of the corner loaded first, which a session at another corner
# does not have, so the library name is taken out.
set_case_analysis 0 [get_ports scan_en]
write_sdc $final/frc.sdc
unset_case_analysis [get_ports scan_en]
set sdc_file [open $final/frc.sdc]
set sdc [read $sdc_file]
close $sdc_file
set sdc_file [open $final/frc.sdc w]
puts -nonewline $sdc_file [regsub -all {\-library \S+ } $sdc {}]
close $sdc_file
report_design_area

extract_spef $final
slack_report 12_final
