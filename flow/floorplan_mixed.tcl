# Tiers of SRAMs for the mixed arrangement, sized by measured routing demand, sourced by flow/floorplan.tcl

# Routing demand
# Tracks that cross each gap on met4 and each channel on met1 and met3 at its busiest gcell cut, as
# scripts/congestion_regions.py measures them after global routing. Each figure is the largest of three runs:
# the 46% reference (commit bac3810), the first run at 27% (UTILIZATION=0.27), where the demand moved into
# channel 2 and the gap east of u_ram_prv1_y once the other regions had room, and the first run at 30% with
# previous-field reads on port A (commit 394bb0e), whose read data crosses the south tier from the south strip.
# A lower-tier gap takes the larger of its middle and south figures, since the two tiers share columns.
set lower_gap_tracks {96 87 197}
set east_tracks 151
set north_port1_tracks 113
set north_port0_tracks 149
set channel_tracks {{208 191} {186 138} {237 174}}
# Each region is sized so that this demand fills 85% of its free tracks, which leaves room for the
# trees and repairs that come after the measured route.
set track_use 0.85
set met1_free [expr {(1.0 - (0.48 + 2 * 0.14) / 2.72) / 0.34}]
set met3_free [expr {1.0 / 0.68}]
# met4 loses a VDD and a VSS strap (1.6 um and their spacing) every 108.56 um to the power grid
set met4_free [expr {(1.0 - 2 * (1.6 + 2 * 0.3) / 108.56) / 0.92}]

proc gap_width {tracks} {
    global met4_free track_use site_width
    return [snap_up [expr {$tracks / $met4_free / $track_use}] $site_width]
}

proc channel_need {tracks} {
    global met1_free met3_free track_use
    lassign $tracks met1 met3
    return [expr {max($met1 / $met1_free, $met3 / $met3_free) / $track_use}]
}

# Heights: each channel needs the height of its demand, and what the tiers leave beyond that is shared in
# the same proportion. An outline that can't give every channel its need (the 46% target) shares what there is.
set stack [expr {[tier_height [dict get $tier_members north]] + [tier_height [dict get $tier_members middle]] + [tier_height [dict get $tier_members south]]}]
set spare [expr {$core_height - $stack - $edge_strip - 4 * $grid_step}]
set channel_needs [lmap tracks $channel_tracks {channel_need $tracks}]
set need_sum [tcl::mathop::+ {*}$channel_needs]
set channel_heights [lmap need $channel_needs {expr {max($min_channel, $spare * $need / $need_sum)}}]

# Widths: every gap and the east region need the width of their demand, and share what the SRAMs of their
# tier leave in that proportion. In the north tier the two port-0 channels flank the gap between the unused
# port-1 sides.
proc share {free needs} {
    global site_width
    set scale [expr {$free / [tcl::mathop::+ {*}$needs]}]
    return [lmap need $needs {snap_down [expr {$need * $scale}] $site_width}]
}

set north_width [tier_width [dict get $tier_members north]]
set lower_width [tier_width [dict get $tier_members middle]]
set lower_needs [lmap tracks [concat $lower_gap_tracks $east_tracks] {gap_width $tracks}]
set north_needs [lmap tracks [list $north_port0_tracks $north_port1_tracks $north_port0_tracks] {gap_width $tracks}]
set lower_gaps [lrange [share [expr {$core_width - $lower_width}] $lower_needs] 0 2]
set east_region [expr {$core_width - $lower_width - [tcl::mathop::+ {*}$lower_gaps]}]
lassign [share [expr {$core_width - $north_width}] $north_needs] north_gap north_port1_gap
set north_port1_gap [expr {$core_width - $north_width - 2 * $north_gap}]

# The highest utilization at which every region gets its need, with the core at the outline's ratio
set fit_width [expr {max($lower_width + [tcl::mathop::+ {*}$lower_needs], $north_width + [tcl::mathop::+ {*}$north_needs])}]
set fit_height [expr {$stack + $edge_strip + 4 * $grid_step + $need_sum}]
set fit_area [expr {max($fit_width * $fit_width / $aspect, $fit_height * $fit_height * $aspect)}]
set fit_utilization [expr {$cell_area / ($fit_area - $macro_area)}]
if {$utilization > $fit_utilization + 1e-3} {
    puts [format "Warning: at %.1f%% utilization the gaps, channels and east region get %.0f%% of the room that their demand needs; every need is met up to %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * min(($core_width - $lower_width) / ($fit_width - $lower_width), $spare / $need_sum)}] [expr {100 * $fit_utilization}]]
}
if {[lindex $lower_gaps 1] < 2 * $halo + 30 || $spare < 3 * $min_channel} {
    error [format "outline %.1f x %.1f um is too small for the SRAM tiers" $core_width $core_height]
}

lassign $channel_heights channel_1 channel_2 south_strip

# Every SRAM's top edge lies 0.8 um above a 6.9 um grid line (the router's tiles). The core's edge can't be
# put there without many spare rows, so the north tier stands 18 to 25 um below it, over a strip of rows that
# holds the root clock gates and the logic at the north pins. Below 14 um past the halo the taps drop the strip.
set north [dict get $tier_members north]
set north_top [grid_top [expr {$core_top - $edge_strip}]]
set x $core_left
foreach member [lrange $north 0 1] gap [list $north_gap 0] {
    set x [expr {[place_sram $member $x $north_top] + $gap}]
}
set x $core_right
foreach member [lreverse [lrange $north 2 3]] gap [list $north_gap 0] {
    set x [expr {$x - [microns [[[lindex $member 0] getMaster] getWidth]]}]
    place_sram $member $x $north_top
    set x [expr {$x - $gap}]
}
set north_bottom [expr {$north_top - [tier_height $north]}]
set middle_top [grid_top [expr {$north_bottom - $channel_1}]]
set south_top [grid_top [expr {$middle_top - [tier_height [dict get $tier_members middle]] - $channel_2}]]
foreach tier {middle south} top [list $middle_top $south_top] {
    set x [expr {$core_left + [lindex $lower_gaps 0]}]
    foreach member [dict get $tier_members $tier] gap [lrange [concat $lower_gaps 0] 1 end] {
        set x [expr {ceil(([place_sram $member $x $top] + $gap - $core_left) / $site_width) * $site_width + $core_left}]
    }
}
set south_bottom [expr {$south_top - [tier_height [dict get $tier_members south]]}]
if {$south_bottom - $core_bottom < $min_channel} {
    error [format "south strip of %.1f um is below %.1f um" [expr {$south_bottom - $core_bottom}] $min_channel]
}
