# Pileus-FRC: uncertainty, derates, drivers and loads shared by every mode

# Clock uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sky130 SRAMs come with a typical view only, so their own delays get the wider 10% window.
set typical_only [get_lib_cells -quiet */sky130_sram_*]
if {[llength $typical_only]} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Kit
if {[llength [get_lib_cells -quiet */sg13g2_buf_4]]} {
    set port_driver sg13g2_buf_4
} else {
    set port_driver sky130_fd_sc_hd__buf_4
}

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The sky130 SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets, and its tables end there.
# The layout reads a copy without that limit, and every net, those pins included, is held to 0.75 ns instead.
set_max_transition 0.75 [current_design]
