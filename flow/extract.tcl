# Parasitics of the routed wires by sky130's calibre rules: max RC at ss, nominal at tt, min RC at ff

set rules_stem $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set spef_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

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
