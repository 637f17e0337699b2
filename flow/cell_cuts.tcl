# Contacts that the cells' GDS holds and their LEF leaves out

# In these flops the set or reset pin has an li1-to-met1 contact under its met1 that the kit's LEF doesn't
# show, so the router may put its own contact on the same li1 a little off it. The two then merge into one
# contact longer than 0.17 um, which breaks ct.1_b in the GDS (five on the set pins of sdfstp_1 flops at
# 33%). Each such contact is held as an obstruction on mcon while the router works, and taken out again
# before a database is written. Boxes are in um in the cell's own frame, from the kit's GDS.
set hidden_cuts {
    {sky130_fd_sc_hd__sdfstp_* sky130_fd_sc_hd__sdfsbp_*} {6.640 1.445 6.810 1.615}
    {sky130_fd_sc_hd__sdfrtp_* sky130_fd_sc_hd__sdfrtn_* sky130_fd_sc_hd__sdfrbp_*} {6.505 0.765 6.675 0.935}
    {sky130_fd_sc_hd__dfrtp_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfrbp_*} {3.805 0.765 3.975 0.935}
}

proc block_hidden_cuts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer mcon]
    clear_hidden_cuts
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach {patterns box} $::hidden_cuts {
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern $master]} {
                    set match 1
                }
            }
            if {!$match} continue
            lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            switch [$inst getOrient] {
                MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
                MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
                R180 {
                    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                }
            }
            set origin [$inst getBBox]
            odb::dbObstruction_create $block $layer [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
                [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]
            incr count
        }
    }
    puts "hidden cell contacts held: $count"
}

proc clear_hidden_cuts {} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "mcon"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
