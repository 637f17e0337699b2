# Floorplan: outline from the synthesized area, SRAM tiers, pins by side, keep-outs and taps

source flow/views.tcl
source flow/scan_cells.tcl
read_verilog $::env(FLOW_NETLIST)
link_design frc
read_sdc constraints/frc_func.sdc
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

# Targets
# A layout variant can ask for a lower utilization (FLOW_UTILIZATION, from make's UTILIZATION), which keeps the
# outline's ratio and gives the extra room to the gaps, channels and east region as derived below.
set utilization 0.46
if {[info exists ::env(FLOW_UTILIZATION)] && $::env(FLOW_UTILIZATION) ne ""} {
    set utilization $::env(FLOW_UTILIZATION)
}
set aspect 1.6
set site_width 0.46
set row_height 2.72
set die_margin 10.0
set halo 4.0
set mouth 30.0
set grid_step 6.9
set grid_offset 0.8
set min_channel 30.0
set edge_strip 18.0

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Areas: standard cells as they will be after the scan swap
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 10} {
    error "expected 10 SRAM macros, found [llength $macros]"
}

# The outline was fixed at RTL freeze by the synthesis of commit 394bb0e, so a netlist of another synthesis
# (the GATES variant) is laid out in the same outline.
set frozen_cell_area 426514.06
set netlist_area $cell_area
set cell_area $frozen_cell_area

set core_area [expr {$macro_area + $cell_area / $utilization}]
set core_width [snap_down [expr {sqrt($core_area * $aspect)}] $site_width]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]

source flow/plans.tcl

# The edges of a master that hold port 0's data (din0[0]) and control (csb0) pins, unturned
proc pin_edge {master pin} {
    set mterm [$master findMTerm $pin]
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$box xMin] == 0} { return west }
    if {[$box xMax] == $width} { return east }
    if {[$box yMin] == 0} { return bottom }
    if {[$box yMax] == $height} { return top }
    error "[$master getName]/$pin lies inside the macro"
}

proc orientation {master data_edge control_side} {
    set flip_y [expr {[pin_edge $master din0[0]] ne $data_edge}]
    set flip_x [expr {[pin_edge $master csb0] ne $control_side}]
    return [lindex {R0 MY MX R180} [expr {$flip_y * 2 + $flip_x}]]
}

set tier_members [dict create]
foreach {name tier data_edge control_side} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "SRAM $name is missing from the netlist"
    }
    dict lappend tier_members $tier [list $inst $data_edge $control_side]
}

proc tier_height {members} {
    set height 0
    foreach member $members {
        set height [expr {max($height, [microns [[[lindex $member 0] getMaster] getHeight]])}]
    }
    return $height
}

proc tier_width {members} {
    set width 0
    foreach member $members {
        set width [expr {$width + [microns [[[lindex $member 0] getMaster] getWidth]]}]
    }
    return $width
}

# Die: the core starts on the site grid
set core_left [expr {ceil($die_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($die_margin / $row_height) * $row_height}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_left + $core_width + $die_margin}] [expr {$core_bottom + $core_height + $die_margin}]] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Macro placement, tier by tier from the top
proc place_sram {member x top} {
    lassign $member inst data_edge control_side
    set master [$inst getMaster]
    set height [microns [$master getHeight]]
    set orient [orientation $master $data_edge $control_side]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [expr {$x + [microns [$master getWidth]]}]
}

proc grid_top {limit} {
    global grid_step grid_offset
    return [expr {floor(($limit - $grid_offset) / $grid_step) * $grid_step + $grid_offset}]
}

# Tiers: the mixed arrangement by its own derivation, the others by the shares of their shape
set generic [dict exists $plan_shapes $arrangement]
if {$generic} {
    source flow/floorplan_tiers.tcl
} else {
    source flow/floorplan_mixed.tcl
}

# Keep-outs: a halo round every SRAM, and soft blockages at the mouths of the channels between them
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [to_dbu $halo]}] [expr {[$box yMin] - [to_dbu $halo]}] \
        [expr {[$box xMax] + [to_dbu $halo]}] [expr {[$box yMax] + [to_dbu $halo]}]
}

proc mouth_blockages {members} {
    global block mouth
    set keyed {}
    foreach member $members {
        set inst [lindex $member 0]
        lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set left [[lindex $sorted [expr {$i - 1}]] getBBox]
        set right [[lindex $sorted $i] getBBox]
        set x1 [$left xMax]
        set x2 [$right xMin]
        set y1 [expr {max([$left yMin], [$right yMin])}]
        set y2 [expr {min([$left yMax], [$right yMax])}]
        foreach {low high} [list $y1 [expr {$y1 + [to_dbu $mouth]}] [expr {$y2 - [to_dbu $mouth]}] $y2] {
            set blockage [odb::dbBlockage_create $block $x1 $low $x2 $high]
            $blockage setSoft
        }
    }
}
foreach tier [dict keys $tier_members] {
    mouth_blockages [dict get $tier_members $tier]
}

# Pins by side, kept off the west and east stretches where an SRAM lies flush against the core's edge
set west_pins [concat [get_ports {s_cur_*}] [get_ports {s_prv_*}] [get_ports {mv_*}]]
set east_pins [get_ports {m_out_*}]
set north_pins [concat [get_ports {s_axil_*}] [get_ports {clk ctl_clk rst_n ctl_rst_n}]]
set south_pins [concat [get_ports {scan_en test_mode}] [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]]
foreach edge {left right top bottom} ports [list $west_pins $east_pins $north_pins $south_pins] {
    set_io_pin_constraint -region $edge:* -pin_names [lmap port $ports {get_full_name $port}]
}
set excluded {}
foreach edge {left right} member [list [lindex $north 0] [lindex $north end]] {
    set box [[lindex $member 0] getBBox]
    lappend excluded -exclude [format "%s:%.2f-%.2f" $edge [expr {[microns [$box yMin]] - 2}] [expr {[microns [$box yMax]] + 2}]]
}
place_pins -hor_layers met3 -ver_layers met2 {*}$excluded

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# Root clock gates in the north strip, next to the clock pins, on free sites of the top rows
proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc free_site {row x width} {
    global block
    set box [$row getBBox]
    set step [$row getSpacing]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
    set y [$box yMin]
    for {set tries 0} {$tries < 2000} {incr tries} {
        set clear 1
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set other [$inst getBBox]
            if {[$other yMin] <= $y && [$other yMax] > $y && [$other xMin] < $x + $width + $step && [$other xMax] > $x - $step} {
                set clear 0
                set x [expr {[$box xMin] + (([$other xMax] + $step - [$box xMin] + $step - 1) / $step) * $step}]
                break
            }
        }
        if {$clear && $x + $width <= [$box xMax]} {
            return $x
        }
    }
    error "no free site for a clock gate in row [$row getName]"
}

set top_row ""
foreach row [$block getRows] {
    if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
        set top_row $row
    }
}
foreach gates {{u_cg_intake.u_cell u_cg_front.u_cell u_cg_back.u_cell u_cg_out.u_cell} {u_cg_ctl.u_cell}} clock {clk ctl_clk} {
    set x [pin_x $clock]
    foreach name $gates {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "root clock gate $name is missing"
        }
        set width [[$gate getMaster] getWidth]
        set x [free_site $top_row $x $width]
        $gate setOrient [$top_row getOrient]
        $gate setLocation $x [[$top_row getBBox] yMin]
        $gate setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
}

# Placement regions, for the plans that name groups of logic
source flow/unit_regions.tcl
set region_counts {}
if {[dict exists $plan_groups $plan_name]} {
    set bands [plan_bands $block $plan $halo]
    set groups {}
    foreach {name patterns where} [dict get $plan_groups $plan_name] {
        lappend groups [list $name $patterns $where]
    }
    set region_counts [make_unit_regions $block $bands $groups INCLUSIVE]
}

# Record of the derivation
set record [open $reports/floorplan.txt w]
puts $record [format "cell area with scan     %10.1f um2" $cell_area]
if {abs($netlist_area - $cell_area) > 0.1} {
    puts $record [format "netlist area with scan  %10.1f um2" $netlist_area]
}
puts $record [format "macro area              %10.1f um2" $macro_area]
puts $record [format "core                    %10.1f x %.1f um (%.3f)" $core_width $core_height [expr {$core_width / $core_height}]]
if {$generic} {
    puts $record [format "utilization             %10.1f %% (asked %.1f %%)" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}] [expr {100.0 * $utilization}]]
    tiers_record $record
} else {
    puts $record [format "utilization             %10.1f %% (asked %.1f %%, every need met up to %.1f %%)" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}] [expr {100.0 * $utilization}] [expr {100 * $fit_utilization}]]
    puts $record [format "channel needs           %.1f %.1f %.1f um" {*}$channel_needs]
    puts $record [format "channel 1, 2, strip     %.1f %.1f %.1f um" [expr {$north_bottom - $middle_top}] [expr {$middle_top - [tier_height [dict get $tier_members middle]] - $south_top}] [expr {$south_bottom - $core_bottom}]]
    puts $record [format "north gaps              %.1f %.1f %.1f um (need %.1f %.1f %.1f)" $north_gap $north_port1_gap $north_gap {*}$north_needs]
    puts $record [format "lower gaps, east region %.1f %.1f %.1f %.1f um (need %.1f %.1f %.1f %.1f)" {*}$lower_gaps $east_region {*}$lower_needs]
}
foreach inst $macros {
    set box [$inst getBBox]
    puts $record [format "%-24s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
foreach {name figures} $region_counts {
    puts $record [format "region %-16s %6d cells, %.0f um2 in %.0f um2" $name {*}$figures]
}
close $record

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
