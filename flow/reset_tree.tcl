# Reset release trees from the synchronizers' bypass multiplexers, ahead of the clock trees

# Settings
set reset_syncs {core u_rst_core ctl u_rst_ctl}
set reset_halo 4.0
set spine_step 500.0
set spine_cell sky130_fd_sc_hd__buf_16
set tap_cell sky130_fd_sc_hd__buf_12
set leaf_cells {6 sky130_fd_sc_hd__buf_8 0 sky130_fd_sc_hd__buf_4}
set leaf_pins 16
set leaf_span 150.0
set node_leaves 8
set data_cell sky130_fd_sc_hd__buf_2
set release_cell sky130_fd_sc_hd__buf_2
set mux_cell sky130_fd_sc_hd__mux2_2

# Least release delay at ff, from the synchronizer's clock pin to a register's reset pin
# Removal at ff asks for the register's removal time (0.18 to 0.20 ns), the 0.05 ns of hold uncertainty and the
# lag of the register's clock behind the synchronizer's, net of pessimism removal. That lag was 0.26 ns at
# u_mv_in.col_base[8] in release 1.2 and 0.37 ns at u_win_rd.p2_fill[1], behind the back-end gate, on the first
# route of the stock tree. The band trees add up to 0.13 ns of lag at ff between the north strip, where the
# synchronizers stand, and the lower bands once routed, so 0.90 ns covers a lag of 0.50 ns with 0.10 ns in hand.
set release_least 0.90
set leaf_delays {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1}

proc to_um {value} {
    return [expr {$value / double($::dbu)}]
}

# Macros, grown by the halo
set core_box [$block getCoreArea]
set core_x0 [to_um [$core_box xMin]]
set core_x1 [to_um [$core_box xMax]]
set core_y0 [to_um [$core_box yMin]]
set core_y1 [to_um [$core_box yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[to_um [$box xMin]] - $reset_halo}] [expr {[to_um [$box yMin]] - $reset_halo}] \
            [expr {[to_um [$box xMax]] + $reset_halo}] [expr {[to_um [$box yMax]] + $reset_halo}]]
    }
}

# Tiers: macros whose heights overlap, south to north
set tiers {}
foreach macro [lsort -real -index 1 $macros] {
    lassign $macro x0 y0 x1 y1
    if {[llength $tiers] && $y0 < [lindex $tiers end 1]} {
        lassign [lindex $tiers end] tier_y0 tier_y1 members
        lset tiers end [list $tier_y0 [expr {max($tier_y1, $y1)}] [concat $members [list $macro]]]
    } else {
        lappend tiers [list $y0 $y1 [list $macro]]
    }
}
if {![llength $tiers]} {
    error "reset trees: no macros, so no tiers to lay the spine between"
}

# Bands: the free strips across the core below, between and above the tiers
set bands {}
set floor $core_y0
foreach tier $tiers {
    lappend bands [list $floor [lindex $tier 0]]
    set floor [lindex $tier 1]
}
lappend bands [list $floor $core_y1]

# Gaps: the free stretches of each tier, west to east
set gaps {}
foreach tier $tiers {
    set edge $core_x0
    set free {}
    foreach macro [lsort -real -index 0 [lindex $tier 2]] {
        if {[lindex $macro 0] - $edge > 10.0} {
            lappend free [list $edge [lindex $macro 0]]
        }
        set edge [expr {max($edge, [lindex $macro 2])}]
    }
    if {$core_x1 - $edge > 10.0} {
        lappend free [list $edge $core_x1]
    }
    lappend gaps $free
}

proc band_of {y} {
    set index 0
    foreach band $::bands {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            return $index
        }
        incr index
    }
    return -1
}

proc tier_of {y} {
    set index 0
    foreach tier $::tiers {
        if {$y > [lindex $tier 0] && $y < [lindex $tier 1]} {
            return $index
        }
        incr index
    }
    return -1
}

proc band_middle {band} {
    return [expr {([lindex $::bands $band 0] + [lindex $::bands $band 1]) / 2.0}]
}

# Region of a point: {band B} or {gap T G}
proc region_of {x y} {
    set band [band_of $y]
    if {$band >= 0} {
        return [list band $band]
    }
    set tier [tier_of $y]
    set index 0
    foreach gap [lindex $::gaps $tier] {
        if {$x >= [lindex $gap 0] - 1.0 && $x <= [lindex $gap 1] + 1.0} {
            return [list gap $tier $index]
        }
        incr index
    }

    # Beside a macro that is shorter than its tier, the point belongs to the band that it faces
    foreach macro [lindex $::tiers $tier 2] {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
            if {$y <= $y0} {
                return [list band $tier]
            }
            if {$y >= $y1} {
                return [list band [expr {$tier + 1}]]
            }
        }
    }
    error [format "reset trees: a load at (%.1f, %.1f) lies under a macro" $x $y]
}

# The trunk crosses the tiers from FIRST to LAST down one gap that is free in each of them, the one nearest the
# root, or else steps from band to band through the gap of each tier nearest the last one. The result gives a
# column for every tier, empty for those it does not cross.
proc trunk_columns {root_x first last} {
    set columns [lrepeat [llength $::gaps] {}]
    if {$first > $last} {
        return $columns
    }
    set common [list [list $::core_x0 $::core_x1]]
    foreach tier_gaps [lrange $::gaps $first $last] {
        set next {}
        foreach span $common {
            foreach gap $tier_gaps {
                set x0 [expr {max([lindex $span 0], [lindex $gap 0])}]
                set x1 [expr {min([lindex $span 1], [lindex $gap 1])}]
                if {$x1 - $x0 > 20.0} {
                    lappend next [list $x0 $x1]
                }
            }
        }
        set common $next
    }
    if {[llength $common]} {
        set best {}
        foreach span $common {
            set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
            if {![llength $best] || abs($middle - $root_x) < abs($best - $root_x)} {
                set best $middle
            }
        }
        for {set tier $first} {$tier <= $last} {incr tier} {
            lset columns $tier $best
        }
        return $columns
    }
    foreach direction {-1 1} {
        set x $root_x
        set tier [expr {$direction < 0 ? $::root_band - 1 : $::root_band}]
        for {} {$tier >= $first && $tier <= $last} {incr tier $direction} {
            set best {}
            foreach gap [lindex $::gaps $tier] {
                set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
                if {![llength $best] || abs($middle - $x) < abs($best - $x)} {
                    set best $middle
                }
            }
            lset columns $tier $best
            set x $best
        }
    }
    return $columns
}

# Loads of a release net, through the buffers that the placement steps put on it
# An inverter on the release net feeds data pins (registers that sample the reset), so it counts as one of
# them and keeps its own fanout.
proc release_loads {net} {
    set loads {}
    set buffers {}
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                lappend buffers $inst
                set next [[$inst findITerm X] getNet]
                lappend nets $next
                lappend pending $next
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers $nets]
}

proc new_cell {name master x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "reset trees: could not make $name"
    }
    set width [to_um [[$inst getMaster] getWidth]]
    set height [to_um [[$inst getMaster] getHeight]]
    $inst setLocation [expr {round(($x - $width / 2.0) * $::dbu)}] [expr {round(($y - $height / 2.0) * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType SIGNAL
    return $net
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set record [open $reports/reset_tree.txt w]
set kept_cells {}
set kept_nets {}

foreach {tag sync} $reset_syncs {
    set mux [$block findInst $sync.u_bypass]
    if {$mux eq "NULL"} {
        error "reset trees: no bypass multiplexer $sync.u_bypass"
    }
    set root_net [[$mux findITerm X] getNet]
    lassign [release_loads $root_net] loads old_buffers old_nets
    lassign [pin_place [$mux findITerm X]] root_x root_y

    # The placement steps buffered the release for slew alone, up to 40 cells deep, so their buffers go first.
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $old_buffers {
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $old_nets] {
        odb::dbNet_destroy $net
    }
    $mux swapMaster [[ord::get_db] findMaster $mux_cell]

    # The synchronizer's output reaches the multiplexer through a buffer of its own, and its scan neighbour
    # through another, so that the net from the flop can be held as built. Hold repair on the global routes
    # once padded that net for one late branch, which delayed every release by 1 ns at ss.
    set select [$mux findITerm A0]
    set q_net [$select getNet]
    set flop ""
    set others {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set flop [$iterm getInst]
        } elseif {$iterm ne $select} {
            lappend others $iterm
        }
    }
    if {$flop eq "" || ![string match "$sync.stage*1*" [$flop getName]]} {
        error "reset trees: $sync.u_bypass/A0 is not driven by the synchronizer's second stage"
    }
    lassign [pin_place [$flop findITerm Q]] x y
    $select disconnect
    set release [new_cell reset_${tag}_release $release_cell $root_x $root_y]
    set release_net [new_net reset_${tag}_released]
    [$release findITerm A] connect $q_net
    [$release findITerm X] connect $release_net
    $select connect $release_net
    if {[llength $others]} {
        set scan [new_cell reset_${tag}_scan $data_cell $x $y]
        set scan_net [new_net reset_${tag}_scan]
        [$scan findITerm A] connect $q_net
        [$scan findITerm X] connect $scan_net
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $scan_net
        }
    }
    lappend kept_cells $release
    lappend kept_nets $q_net $release_net

    # Reset pins and the data pins that the release also reaches (the other domain's synchronizer)
    set resets {}
    set data {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend resets $iterm
        } else {
            lappend data $iterm
        }
    }

    # Leaves: the reset pins of each band and gap, in runs along its long side
    set by_region {}
    foreach iterm $resets {
        lassign [pin_place $iterm] x y
        dict lappend by_region [region_of $x $y] [list $x $y $iterm]
    }
    set leaves {}
    dict for {region pins} $by_region {
        set axis [expr {[lindex $region 0] eq "band" ? 0 : 1}]
        set run {}
        foreach pin [lsort -real -index $axis $pins] {
            if {[llength $run] == $leaf_pins
                    || ([llength $run] && [lindex $pin $axis] - [lindex $run 0 $axis] > $leaf_span)} {
                lappend leaves [list $region $run]
                set run {}
            }
            lappend run $pin
        }
        lappend leaves [list $region $run]
    }

    # A gap's leaves hang from the nearer band at either end of it
    # A multiplexer that placement put in a tier's gap starts the spine in the nearer band, out of the gap.
    set root_band [band_of $root_y]
    if {$root_band < 0} {
        set tier [tier_of $root_y]
        if {$tier < 0 || [lindex [region_of $root_x $root_y] 0] ne "gap"} {
            error "reset trees: $sync.u_bypass stands under a macro"
        }
        set below [expr {abs($root_y - [lindex $tiers $tier 0])}]
        set above [expr {abs([lindex $tiers $tier 1] - $root_y)}]
        set root_band [expr {$below < $above ? $tier : $tier + 1}]
        puts $record [format "%s: the multiplexer stands in a gap at (%.1f, %.1f), and the spine starts in band %d" \
            $sync $root_x $root_y $root_band]
        set root_y [band_middle $root_band]
    }
    set leaf_bands {}
    foreach leaf $leaves {
        lassign $leaf region run
        lassign [centroid $run] x y
        if {[lindex $region 0] eq "band"} {
            lappend leaf_bands [lindex $region 1]
        } else {
            set tier [lindex $region 1]
            set below [expr {abs($y - [lindex $tiers $tier 0])}]
            set above [expr {abs([lindex $tiers $tier 1] - $y)}]
            lappend leaf_bands [expr {$below < $above ? $tier : $tier + 1}]
        }
    }

    # Spine: a trunk down (or up) through the tiers, and along each band west and east of where the trunk meets it
    set lowest [tcl::mathfunc::min $root_band {*}$leaf_bands]
    set highest [tcl::mathfunc::max $root_band {*}$leaf_bands]
    set columns [trunk_columns $root_x $lowest [expr {$highest - 1}]]
    set entry [dict create $root_band $root_x]
    set exits {}
    for {set band $root_band} {$band > $lowest} {incr band -1} {
        dict lappend exits $band [lindex $columns [expr {$band - 1}]]
        dict set entry [expr {$band - 1}] [lindex $columns [expr {$band - 1}]]
    }
    for {set band $root_band} {$band < $highest} {incr band} {
        dict lappend exits $band [lindex $columns $band]
        dict set entry [expr {$band + 1}] [lindex $columns $band]
    }

    # Spine nodes: {x y parent band}, the root first
    set nodes [list [list $root_x $root_y -1 $root_band]]
    set band_nodes [dict create $root_band 0]
    set pending [list $root_band]
    while {[llength $pending]} {
        set pending [lassign $pending band]
        set start [dict get $band_nodes $band]
        set y [expr {$band == $root_band ? $root_y : [band_middle $band]}]
        set x_entry [dict get $entry $band]
        set ends [list $x_entry]
        foreach index [lsearch -all -integer $leaf_bands $band] {
            lappend ends [lindex [centroid [lindex $leaves $index 1]] 0]
        }
        if {[dict exists $exits $band]} {
            lappend ends {*}[dict get $exits $band]
        }
        set west [tcl::mathfunc::min {*}$ends]
        set east [tcl::mathfunc::max {*}$ends]

        # Each side runs from the entry through the trunk's exits to the farthest leaf, a node at least every
        # step, at every exit, and at the end if that lies over a third of a step past the last one.
        set stops [dict create]
        foreach side {-1 1} {
            set marks {}
            if {[dict exists $exits $band]} {
                foreach mark [dict get $exits $band] {
                    if {$side * ($mark - $x_entry) > 1.0} {
                        lappend marks $mark
                    }
                }
            }
            set marks [lsort -real -unique $marks]
            if {$side < 0} {
                set marks [lreverse $marks]
            }
            set far [expr {$side < 0 ? $west : $east}]
            set last [expr {[llength $marks] ? [lindex $marks end] : $x_entry}]
            if {$side * ($far - $last) > $spine_step / 3.0} {
                lappend marks $far
            }
            set parent $start
            set x $x_entry
            foreach mark $marks {
                set pieces [expr {int(ceil(abs($mark - $x) / $spine_step))}]
                set from $x
                for {set piece 1} {$piece <= $pieces} {incr piece} {
                    set x [expr {$from + ($mark - $from) * $piece / $pieces}]
                    lappend nodes [list $x $y $parent $band]
                    set parent [expr {[llength $nodes] - 1}]
                }
                dict set stops [format %.3f $mark] $parent
            }
        }
        dict set stops [format %.3f $x_entry] $start

        # Down or up the trunk into the next band
        foreach next [list [expr {$band - 1}] [expr {$band + 1}]] {
            if {![dict exists $entry $next] || [dict exists $band_nodes $next] || $next < $lowest || $next > $highest} {
                continue
            }
            set column [dict get $entry $next]
            set parent [dict get $stops [format %.3f $column]]
            set target [band_middle $next]
            set rise [expr {$target - $y}]
            set steps [expr {int(ceil(abs($rise) / $spine_step))}]
            for {set step 1} {$step <= $steps} {incr step} {
                lappend nodes [list $column [expr {$y + $rise * $step / $steps}] $parent [expr {$step == $steps ? $next : -1}]]
                set parent [expr {[llength $nodes] - 1}]
            }
            dict set band_nodes $next $parent
            lappend pending $next
        }
    }

    # Each leaf to the nearest spine node of its band, taps where a node has too many
    set node_loads {}
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [centroid [lindex $leaves $index 1]] x y
        set band [lindex $leaf_bands $index]
        set nearest -1
        set distance 0
        for {set node 0} {$node < [llength $nodes]} {incr node} {
            if {[lindex $nodes $node 3] != $band} {
                continue
            }
            set d [expr {abs([lindex $nodes $node 0] - $x) + abs([lindex $nodes $node 1] - $y)}]
            if {$nearest < 0 || $d < $distance} {
                set nearest $node
                set distance $d
            }
        }
        dict lappend node_loads $nearest $index
    }

    # Cells and nets, from the root outward
    # Where a node forks, every branch but the one with the most nodes behind it gets a buffer of its own beside
    # the node. A spine net then runs one way for one step at most. A fork with 1.8 mm of wire was estimated to
    # couple enough noise to risk a glitch on the release, and the longest way keeps its stage count.
    set reach [lrepeat [llength $nodes] 1]
    for {set index [expr {[llength $nodes] - 1}]} {$index > 0} {incr index -1} {
        set parent [lindex $nodes $index 2]
        lset reach $parent [expr {max([lindex $reach $parent], [lindex $reach $index] + 1)}]
    }
    set main [dict create]
    for {set index 1} {$index < [llength $nodes]} {incr index} {
        set parent [lindex $nodes $index 2]
        if {![dict exists $main $parent] || [lindex $reach $index] > [lindex $reach [dict get $main $parent]]} {
            dict set main $parent $index
        }
    }
    set cells {}
    set nets {}
    set node_nets {}
    set branch_count 0
    for {set index 0} {$index < [llength $nodes]} {incr index} {
        lassign [lindex $nodes $index] x y parent
        set inst [new_cell reset_${tag}_spine_$index $spine_cell $x $y]
        set net [new_net reset_${tag}_spine_$index]
        [$inst findITerm X] connect $net
        if {$parent < 0} {
            [$inst findITerm A] connect $root_net
        } elseif {[dict get $main $parent] != $index} {
            lassign [lindex $nodes $parent] fork_x fork_y
            set branch [new_cell reset_${tag}_branch_$index $spine_cell $fork_x [expr {$fork_y - 3.0}]]
            set branch_net [new_net reset_${tag}_branch_$index]
            [$branch findITerm A] connect [lindex $node_nets $parent]
            [$branch findITerm X] connect $branch_net
            [$inst findITerm A] connect $branch_net
            lappend cells $branch
            lappend nets $branch_net
            incr branch_count
        } else {
            [$inst findITerm A] connect [lindex $node_nets $parent]
        }
        lappend node_nets $net
        lappend cells $inst
        lappend nets $net
    }
    set leaf_count 0
    set tap_count 0
    dict for {node members} $node_loads {
        lassign [lindex $nodes $node] x y
        set drivers [list [lindex $node_nets $node]]
        if {[llength $members] > $node_leaves} {
            set drivers {}
            set groups [expr {int(ceil([llength $members] / double($node_leaves)))}]
            for {set group 0} {$group < $groups} {incr group} {
                set tap [new_cell reset_${tag}_tap_${node}_$group $tap_cell $x [expr {$y + 3.0 * ($group + 1)}]]
                set net [new_net reset_${tag}_tap_${node}_$group]
                [$tap findITerm A] connect [lindex $node_nets $node]
                [$tap findITerm X] connect $net
                lappend drivers $net
                lappend cells $tap
                lappend nets $net
                incr tap_count
            }
        }
        set position 0
        foreach member $members {
            lassign [lindex $leaves $member] region run
            lassign [centroid $run] x y
            set master [lindex $leaf_cells end]
            foreach {least cell} $leaf_cells {
                if {[llength $run] >= $least} {
                    set master $cell
                    break
                }
            }
            set leaf [new_cell reset_${tag}_leaf_$member $master $x $y]
            set net [new_net reset_${tag}_leaf_$member]
            [$leaf findITerm A] connect [lindex $drivers [expr {$position * [llength $drivers] / [llength $members]}]]
            [$leaf findITerm X] connect $net
            foreach pin $run {
                [lindex $pin 2] connect $net
            }
            lappend cells $leaf
            lappend nets $net
            incr position
            incr leaf_count
        }
    }

    # The data pins get a buffer of their own off the root, outside the protected tree, so that hold repair
    # may pad them as any crossing between the domains.
    if {[llength $data]} {
        set buffer [new_cell reset_${tag}_data $data_cell $root_x [expr {$root_y - 3.0}]]
        set net [new_net reset_${tag}_data]
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $net
        foreach iterm $data {
            $iterm connect $net
        }
        lappend cells $buffer
    }

    lappend kept_cells $mux {*}$cells
    lappend kept_nets $root_net {*}$nets
    puts $record [format "%s from %s.u_bypass at (%.1f, %.1f): %d reset pins, %d data pins; %d placement buffers taken out" \
        $tag $sync $root_x $root_y [llength $resets] [llength $data] [llength $old_buffers]]
    puts $record [format "  trunk columns %s; %d spine buffers and %d branch buffers (%s), %d taps, %d leaves" \
        [join [lmap column $columns {expr {$column eq "" ? "-" : [format %.1f $column]}}] " "] [llength $nodes] \
        $branch_count $spine_cell $tap_count $leaf_count]
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] region run
        lassign [centroid $run] x y
        puts $record [format "  leaf %3d  %-12s band %d  (%7.1f, %7.1f)  %2d pins" $index [join $region _] \
            [lindex $leaf_bands $index] $x $y [llength $run]]
    }
}

detailed_placement

# Delay cells in front of the leaves that release too early
# Only leaves near the root fall short, so the far ones, which set recovery, get no delay.
estimate_parasitics -placement
set async_pins [all_registers -async_pins]

# Release delay at ff from the synchronizer's clock pin, the least of each leaf's pins: {leaf delay pin}
proc leaf_releases {sync} {
    set clock_pin [get_pins "$sync.stage\\\[1\\\]*/CLK"]
    set least [dict create]
    foreach path [find_timing_paths -from $clock_pin -to $::async_pins -path_delay min -corner ff \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set delay [expr {([$path data_arrival_time] - [[lindex [$path points] 0] arrival]) * 1e9}]
        set pin [$path endpoint]
        set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
                                                            -filter "direction==output"]]]
        if {![dict exists $least $leaf] || $delay < [lindex [dict get $least $leaf] 0]} {
            dict set least $leaf [list $delay [get_full_name $pin]]
        }
    }
    if {![dict size $least]} {
        error "reset trees: no timed path from $sync to a reset pin"
    }
    return $least
}

# A leaf takes a chain of delay cells: the front one climbs the ladder, and a new one goes in front of it once
# it is at its top rung.
foreach {tag sync} $reset_syncs {
    set delayed [dict create]
    for {set round 0} {$round < 4 * [llength $leaf_delays]} {incr round} {
        set short {}
        dict for {leaf entry} [leaf_releases $sync] {
            if {[lindex $entry 0] < $release_least} {
                lappend short $leaf
            }
        }
        set raised 0
        foreach leaf $short {
            incr raised
            set chain {}
            if {[dict exists $delayed $leaf]} {
                set chain [dict get $delayed $leaf]
                set cell [lindex $chain 0]
                set rung [lsearch $leaf_delays [[$cell getMaster] getName]]
                if {$rung + 1 < [llength $leaf_delays]} {
                    $cell swapMaster [[ord::get_db] findMaster [lindex $leaf_delays [expr {$rung + 1}]]]
                    continue
                }
                set input [[lindex $chain 0] findITerm A]
            } else {
                set input [[$block findInst $leaf] findITerm A]
            }
            set feed [$input getNet]
            lassign [pin_place $input] x y
            set cell [new_cell ${leaf}_delay_[llength $chain] [lindex $leaf_delays 0] $x [expr {$y + 3.0}]]
            set net [new_net ${leaf}_delayed_[llength $chain]]
            $input disconnect
            $input connect $net
            [$cell findITerm A] connect $feed
            [$cell findITerm X] connect $net
            dict set delayed $leaf [linsert $chain 0 $cell]
            lappend kept_cells $cell
            lappend kept_nets $net
        }
        if {!$raised} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
    set least {}
    dict for {leaf entry} [leaf_releases $sync] {
        if {![llength $least] || [lindex $entry 0] < [lindex $least 0]} {
            set least $entry
        }
    }
    puts $record [format "%s: %d leaves behind delay cells, least release delay at ff %.3f ns (%s)" $tag \
        [dict size $delayed] {*}$least]
    if {[lindex $least 0] < $release_least} {
        error [format "reset trees: %s releases %s after %.3f ns at ff, under %.2f ns" $sync [lindex $least 1] \
                   [lindex $least 0] $release_least]
    }
}

# Recovery and removal on ideal clocks, before the trees
foreach {corner check role} {ss max recovery ff min removal} {
    foreach {tag sync} $reset_syncs {
        set worst [lindex [find_timing_paths -from [get_pins "$sync.stage\\\[1\\\]*/CLK"] -to $async_pins -path_delay $check \
                               -corner $corner -group_path_count 1] 0]
        set release [expr {[$worst data_arrival_time] - [[lindex [$worst points] 0] arrival]}]
        puts $record [format "%s %s at %s on ideal clocks: %.3f ns at %s, released %.3f ns after the clock edge" $tag $role \
            $corner [expr {[$worst slack] * 1e9}] [get_full_name [$worst endpoint]] [expr {$release * 1e9}]]
    }
}
close $record

# No later repair may resize, remove or buffer the trees. The data pins' buffer output stays free.
foreach object [concat $kept_cells $kept_nets] {
    $object setDoNotTouch 1
}
