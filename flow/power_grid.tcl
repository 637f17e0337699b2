# Power grid: met1 rails, met4 and met5 straps, and met5 across each SRAM's met4 supply pins

set read_lef_views 0
source flow/views.tcl
read_db $::env(FLOW_RESULTS)/1_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with its met5 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# met4 straps every 108.56 um, four times the kit's usual 27.14 um: the drop was 0.04% of the supply at 27.14 um
# against the 3% budget, and in the gaps between the SRAMs met4 carries the wires from tier to tier (see the
# specification's floorplan section). FLOW_MET4_PITCH (make's MET4_PITCH) sets another pitch for a trial.
set met4_pitch 108.56
if {[info exists ::env(FLOW_MET4_PITCH)] && $::env(FLOW_MET4_PITCH) ne ""} {
    set met4_pitch $::env(FLOW_MET4_PITCH)
}
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their supply pins are met4 rings, which the core grid's met5 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(FLOW_RESULTS)/2_power_grid.odb
write_def $::env(FLOW_RESULTS)/2_power_grid.def
