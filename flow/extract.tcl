# Parasitics of the routed wires by sky130's calibre rules: max RC at ss, nominal at tt, min RC at ff

set rules_stem $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set spef_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# The platform's wire settings give via3 and via4 a ninth and a sixty-fifth of the resistance that the kit's own
# technology LEF gives them, and the extraction takes the cut resistances from the database. Each step that
# extracts therefore sets the kit's values once those settings are read (post_cts.tcl).
proc kit_cut_resistances {} {
    set tech [ord::get_db_tech]
    set file [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
    set layer ""
    set type ""
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set found [$tech findLayer $layer]
            if {$found eq "NULL"} {
                close $file
                error "kit_cut_resistances: cut layer $layer of the kit is not in the database"
            }
            $found setResistance $ohms
            puts [format "cut layer %-6s %6.2f ohm" $layer $ohms]
            incr count
        }
    }
    close $file
    if {$count != 5} {
        error "kit_cut_resistances: $count cut layers with a resistance, against the 5 of sky130 (mcon to via4)"
    }
}

# Extraction drops the router's patches from the database in memory, so a step writes its database first.
proc extract_spef {folder {loaded {ss max ff min}}} {
    global rules_stem spef_corners
    foreach {name rc} $spef_corners {
        define_process_corner -ext_model_index 0 X
        extract_routed $rules_stem.$rc.calibre
        write_spef $folder/frc_$name.spef
        foreach {corner wanted} $loaded {
            if {$wanted eq $rc} {
                read_spef -corner $corner $folder/frc_$name.spef
            }
        }
    }
}
