# Tiers of SRAMs for an arrangement of flow/floorplan.tcl's plan_shapes, sourced by it
#
# The tiers stand from north to south in the order of the plan. The height that they leave is shared by the
# bands above, between and below them, and the width that a tier leaves by the gaps west of, between and east of
# its macros, each in the proportions of the plan's shape. Every SRAM's top edge lies 0.8 um above a 6.9 um grid
# line (the router's tiles), so a band loses up to one grid step to that.

set shape [dict get $plan_shapes $arrangement]
set tiers [dict keys $tier_members]
set band_shares [dict get $shape bands]
if {[llength $band_shares] != [llength $tiers] + 1} {
    error "plan $arrangement: [llength $tiers] tiers need [expr {[llength $tiers] + 1}] band shares"
}
set stack 0.0
foreach tier $tiers {
    set stack [expr {$stack + [tier_height [dict get $tier_members $tier]]}]
}
set spare [expr {$core_height - $stack - [llength $tiers] * $grid_step}]
set share_sum [tcl::mathop::+ {*}$band_shares]
set band_heights [lmap share $band_shares {expr {$spare * $share / $share_sum}}]

set band_tops [list $core_top]
set tier_tops {}
set tier_bottoms {}
set above $core_top
foreach tier $tiers band [lrange $band_heights 0 end-1] {
    set members [dict get $tier_members $tier]
    set top [grid_top [expr {$above - $band}]]
    set gap_shares [dict get $shape gaps $tier]
    if {[llength $gap_shares] != [llength $members] + 1} {
        error "plan $arrangement: tier $tier has [llength $members] macros and needs [expr {[llength $members] + 1}] gap shares"
    }
    set free [expr {$core_width - [tier_width $members]}]
    set gap_sum [tcl::mathop::+ {*}$gap_shares]
    # West edges snapped down to the site grid, so that no rounding pushes a tier past the east edge
    set x $core_left
    set lefts {}
    foreach member $members share [lrange $gap_shares 0 end-1] {
        set x [expr {$x + $free * $share / $gap_sum}]
        set left [expr {$core_left + [snap_down [expr {$x - $core_left + 1e-6}] $site_width]}]
        lappend lefts $left
        place_sram $member $left $top
        set x [expr {$x + [microns [[[lindex $member 0] getMaster] getWidth]]}]
    }
    set edges [concat $lefts $core_right]
    set gaps [list [expr {[lindex $lefts 0] - $core_left}]]
    for {set i 0} {$i < [llength $members]} {incr i} {
        set right [expr {[lindex $lefts $i] + [microns [[[lindex [lindex $members $i] 0] getMaster] getWidth]]}]
        lappend gaps [expr {[lindex $edges [expr {$i + 1}]] - $right}]
    }
    dict set tier_gaps $tier $gaps
    lappend tier_tops $top
    set above [expr {$top - [tier_height $members]}]
    lappend tier_bottoms $above
    lappend band_tops $above
}
if {$above < $core_bottom - 1e-6} {
    error [format "plan %s: the tiers end %.1f um below the core" $arrangement [expr {$core_bottom - $above}]]
}
lappend band_tops $core_bottom

# Bands as boxes, north to south: band 0 above the first tier, band n below the last
set band_boxes {}
set band_list {}
for {set i 0} {$i <= [llength $tiers]} {incr i} {
    set high [expr {$i == 0 ? $core_top : [lindex $tier_bottoms [expr {$i - 1}]]}]
    set low [expr {$i == [llength $tiers] ? $core_bottom : [lindex $tier_tops $i]}]
    lappend band_list [list $core_left $low $core_right $high]
}
set north [dict get $tier_members [lindex $tiers 0]]

proc tiers_record {record} {
    global band_list tiers tier_gaps
    set i 0
    foreach box $band_list {
        puts $record [format "band %d                  %10.1f um (%.1f to %.1f)" $i [expr {[lindex $box 3] - [lindex $box 1]}] [lindex $box 1] [lindex $box 3]]
        incr i
    }
    foreach tier $tiers {
        puts $record [format "gaps of tier %-10s %s um" $tier [join [lmap gap [dict get $tier_gaps $tier] {format %.1f $gap}] " "]]
    }
}
