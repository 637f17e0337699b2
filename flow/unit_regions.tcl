# Logic held near the SRAMs that it reads: placement regions and seeded registers, for the plans of
# flow/plans.tcl that name them
#
# Synthesis keeps the names of registers (unit.signal) but not of the gates between them. Every cell is given
# the name of the nearest named register, by a breadth-first walk over the nets from all registers at once
# (nets of more than 40 pins, such as clocks, resets and enables, are not walked). A group takes every
# register and gate whose name matches one of its patterns.

proc microns_of {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Bands of the placed SRAM tiers, north to south: band 0 above the first tier, band n below the last, each
# less the halo on its SRAM sides, as {x1 y1 x2 y2} in microns
proc plan_bands {block plan halo} {
    set core [$block getCoreArea]
    set left [microns_of $block [$core xMin]]
    set right [microns_of $block [$core xMax]]
    set tiers {}
    foreach {name tier data_edge control_side} $plan {
        set box [[$block findInst $name] getBBox]
        set low [microns_of $block [$box yMin]]
        set high [microns_of $block [$box yMax]]
        if {[dict exists $tiers $tier]} {
            lassign [dict get $tiers $tier] tier_low tier_high
            set low [expr {min($low, $tier_low)}]
            set high [expr {max($high, $tier_high)}]
        }
        dict set tiers $tier [list $low $high]
    }
    set bands {}
    set above [microns_of $block [$core yMax]]
    set margin 0.0
    foreach tier [dict keys $tiers] {
        lassign [dict get $tiers $tier] low high
        lappend bands [list $left [expr {$high + $halo}] $right [expr {$above - $margin}]]
        set above $low
        set margin $halo
    }
    lappend bands [list $left [microns_of $block [$core yMin]] $right [expr {$above - $halo}]]
    return $bands
}

# A region: band_N, narrowed to the span of some SRAMs (over NAMES) and to one half (half upper or lower).
# The options that remain (density) are returned after the box.
proc region_box {block bands spec} {
    if {![regexp {^band_([0-9]+)$} [lindex $spec 0] -> index] || $index >= [llength $bands]} {
        error "no band named [lindex $spec 0]"
    }
    lassign [lindex $bands $index] x1 y1 x2 y2
    set rest {}
    foreach {key value} [lrange $spec 1 end] {
        switch $key {
            over {
                set left {}
                set right {}
                foreach name $value {
                    set box [[$block findInst $name] getBBox]
                    lappend left [microns_of $block [$box xMin]]
                    lappend right [microns_of $block [$box xMax]]
                }
                set x1 [tcl::mathfunc::min {*}$left]
                set x2 [tcl::mathfunc::max {*}$right]
            }
            half {
                set middle [expr {($y1 + $y2) / 2}]
                if {$value eq "upper"} {
                    set y1 $middle
                } elseif {$value eq "lower"} {
                    set y2 $middle
                } else {
                    error "half must be upper or lower, not $value"
                }
            }
            default {
                lappend rest $key $value
            }
        }
    }
    return [list [list $x1 $y1 $x2 $y2] $rest]
}

proc cell_owners {block} {
    set owner [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[regexp {^(u_[a-z0-9_]+\.[a-z0-9_]+?)(\\?\[|\$|_[0-9]|$)} $name -> base]} {
            dict set owner $name $base
            lappend queue $inst
        }
    }
    set head 0
    while {$head < [llength $queue]} {
        set inst [lindex $queue $head]
        incr head
        set base [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 40} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {[[$neighbour getMaster] isBlock]} continue
                set name [$neighbour getName]
                if {![dict exists $owner $name]} {
                    dict set owner $name $base
                    lappend queue $neighbour
                }
            }
        }
    }
    return $owner
}

proc inst_area {block inst} {
    global scan_twin
    set master [$inst getMaster]
    if {[info exists scan_twin] && [dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    return [expr {[microns_of $block [$master getWidth]] * [microns_of $block [$master getHeight]]}]
}

# groups: a list of {name patterns region}. With a density, the region is narrowed about its centre to the
# width at which the group's cells (flops at their scan twins' size) fill it to that density. Returns the cell
# count, cell area and region area of each group.
proc make_unit_regions {block bands groups type} {
    set dbu [$block getDbUnitsPerMicron]
    set owner [cell_owners $block]
    set counts {}
    foreach group $groups {
        lassign $group name patterns where
        lassign [region_box $block $bands $where] box options
        set members {}
        set area 0.0
        dict for {inst_name base} $owner {
            foreach pattern $patterns {
                if {[regexp "^${pattern}\$" $base]} {
                    set inst [$block findInst $inst_name]
                    lappend members $inst
                    set area [expr {$area + [inst_area $block $inst]}]
                    break
                }
            }
        }
        lassign $box x1 y1 x2 y2
        if {[dict exists $options density]} {
            set width [expr {min($x2 - $x1, $area / [dict get $options density] / ($y2 - $y1))}]
            set centre [expr {($x1 + $x2) / 2}]
            set x1 [expr {$centre - $width / 2}]
            set x2 [expr {$centre + $width / 2}]
        }
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        set cells [odb::dbGroup_create $region $name]
        foreach inst $members {
            $cells addInst $inst
        }
        lappend counts $name [list [llength $members] $area [expr {($x2 - $x1) * ($y2 - $y1)}]]
    }
    return $counts
}

# Seeds: the registers whose names match the patterns, placed row by row in the region from its SRAM side
# (the side that the half names, or the top), one site gap per register and spaced to the density, and held
# FIRM. Returns the count and the rows used of each seed.
proc seed_cells {block bands seeds} {
    set dbu [$block getDbUnitsPerMicron]
    set record {}
    foreach {patterns where} $seeds {
        lassign [region_box $block $bands $where] box options
        lassign $box x1 y1 x2 y2
        set density [expr {[dict exists $options density] ? [dict get $options density] : 0.5}]
        set from_top [expr {[lsearch -exact $where lower] < 0}]
        set cells {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set name [$inst getName]
            foreach pattern $patterns {
                if {[regexp "^${pattern}(\\\\?\\\[|\\\$)" $name]} {
                    lappend cells $inst
                    break
                }
            }
        }
        if {![llength $cells]} {
            error "no register matches $patterns"
        }
        set cells [lmap pair [lsort -dictionary -index 0 [lmap inst $cells {list [$inst getName] $inst}]] {lindex $pair 1}]
        # Rows inside the region, nearest the SRAM side first
        set rows {}
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            set ry [microns_of $block [$rbox yMin]]
            if {$ry < $y1 || $ry + [microns_of $block [expr {[$rbox yMax] - [$rbox yMin]}]] > $y2} continue
            if {[microns_of $block [$rbox xMax]] <= $x1 || [microns_of $block [$rbox xMin]] >= $x2} continue
            lappend rows [list $ry $row]
        }
        set rows [lsort -real -index 0 [expr {$from_top ? "-decreasing" : "-increasing"}] $rows]
        set placed 0
        set used_rows 0
        foreach entry $rows {
            if {$placed >= [llength $cells]} break
            set row [lindex $entry 1]
            set rbox [$row getBBox]
            set step [$row getSpacing]
            set occupied {}
            foreach inst [$block getInsts] {
                if {![$inst isPlaced] && ![$inst isFixed]} continue
                set ibox [$inst getBBox]
                if {[$ibox yMin] < [$rbox yMax] && [$ibox yMax] > [$rbox yMin]} {
                    lappend occupied [list [$ibox xMin] [$ibox xMax]]
                }
            }
            set x [expr {max([$rbox xMin], round($x1 * $dbu))}]
            set x [expr {[$rbox xMin] + (($x - [$rbox xMin] + $step - 1) / $step) * $step}]
            set right [expr {min([$rbox xMax], round($x2 * $dbu))}]
            set row_used 0
            while {$placed < [llength $cells]} {
                set inst [lindex $cells $placed]
                set width [[$inst getMaster] getWidth]
                if {$x + $width > $right} break
                set clash ""
                foreach span $occupied {
                    if {[lindex $span 0] < $x + $width + $step && [lindex $span 1] > $x - $step} {
                        set clash $span
                        break
                    }
                }
                if {$clash ne ""} {
                    set x [expr {[$rbox xMin] + (([lindex $clash 1] + $step - [$rbox xMin] + $step - 1) / $step) * $step}]
                    continue
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$rbox yMin]
                $inst setPlacementStatus FIRM
                lappend occupied [list $x [expr {$x + $width}]]
                set row_used 1
                incr placed
                set pitch [expr {round(($width + $step) / $density)}]
                set x [expr {[$rbox xMin] + (($x + $pitch - [$rbox xMin] + $step - 1) / $step) * $step}]
            }
            incr used_rows $row_used
        }
        if {$placed < [llength $cells]} {
            error "the region of $patterns holds only $placed of [llength $cells] registers"
        }
        lappend record [list $patterns $placed $used_rows]
    }
    return $record
}
