# Worst setup slack at ss into and out of every SRAM of a routed frc, on the extracted parasitics, with the
# SRAMs' typical views as they are and with their cell delays 1.75 times as long (the kit's cells are 1.64 to
# 1.75 times slower at ss than at tt, and the SRAMs have a typical view only)

set read_lef_views 0
source flow/corners.tcl
set final $::env(FLOW_RESULTS)/final
read_db $final/frc.odb
read_sdc constraints/frc_func.sdc
read_spef -corner ss $final/frc_ss_100C_1v60.spef
read_spef -corner ff $final/frc_ff_n40C_1v95.spef
set_propagated_clock [all_clocks]

set srams [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set record [open $::env(FLOW_REPORTS)/sram_paths.txt w]
puts $record [format "%-24s %12s %12s %12s %12s" sram from_typical to_typical from_derated to_derated]
foreach derate {1.0 1.75} {
    set_timing_derate -cell_delay -late $derate [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
    foreach name $srams {
        foreach way {from to} {
            set path [lindex [find_timing_paths -$way [get_cells $name] -path_delay max -corner ss -group_path_count 1] 0]
            if {$path eq ""} {
                error "no timed path $way $name"
            }
            dict set slack $name $way $derate [get_property $path slack]
        }
    }
}
foreach name $srams {
    puts $record [format "%-24s %12.3f %12.3f %12.3f %12.3f" $name [dict get $slack $name from 1.0] [dict get $slack $name to 1.0] \
        [dict get $slack $name from 1.75] [dict get $slack $name to 1.75]]
}
close $record
