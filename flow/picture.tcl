# Picture of a layout stage from its DEF

set pdk $::env(PDK_ROOT)
read_lef $pdk/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(FLOW_KIT)/lef/*.lef]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met4" visible true
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set resolution 1.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
