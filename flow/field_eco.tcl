# Release 1.3: the field timer added to release 1.2's routed layout as a functional ECO

set read_lef_views 0
source flow/corners.tcl
source flow/extract.tcl
source flow/slack_report.tcl
source flow/scan_cells.tcl
read_db $::env(FLOW_ECO_START)/final/frc.odb
source flow/post_cts.tcl
source $::env(FLOW_ECO_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set started [clock seconds]

# As in the ECO step of release 1.2, repairs aim 10% under the 0.75 ns slew limit.
set_max_transition 0.675 [current_design]

# Names, places and nets

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {iterm} {
    center [$iterm getInst]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc mean_point {points} {
    list [expr {round([mean [lmap point $points {lindex $point 0}]])}] \
        [expr {round([mean [lmap point $points {lindex $point 1}]])}]
}

proc mean_place {insts} {
    mean_point [lmap inst $insts {center $inst}]
}

proc microns {point} {
    global dbu
    format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

# Where a net is driven: its driver, or its port
proc source_place {net} {
    if {[set source [driver $net]] ne ""} {
        return [center [$source getInst]]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    set buffers {buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+}
    regexp "__($buffers)_\[0-9\]+\$" [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]
}

# The net whose buffers and pairs of inverters lead to this one, with the count of inverters on the way
proc buffered_from {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            break
        }
        set inst [$source getInst]
        if {[is_inverter $inst]} {
            incr inverted
        } elseif {![is_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    list $net $inverted
}

# The clock port behind a register or gate, through buffers, inverters and gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [[driver $net] getInst]
        set next [$source findITerm CLK]
        if {$next eq "NULL"} {
            set next [$source findITerm A]
        }
        set net [$next getNet]
    }
    error "no clock port behind [$inst getName]"
}

# The one flop whose name is NAME with synthesis's suffix
proc flop {name} {
    global block
    set prefix "[db_name $name]\$"
    set found {}
    foreach inst [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances are named $name\$*"
    }
    return [lindex $found 0]
}

# Nets on PIN of existing cells whose buffers lead back to ROOT, with the places of those pins
proc branches {pin root} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        lassign [buffered_from $net] source inverted
        if {$source eq $root && $inverted % 2 == 0} {
            dict lappend found [$net getName] [pin_place $iterm]
        }
    }
    if {![dict size $found]} {
        error "no $pin pin is fed from [$root getName]"
    }
    return $found
}

# The net among BRANCHES with a pin nearest to PLACE
proc nearest {branches place} {
    set best ""
    dict for {name places} $branches {
        foreach other $places {
            set gap [distance $place $other]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set chosen $name
            }
        }
    }
    return $chosen
}

# Release 1.2's nets whose wires differ from the start, other than those whose pins changed
proc moved_nets {} {
    global block wires touched
    set names [lsort -unique $touched]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $wires $name] && [lsearch -sorted -exact $names $name] < 0 && [dict get $wires $name] ne [wire_key $net]} {
            incr count
        }
    }
    return $count
}

set touched {}
proc attach {iterm net} {
    global touched
    if {[set old [$iterm getNet]] ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
}

# Release 1.2 as read

set fillers 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
remove_fillers

set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    list [$wire getLength] [$wire count] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wires {}
foreach net [$block getNets] {
    dict set wires [$net getName] [wire_key $net]
}
puts "release 1.2: [dict size $original] cells, $fillers fill cells taken out"

# Clock latency of release 1.2's registers on its own parasitics, against which the ECO's effect is told
proc latencies {pins corner} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "$pin has no clock arrival at $corner"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    return $times
}
proc clock_pin {inst} {
    return "[$inst getName]/[[[$inst findITerm CLK] getMTerm] getName]"
}
set registers {clk {} ctl_clk {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict lappend registers [clock_port $inst] [clock_pin $inst]
    }
}
proc register_latencies {} {
    global registers
    set found {}
    foreach corner {ss ff} {
        dict for {clock pins} $registers {
            lappend found [mean [latencies $pins $corner]]
        }
    }
    return $found
}
read_spef -corner ss $::env(FLOW_ECO_START)/final/frc_ss_100C_1v60.spef
read_spef -corner ff $::env(FLOW_ECO_START)/final/frc_ff_n40C_1v95.spef
set release_latencies [register_latencies]

global_route -start_incremental

# Ports of the ECO netlist
# Register outputs, the nets that the port buffers drive, and the read data register's D inputs. Clocks,
# resets and scan_en are chosen by place, once the cells stand.
set port_nets {}
foreach {port name} {fld_start u_seq.fld_start fld_active u_seq.fld_active out_field_done u_out.out_field_done
                     write_ready u_regs.write_ready read_ready u_regs.read_ready} {
    dict set port_nets $port [[[flop $name] findITerm Q] getNet]
}
set used {}
foreach cell $eco_cells {
    foreach {pin net} [lindex $cell 2] {
        dict set used $net 1
    }
}
set rdata_flops {}
foreach entry $eco_ports {
    lassign $entry port direction
    if {![dict exists $used $port]} {
        puts "ECO port $port is unused"
    } elseif {[regexp {^(s_axil_\w+(\[\d+\])?)$} $port -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "the block has no port $name"
        }
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            error "port $name has no buffer of its own"
        }
        # Release 1.2 has hold buffers behind most of these ports, and the new pins go behind them too.
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
        while {[llength [set loads [$net getITerms]]] == 2 && [llength [$net getBTerms]] == 0} {
            set load [lindex [lmap iterm $loads {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]
            if {![is_buffer [$load getInst]]} break
            set net [[[$load getInst] findITerm X] getNet]
        }
        dict set port_nets $port $net
    } elseif {[regexp {^rdata_d_before\[(\d+)\]$} $port -> bit]} {
        set inst [flop "u_regs.s_axil_rdata\[$bit\]"]
        dict set rdata_flops $bit $inst
        dict set port_nets $port [[$inst findITerm D] getNet]
    } elseif {[regexp {^rdata_d\[(\d+)\]$} $port -> bit]} {
        dict set port_nets $port [odb::dbNet_create $block [db_name "eco_rdata_d\[$bit\]"]]
    } elseif {$port ni {clk ctl_clk rst_n ctl_rst_n} && ![dict exists $port_nets $port]} {
        error "no net of the layout is named for the ECO port $port"
    }
}

# Cells
# Flops keep their names and become their scan twins, the rest take the prefix eco_. The tie cell that holds
# the clock gates' test enable low is left out, and the gates take scan_en.
set ties {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {$master eq "sky130_fd_sc_hd__conb_1"} {
        foreach {pin net} $pins {
            dict set ties $net $name
        }
    }
}
set new_cells {}
set new_flops {}
set clock_gates {}
set deferred {}
set nets {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {$master eq "sky130_fd_sc_hd__conb_1"} continue
    if {[dict exists $scan_twin $master]} {
        set inst_name [db_name $name]
        set master [dict get $scan_twin $master]
    } else {
        set inst_name eco_[db_name $name]
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        error "the layout has a cell $inst_name already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    lappend new_cells $inst
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_flops $inst
        lappend deferred [$inst findITerm SCE] scan_en
    }
    if {$master in $test_gates} {
        lappend clock_gates $inst
    }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[dict exists $ties $net]} {
            if {$pin ne "SCE"} {
                error "$inst_name/$pin is tied, which the ECO takes only on a clock gate's test enable"
            }
            lappend deferred $iterm scan_en
        } elseif {$net in {clk ctl_clk rst_n ctl_rst_n}} {
            lappend deferred $iterm $net
        } elseif {[dict exists $port_nets $net]} {
            attach $iterm [dict get $port_nets $net]
        } else {
            if {![dict exists $nets $net]} {
                set net_name [expr {[string match u_field_timer.* $net] ? [db_name $net] : "eco_[db_name $net]"}]
                if {[$block findNet $net_name] ne "NULL"} {
                    error "the layout has a net $net_name already"
                }
                dict set nets $net [odb::dbNet_create $block $net_name]
            }
            attach $iterm [dict get $nets $net]
        }
    }
}

# The read data register takes the ECO's D inputs.
dict for {bit inst} $rdata_flops {
    attach [$inst findITerm D] [dict get $port_nets "rdata_d\[$bit\]"]
}
puts "ECO netlist: [llength $new_cells] cells, [llength $new_flops] of them flops, [llength $clock_gates] clock gates"

# Placement
# Each new cell goes to the mean place of the other pins on its nets, and then to the nearest free sites. The
# pins of release 1.2 on a net count once, at their mean place, since a new pin may join the net anywhere.
# Clocks, resets and scan_en are left out.
set core [$block getCoreArea]
set places {}
set anchors {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {![dict exists $anchors [$net getName]]} {
            set fixed {}
            foreach other [$net getITerms] {
                if {[lsearch -exact $new_cells [$other getInst]] < 0} {
                    lappend fixed [pin_place $other]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {[llength $fixed]} {
                set fixed [list [mean_point $fixed]]
            }
            dict set anchors [$net getName] $fixed
        }
    }
}
set start_place [mean_point [concat {*}[dict values $anchors]]]
foreach inst $new_cells {
    dict set places [$inst getName] $start_place
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            set points [dict get $anchors [$net getName]]
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [dict exists $places [[$other getInst] getName]]} {
                    lappend points [dict get $places [[$other getInst] getName]]
                }
            }
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                set weight [expr {$weight + 1.0}]
            }
        }
        if {$weight > 0} {
            dict set places [$inst getName] [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
        }
    }
}

# A place inside a macro or its 4 um halo moves to the nearest edge of the halo.
set halo [expr {4 * $dbu}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc free_place {point} {
    global blocked core
    lassign $point x y
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set ways [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                          [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
            lassign [lindex [lsort -integer -index 0 $ways] 0] -> x y
        }
    }
    list $x $y
}

foreach inst $new_cells {
    set target [free_place [dict get $places [$inst getName]]]
    dict set places [$inst getName] $target
    $inst setOrient R0
    $inst setLocation [lindex $target 0] [lindex $target 1]
    $inst setPlacementStatus PLACED
}

# Every cell of release 1.2 is locked while cells are placed, so that only new cells move. The mean places
# gather the new cells on a few sites, so global placement spreads them from there first.
proc locked {script} {
    global block original
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    uplevel 1 $script
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
locked {
    place_added_cells 0.7
    detailed_placement
}
set xs [lmap inst $new_cells {lindex [center $inst] 0}]
set ys [lmap inst $new_cells {lindex [center $inst] 1}]
puts [format "new cells placed from %s, within x %.1f to %.1f um and y %.1f to %.1f um" [microns $start_place] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]

# Register groups
# The flops behind one clock gate, with the gate, and the core half's flops without a gate gather round their
# mean place, so that their clock leaves stay short. The cells of release 1.2 leave few gaps as wide as a flop,
# so a group still spreads over some 40 to 200 um.
proc span {insts} {
    set xs [lmap inst $insts {lindex [center $inst] 0}]
    set ys [lmap inst $insts {lindex [center $inst] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    expr {($width + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}
proc place_at {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Places INSTS round PLACES, and legalizes them with every other cell locked
proc place_only {insts places} {
    global block
    set moving {}
    foreach inst $insts place $places {
        place_at $inst $place
        dict set moving [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

set flop_groups {}
foreach gate $clock_gates {
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend flops [$iterm getInst]
        }
    }
    dict set flop_groups [$gate getName] $flops
}
set ungated {}
foreach {iterm tree} $deferred {
    if {$tree eq "clk" && [lsearch -exact $clock_gates [$iterm getInst]] < 0} {
        lappend ungated [$iterm getInst]
    }
}
dict set flop_groups ungated $ungated

foreach name [lsort -command {apply {{a b} {
    expr {[llength [dict get $::flop_groups $b]] - [llength [dict get $::flop_groups $a]]}
}}} [dict keys $flop_groups]] {
    set flops [dict get $flop_groups $name]
    set group [expr {$name eq "ungated" ? $flops : [concat $flops [list [$block findInst $name]]]}]
    set before [span $flops]
    place_only $group [lrepeat [llength $group] [mean_place $group]]
    puts [format "%s: %d flops within %.1f um, %.1f um before" $name [llength $flops] [span $flops] $before]
}

# Logic after the groups
# The groups pull their flops up to some 120 um from the logic that they read and feed, so the logic is placed
# again with the flops and gates held, and a driver whose estimated slew breaks the limit takes the next size
# of its cell. Both save repair buffers on routed wires.
set logic [lmap inst $new_cells {expr {[$inst findITerm SCD] eq "NULL" && $inst ni $clock_gates ? $inst : [continue]}}]
set held {}
foreach inst $new_cells {
    if {$inst ni $logic} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
locked {
    place_added_cells 0.7
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts [format "logic placed again: %d cells, new cells within %.1f um" [llength $logic] [span $new_cells]]

proc stronger {master} {
    global db
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
        return ""
    }
    foreach next {1 2 4 8 16} {
        if {$next > $size && [$db findMaster $stem$next] ne "NULL"} {
            return $stem$next
        }
    }
    return ""
}
# Placement estimates read these wires far shorter than routed, so the sizing aims at 0.4 ns.
set_max_transition 0.4 [current_design]
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
    set grown {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} continue
        set source [driver [$block findNet [get_full_name [get_nets -of_objects $pins]]]]
        if {$source eq "" || [set inst [$source getInst]] ni $new_cells || $inst in $clock_gates || $inst in $grown} continue
        set master [stronger [[$inst getMaster] getName]]
        if {$master ne ""} {
            $inst swapMaster [$db findMaster $master]
            lappend grown $inst
        }
    }
    if {![llength $grown]} break
    place_only $grown [lmap inst $grown {center $inst}]
    puts "sizing round $round: [llength $grown] new cells one size up"
}
set_max_transition 0.675 [current_design]

# Resets and scan_en
# Each pin takes the branch of its tree that has a pin nearest to it: the core's synchronized reset as the
# core flops get it, the control domain's as u_regs gets it, and scan_en's buffer tree at the scan enables.
proc tree_root {net prefix} {
    lassign [buffered_from $net] root inverted
    set source [driver $root]
    if {$source eq "" || $inverted % 2 || ![string match $prefix* [[$source getInst] getName]]} {
        error "[$net getName] does not come from $prefix"
    }
    return $root
}
set core_reset [tree_root [[[flop u_seq.fld_active] findITerm RESET_B] getNet] u_rst_core.]
set control_reset [tree_root [[[flop u_regs.write_ready] findITerm RESET_B] getNet] u_rst_ctl.]
set trees [dict create \
    rst_n [dict merge [branches RESET_B $core_reset] [branches SET_B $core_reset]] \
    ctl_rst_n [dict merge [branches RESET_B $control_reset] [branches SET_B $control_reset]] \
    scan_en [branches SCE [[$block findBTerm scan_en] getNet]]]

set clock_pins {clk {} ctl_clk {}}
set chosen {}
foreach {iterm tree} $deferred {
    if {$tree in {clk ctl_clk}} {
        dict lappend clock_pins $tree $iterm
        continue
    }
    set name [nearest [dict get $trees $tree] [pin_place $iterm]]
    attach $iterm [$block findNet $name]
    dict incr chosen "$tree $name"
}
dict for {key count} $chosen {
    puts "$key: $count new pins"
}

estimate_parasitics -placement
set target [mean_clock_arrival clk ss]
set control_target [mean_clock_arrival ctl_clk ss]
puts [format "mean register latency at ss on placement estimates: clk %.3f ns, ctl_clk %.3f ns" $target $control_target]

# A clock buffer of the ECO, with a net of its own
set clock_buffers {}
proc clock_buffer {master input place} {
    global block db clock_buffers
    set index [expr {[llength $clock_buffers] + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_clkbuf_$index]
    set output [odb::dbNet_create $block eco_clknet_$index]
    $output setSigType CLOCK
    attach [$inst findITerm A] $input
    attach [$inst findITerm X] $output
    place_at $inst $place
    lappend clock_buffers $inst
    return $inst
}
proc drive {inst loads} {
    foreach load $loads {
        attach [$load findITerm CLK] [[$inst findITerm X] getNet]
    }
}

# Leaves behind the new gates
# Each gate drives a buffer at its flops, as the tree builder left release 1.2's inferred gates. Flops that the
# legalizer could not gather within max_span (the sum of the sides of their box) get two buffers, split across
# the longer side, and so on. A clkbuf_16 holds the clock-pin slew at tt near 0.1 ns over 160 um, so most
# groups need one leaf.
set max_span 160
proc hang {flops input} {
    global max_span
    if {[span $flops] <= $max_span || [llength $flops] < 2} {
        drive [clock_buffer sky130_fd_sc_hd__clkbuf_16 $input [mean_place $flops]] $flops
        return
    }
    set xs [lmap inst $flops {lindex [center $inst] 0}]
    set ys [lmap inst $flops {lindex [center $inst] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [center $a] $axis] - [lindex [center $b] $axis]}
    }} $axis] $flops]
    set half [expr {[llength $sorted] / 2}]
    hang [lrange $sorted 0 [expr {$half - 1}]] $input
    hang [lrange $sorted $half end] $input
}
foreach gate $clock_gates {
    hang [dict get $flop_groups [$gate getName]] [[$gate findITerm GCLK] getNet]
}

# ctl_clk
# The flop without a gate goes on the nearest leaf of flops. The two clock gates get a buffer of their own,
# which takes the ctl_clk tree ahead of the nearest leaf of inferred gates, at the level of the tree and with
# the cell that bring their flops nearest to the mean latency of ctl_clk. It stands beside the driver of the
# net that it takes, so that the tree sees little more than its input. The log tells how much later the net's
# other loads then see the clock.
set ctl_root [[$block findBTerm ctl_clk] getNet]
set leaves {gate {} flop {}}
dict for {name places} [branches CLK $ctl_root] {
    set kinds {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {$master in $test_gates} {
            lappend kinds gate
        } else {
            lappend kinds [expr {[[$iterm getInst] findITerm SCD] ne "NULL" ? "flop" : "other"}]
        }
    }
    if {"other" ni $kinds} {
        foreach kind [lsort -unique $kinds] {
            dict set leaves $kind $name $places
        }
    }
}
set control_gates {}
foreach iterm [dict get $clock_pins ctl_clk] {
    if {[[[$iterm getInst] getMaster] getName] in $test_gates} {
        lappend control_gates [$iterm getInst]
        continue
    }
    set name [nearest [dict get $leaves flop] [pin_place $iterm]]
    attach $iterm [$block findNet $name]
    puts "ctl_clk: [[$iterm getInst] getName] on $name"
}
set gate_net [$block findNet [nearest [dict get $leaves gate] [mean_place $control_gates]]]
# Only nets driven by a clock buffer of release 1.2's tree are taps. Behind one of its delay cells or on the
# port's own wire, the new load made every register of ctl_clk 0.15 to 0.24 ns later at ss.
set ctl_taps {}
for {set net $gate_net} {[set source [driver $net]] ne "" && [is_buffer [$source getInst]]} {} {
    set net [[[$source getInst] findITerm A] getNet]
    set source [driver $net]
    if {$source ne "" && [string match *__clkbuf_* [[[$source getInst] getMaster] getName]]} {
        lappend ctl_taps $net
    }
}
set ctl_delay [clock_buffer sky130_fd_sc_hd__clkbuf_4 [lindex $ctl_taps 0] [mean_place $control_gates]]
drive $ctl_delay $control_gates

# clk, from the output group's root gate
# The output group's gated clock reaches only the output formatter, in the south-east corner, so the core half
# gets a branch of its own from the root gate: a driver beside the gate for the way along the north strip, a
# buffer at the unit for the new clock gates, and behind it a delay and leaves for the flops without a gate.
set root [[[$block findInst u_cg_out.u_cell] findITerm GCLK] getNet]
set core_gates {}
foreach iterm [dict get $clock_pins clk] {
    if {[lsearch -exact $clock_gates [$iterm getInst]] >= 0} {
        lappend core_gates [$iterm getInst]
    }
}
lassign [center [$block findInst u_cg_out.u_cell]] root_x root_y
set near_root [list $root_x [expr {$root_y - 6 * $dbu}]]
set trunk [clock_buffer sky130_fd_sc_hd__clkbuf_16 $root $near_root]
set gate_leaf [clock_buffer sky130_fd_sc_hd__clkbuf_16 [[$trunk findITerm X] getNet] [mean_place $core_gates]]
drive $gate_leaf $core_gates
set flop_delay [clock_buffer sky130_fd_sc_hd__clkbuf_1 [[$gate_leaf findITerm X] getNet] [mean_place $ungated]]
hang $ungated [[$flop_delay findITerm X] getNet]
locked {
    detailed_placement
}

set gated_core {}
foreach gate $core_gates {
    lappend gated_core {*}[lmap inst [dict get $flop_groups [$gate getName]] {clock_pin $inst}]
}
set ungated_core [lmap inst $ungated {clock_pin $inst}]
set gated_control {}
foreach gate $control_gates {
    lappend gated_control {*}[lmap inst [dict get $flop_groups [$gate getName]] {clock_pin $inst}]
}

# Latency of the new clocks
# Delay cells are chosen as the tree step chooses those of ctl_clk: each step tries a ladder of cells and keeps
# the one that brings the flops nearest to their target, a cell that overshoots by more than the tolerance
# giving way to the best one that falls short. The last delay cell ahead of the core half's driver is chosen
# again, and more go in while its gated flops come early, then the delay ahead of the leaves of its flops
# without a gate, and last the buffer of the control half's gates. The drivers of register clock pins stay
# strong, for the slew limit. Only the cell on trial may move.
set tolerance 0.05
set ladder {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16}
proc branch_gap {inst pins target} {
    place_only [list $inst] [list [center $inst]]
    estimate_parasitics -placement
    expr {$target - [mean [latencies $pins ss]]}
}
proc best_cell {inst pins target {cells ""}} {
    global db tolerance ladder
    if {$cells eq ""} {
        set cells $ladder
    }
    set best {}
    set short {}
    foreach master $cells {
        $inst swapMaster [$db findMaster $master]
        set gap [branch_gap $inst $pins $target]
        if {![llength $best] || abs($gap) < abs([lindex $best 1])} {
            set best [list $master $gap]
        }
        if {$gap > 0 && (![llength $short] || $gap < [lindex $short 1])} {
            set short [list $master $gap]
        }
    }
    if {[lindex $best 1] < -$tolerance && [llength $short]} {
        set best $short
    }
    $inst swapMaster [$db findMaster [lindex $best 0]]
    set gap [branch_gap $inst $pins $target]
    puts [format "new clocks: %s %s, its flops %.3f ns ahead of their target" [$inst getName] [lindex $best 0] $gap]
    return $gap
}

# The control half's gates are clock pins, so their driver keeps to strong buffers, and delay cells go ahead of it.
set strong {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set delays {}
set ctl_delays {}
set ctl_tap ""
proc tune_branch {gated_target ungated_target control_target} {
    global delays tolerance ladder root trunk near_root flop_delay gated_core ungated_core ctl_delay gated_control
    if {[llength $delays]} {
        set gap [best_cell [lindex $delays end] $gated_core $gated_target]
    } else {
        set gap [branch_gap $trunk $gated_core $gated_target]
    }
    while {$gap > $tolerance && [llength $delays] < 6} {
        set delay [clock_buffer [lindex $ladder 0] [[$trunk findITerm A] getNet] $near_root]
        attach [$trunk findITerm A] [[$delay findITerm X] getNet]
        lappend delays $delay
        set gap [best_cell $delay $gated_core $gated_target]
    }
    best_cell $flop_delay $ungated_core $ungated_target

    global ctl_taps ctl_delays ctl_tap strong
    if {$ctl_tap eq ""} {
        set best {}
        foreach tap $ctl_taps {
            attach [$ctl_delay findITerm A] $tap
            place_only [list $ctl_delay] [list [source_place $tap]]
            set gap [best_cell $ctl_delay $gated_control $control_target $strong]
            set late [expr {$gap < -$tolerance}]
            if {![llength $best] || $late < [lindex $best 2] ||
                    ($late == [lindex $best 2] && abs($gap) < abs([lindex $best 1]))} {
                set best [list $tap $gap $late]
            }
        }
        set ctl_tap [lindex $best 0]
        attach [$ctl_delay findITerm A] $ctl_tap
        place_only [list $ctl_delay] [list [source_place $ctl_tap]]
    }
    if {[llength $ctl_delays]} {
        set gap [best_cell [lindex $ctl_delays end] $gated_control $control_target]
    } else {
        set gap [best_cell $ctl_delay $gated_control $control_target $strong]
    }
    while {$gap > $tolerance && [llength $ctl_delays] < 4} {
        set delay [clock_buffer [lindex $ladder 0] [[$ctl_delay findITerm A] getNet] [source_place $ctl_tap]]
        attach [$ctl_delay findITerm A] [[$delay findITerm X] getNet]
        lappend ctl_delays $delay
        set gap [best_cell $delay $gated_control $control_target]
    }
    set head [expr {[llength $ctl_delays] ? [lindex $ctl_delays 0] : $ctl_delay}]
    puts [format "ctl_clk: %s on %s behind %d delay cells, which makes the net %.3f ns later" [$ctl_delay getName] \
        [$ctl_tap getName] [llength $ctl_delays] [disturbance $ctl_tap $head]]
}

# How much later the other loads of NET see the clock with INST on it, at ss on placement estimates
proc disturbance {net inst} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    estimate_parasitics -placement
    set with [mean [latencies $pins ss]]
    set input [$inst findITerm A]
    $input disconnect
    estimate_parasitics -placement
    set without [mean [latencies $pins ss]]
    $input connect $net
    estimate_parasitics -placement
    expr {$with - $without}
}

tune_branch $target $target $control_target

# Scan chains
# The chains of release 1.2 are traced from scan_in to scan_out through each flop's SCD. The control half's
# flops join chain 0, and the core half's are shared by as few of the nearest clk chains as keep each of them
# within chain_limit. The stitch aims at 1,100 flops and the floorplan check allows 1,155, and only one clk
# chain passes near the unit, so the limit lets two chains take the 73 core flops. A group goes in between two
# neighbours A and B of its chain, ordered from A by distance: A's way to B (its Q net, or the buffers after
# it) feeds the first new SCD, and the last new Q feeds B's SCD.
set chain_count 8
set chain_limit 1120

proc next_in_chain {net} {
    set found {}
    set nets [list $net 0]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set ahead {}
        foreach {net inverted} $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [list flop $inst] $inverted
                } elseif {[is_buffer $inst]} {
                    lappend ahead [[$inst findITerm X] getNet] $inverted
                } elseif {[is_inverter $inst]} {
                    lappend ahead [[$inst findITerm Y] getNet] [expr {!$inverted}]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]] $inverted
                }
            }
        }
        set nets $ahead
    }
    if {[llength $found] != 2 || [lindex $found 1]} {
        error "[expr {[llength $found] / 2}] scan inputs follow net [$net getName], or one inverted"
    }
    return [lindex $found 0]
}

# Each chain as a list of flops, scan_in to scan_out
proc trace_chains {} {
    global block chain_count
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops {}
        lassign [next_in_chain [[$block findBTerm "scan_in\[$index\]"] getNet]] kind next
        while {$kind eq "flop"} {
            lappend flops $next
            if {[llength $flops] > 5000} {
                error "scan chain $index does not end"
            }
            lassign [next_in_chain [[$next findITerm Q] getNet]] kind next
        }
        if {$next ne "scan_out\[$index\]"} {
            error "scan chain $index ends at $next"
        }
        lappend chains $flops
    }
    return $chains
}
set chains [trace_chains]
puts "scan chains of release 1.2: [lmap flops $chains {llength $flops}] flops"

# Greedy order from a place: each next flop is the nearest one left
proc ordered {flops from} {
    set order {}
    while {[llength $flops]} {
        set best 0
        for {set index 1} {$index < [llength $flops]} {incr index} {
            if {[distance [center [lindex $flops $index]] $from] < [distance [center [lindex $flops $best]] $from]} {
                set best $index
            }
        }
        set from [center [lindex $flops $best]]
        lappend order [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# The link of CHAIN nearest to the flops' mean place: the index of B, the flop after the link
proc best_link {chain flops} {
    set place [mean_place $flops]
    set best ""
    for {set index 1} {$index < [llength $chain]} {incr index} {
        set a [center [lindex $chain [expr {$index - 1}]]]
        set cost [expr {[distance $a $place] + [distance [center [lindex $chain $index]] $place]}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $index $cost]
        }
    }
    return $best
}

proc insert_scan {chain_index flops} {
    global chains
    set chain [lindex $chains $chain_index]
    lassign [best_link $chain $flops] after cost
    set a [lindex $chain [expr {$after - 1}]]
    set b [lindex $chain $after]
    set flops [ordered $flops [center $a]]
    set way [[$b findITerm SCD] getNet]
    foreach flop $flops {
        attach [$flop findITerm SCD] $way
        set way [[$flop findITerm Q] getNet]
    }
    attach [$b findITerm SCD] $way
    lappend ::scan_ends "[$b getName]/SCD"
    lset chains $chain_index [concat [lrange $chain 0 [expr {$after - 1}]] $flops [lrange $chain $after end]]
    puts [format "scan chain %d: %d flops between %s and %s, which lie %.1f um from their mean place" $chain_index \
        [llength $flops] [$a getName] [$b getName] [expr {$cost / double($::dbu)}]]
}

set scan_ends {}
set control_flops {}
set core_flops {}
foreach inst $new_flops {
    if {[clock_port $inst] eq "ctl_clk"} {
        lappend control_flops $inst
    } else {
        lappend core_flops $inst
    }
}
insert_scan 0 $control_flops

# The core flops are cut into slices along their order from the chain link nearest to all of them, one slice
# for each chain that they need, and each slice takes the nearest chain that has no slice yet.
set longest [tcl::mathfunc::max {*}[lmap flops [lrange $chains 1 end] {llength $flops}]]
set slices [expr {int(ceil([llength $core_flops] / double($chain_limit - $longest)))}]
set free_chains {}
for {set index 1} {$index < $chain_count} {incr index} {
    lappend free_chains [list $index [lindex [best_link [lindex $chains $index] $core_flops] 1]]
}
set chain [lindex $chains [lindex [lsort -integer -index 1 $free_chains] 0 0]]
set order [ordered $core_flops [center [lindex $chain [expr {[lindex [best_link $chain $core_flops] 0] - 1}]]]]
set free_chains [lmap entry $free_chains {lindex $entry 0}]
for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * [llength $order] / $slices}]
    set flops [lrange $order $first [expr {($slice + 1) * [llength $order] / $slices - 1}]]
    set nearest_chain [lindex [lsort -integer -index 1 [lmap index $free_chains {
        list $index [lindex [best_link [lindex $chains $index] $flops] 1]
    }]] 0 0]
    insert_scan $nearest_chain $flops
    set free_chains [lsearch -all -inline -not -exact $free_chains $nearest_chain]
}

# The chain report in release 1.2's form, traced again
set chains [trace_chains]
set report [open $reports/scan_chains.txt w]
puts $report "chain\tdomain\tflops\tfirst\tlast"
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [lindex $chains $index]
    set domain [expr {$index == 0 ? "ctl_clk" : "clk"}]
    puts $report "$index\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
}
close $report
puts "scan chains with the ECO: [lmap flops $chains {llength $flops}] flops"

# Routing
# The wires of every net whose pins changed are taken out and routed again, with the new nets.
global_route -end_incremental
set touched [lsort -unique $touched]
set rewired 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "routing: $rewired nets of release 1.2 rewired, [llength $touched] nets with new pins in all"
# Release 1.2's other signal nets give way last. Routed plainly, the new wires pushed some 180 of them aside.
set standing {}
foreach net [$block getNets] {
    if {[dict exists $wires [$net getName]] && [lsearch -sorted -exact $touched [$net getName]] < 0
            && [$net getSigType] ni {POWER GROUND}} {
        lappend standing [$net getName]
    }
}
route_around $reports/13_field_eco_drc.rpt 1200 $standing
puts "routing: [moved_nets] other nets of release 1.2 moved"

# The new clocks once routed
# Placement estimates read release 1.2's routed tree about 0.2 ns earlier than extraction does, and the new
# branches less so, so these come out early once routed. They are measured on the extracted wires, their
# delay cells are chosen again against targets moved by their own error, and their nets are routed again.
set parasitics $::env(FLOW_RESULTS)/13_field_eco_parasitics
file mkdir $parasitics
extract_routed $rules_stem.max.calibre
write_spef $parasitics/branch_ss_100C_1v60.spef
extract_routed $rules_stem.min.calibre
write_spef $parasitics/branch_ff_n40C_1v95.spef
read_spef -corner ss $parasitics/branch_ss_100C_1v60.spef
read_spef -corner ff $parasitics/branch_ff_n40C_1v95.spef
set groups [list $gated_core $ungated_core $gated_control]
set means [list [mean_clock_arrival clk ss] [mean_clock_arrival clk ss] [mean_clock_arrival ctl_clk ss]]
set routed [lmap pins $groups {mean [latencies $pins ss]}]

# Hold between the domains
# The read data flops of ctl_clk capture FIELD_CYCLES of clk, and OVERRUN the pass, with ctl_clk up to 0.6 ns
# late. Every new D input that is short of hold_target at ff, with setup to spare at ss, gets one delay cell
# ahead of it here, where the repair would chain two or three small ones.
proc pin_slack {pin check corner} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $check -corner $corner] 0]
    get_property $path slack
}
set hold_target 0.1
set hold_delay sky130_fd_sc_hd__dlygate4sd3_1
set hold_inputs {}
foreach inst [concat $new_flops [dict values $rdata_flops]] {
    set pin "[$inst getName]/D"
    set hold [pin_slack $pin min ff]
    set setup [pin_slack $pin max ss]
    if {$hold < $hold_target && $setup > 2.0} {
        lappend hold_inputs $inst
        puts [format "hold: %s has %.3f ns at ff and %.3f ns of setup at ss" $pin $hold $setup]
    }
}
estimate_parasitics -placement
set estimated [lmap pins $groups {mean [latencies $pins ss]}]
puts [format "new clocks once routed: mean latency of clk %.3f ns and of ctl_clk %.3f ns, core half's gated flops\
 %.3f ns, its flops without a gate %.3f ns, control half's gated flops %.3f ns" {*}[lrange $means 1 2] {*}$routed]
global_route -start_incremental
set before [lmap inst $clock_buffers {list [[$inst getMaster] getName] [$inst getLocation]}]
set mark [llength $touched]
set hold_cells {}
foreach inst $hold_inputs {
    set input [$inst findITerm D]
    set net [$input getNet]
    set index [expr {[llength $hold_cells] + 1}]
    set cell [odb::dbInst_create $block [$db findMaster $hold_delay] eco_hold_$index]
    attach [$cell findITerm A] $net
    attach $input [odb::dbNet_create $block eco_holdnet_$index]
    attach [$cell findITerm X] [$input getNet]
    place_only [list $cell] [list [center $inst]]
    lappend hold_cells $cell
}
puts "hold: [llength $hold_cells] delay cells ahead of new D inputs"
tune_branch {*}[lmap mean $means now $routed was $estimated {expr {$mean - ($now - $was)}}]
global_route -end_incremental
set rewire [lrange $touched $mark end]
for {set index 0} {$index < [llength $clock_buffers]} {incr index} {
    set inst [lindex $clock_buffers $index]
    if {[list [[$inst getMaster] getName] [$inst getLocation]] ne [lindex $before $index]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend rewire [[$iterm getNet] getName]
            }
        }
    }
}
foreach name [lsort -unique $rewire] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
route_around $reports/13_field_eco_branch_drc.rpt 600 $standing
puts "new clocks routed again: [moved_nets] other nets of release 1.2 moved"

# Repair
# Hold at ff on the min RC, as the last round of release 1.2's ECO step, after a round on the max RC for
# setup and limits. Release 1.2's cells and the nets that the ECO did not touch are held: repairs may only
# add cells on the ECO's nets and size the ECO's own cells. Both margins are 0.1 ns on the new paths. Against
# a hold margin of 0.05 ns, as sign-off's uncertainty, that cost three cells more.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $wires [$net getName]] && [lsearch -sorted -exact $touched [$net getName]] < 0} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set setup_margin 0.1
set hold_margin 0.1
locked {
    repair_routed_around $rules_stem.max.calibre $setup_margin $hold_margin $standing
    puts "repair on the max RC: [moved_nets] other nets of release 1.2 moved"

    # The new wires couple into their neighbours, and a net that they push over a limit is repaired too.
    # Release 1.2 reads no slew or capacitance over these limits.
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
    set pushed {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend pushed [$net getName]
        }
    }
    set pushed [lsort -unique $pushed]
    puts "repair: [llength $pushed] nets of release 1.2 pushed over a limit by their new neighbours: $pushed"
    if {[llength $pushed]} {
        repair_routed_around $rules_stem.max.calibre $setup_margin $hold_margin $standing
    }
    repair_routed_around $rules_stem.min.calibre 0 $hold_margin $standing
    puts "repair on the min RC: [moved_nets] other nets of release 1.2 moved"
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Release 1.2's cells, as read
set removed {}
set resized {}
set moved {}
dict for {name was} $original {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    lassign $was master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
foreach list {removed resized moved} {
    if {[llength [set $list]]} {
        error "[llength [set $list]] cells of release 1.2 $list, first [lindex [set $list] 0]"
    }
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -report_file_name $reports/13_field_eco_placement_faults.txt
check_routed $reports/13_field_eco_drc_final.rpt $reports/13_field_eco_wiring.txt
check_antennas -report_file $reports/13_field_eco_antennas.txt
# The database is written under a scratch name and takes its own name only once the checks below pass.
set database $::env(FLOW_RESULTS)/13_field_eco.odb
file delete -force $database
write_db $database.unchecked

# Record
set added {}
set fill_after 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__fill_* $master]} {
        incr fill_after
    } elseif {![dict exists $original [$inst getName]]} {
        dict incr added [expr {[lsearch -exact $new_cells $inst] >= 0 ? "netlist" :
                               [lsearch -exact $clock_buffers $inst] >= 0 ? "clock" :
                               [lsearch -exact $hold_cells $inst] >= 0 ? "hold delay" : $master}]
    }
}
set rerouted 0
set repinned 0
set new_nets 0
foreach net [$block getNets] {
    if {![dict exists $wires [$net getName]]} {
        incr new_nets
    } elseif {[dict get $wires [$net getName]] ne [wire_key $net]} {
        incr rerouted
        if {[lsearch -sorted -exact $touched [$net getName]] >= 0} {
            incr repinned
        }
    }
}
puts "ECO record: cells added [tcl::mathop::+ {*}[dict values $added]], removed [llength $removed],\
 resized [llength $resized], moved [llength $moved] of release 1.2's [dict size $original]"
dict for {kind count} $added {
    puts "ECO record: added $count $kind"
}
puts "ECO record: fill cells $fillers before, $fill_after after"
puts "ECO record: nets rerouted $rerouted of release 1.2's [dict size $wires], $repinned of them with pins that the ECO\
 changed and the others moved by the router or the repairs; $new_nets new nets"

# Timing after the ECO
# Extraction drops the router's patches from the database in memory, so it comes after the database is written.
# Its files are dropped again, since the final stage writes the hand-off parasitics.
set parasitics $::env(FLOW_RESULTS)/13_field_eco_parasitics
file mkdir $parasitics
extract_spef $parasitics
slack_report 13_field_eco

# Slack at the ECO's endpoints: the inputs of its flops and gates, the read data register's D inputs and the
# scan inputs behind each new stretch of a chain
set endpoints $scan_ends
foreach inst [concat $new_flops $clock_gates] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ni {CLK}} {
            lappend endpoints "[$inst getName]/$pin"
        }
    }
}
dict for {bit inst} $rdata_flops {
    lappend endpoints "[$inst getName]/D"
}
set endpoint_slack {}
foreach {check corner} {max ss min ff} {
    set worst {}
    foreach path [find_timing_paths -to [get_pins $endpoints] -path_delay $check -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    puts [format "ECO endpoints, %s at %s: worst slack %.3f ns, %s to %s, over %d pins" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner {*}$worst [llength $endpoints]]
    dict set endpoint_slack [expr {$check eq "max" ? "setup" : "hold"}] [lindex $worst 0]
}

# New flops against their neighbours: the registers of the same clock port within 150 um of the group's mean place
set new_groups {}
foreach gate $clock_gates {
    set half [expr {[lsearch -exact $core_gates $gate] >= 0 ? "core half" : "control half"}]
    dict lappend new_groups "$half behind gates" {*}[dict get $flop_groups [$gate getName]]
}
dict set new_groups "core half without gate" $ungated
foreach inst $control_flops {
    if {[[driver [[$inst findITerm CLK] getNet]] getInst] ni $clock_buffers} {
        dict lappend new_groups "control half without gate" $inst
    }
}
set near [expr {150 * $dbu}]
set old_registers {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        lappend old_registers $inst
    }
}
puts [format "%-26s %-8s %-6s %6s %6s %6s %6s  %10s %6s %6s %6s" "clock latency, ns" clock corner flops mean min max \
    neighbours mean min max]
dict for {name flops} $new_groups {
    set clock [clock_port [lindex $flops 0]]
    set place [mean_place $flops]
    set others [lmap inst $old_registers {
        expr {[distance [center $inst] $place] < $near && [clock_port $inst] eq $clock ? [clock_pin $inst] : [continue]}
    }]
    foreach corner {ss ff} {
        set own [latencies [lmap inst $flops {clock_pin $inst}] $corner]
        set theirs [latencies $others $corner]
        puts [format "%-26s %-8s %-6s %6d %6.3f %6.3f %6.3f  %10d %6.3f %6.3f %6.3f" $name $clock $corner [llength $flops] \
            [mean $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [llength $others] [mean $theirs] \
            [tcl::mathfunc::min {*}$theirs] [tcl::mathfunc::max {*}$theirs]]
    }
}
foreach corner {ss ff} {
    puts [format "clk mean latency %.3f ns, ctl_clk %.3f ns at %s" [mean_clock_arrival clk $corner] \
        [mean_clock_arrival ctl_clk $corner] $corner]
}
puts [format "release 1.2's registers, mean latency of clk and ctl_clk at ss and ff: %.3f %.3f %.3f %.3f ns before,\
 %.3f %.3f %.3f %.3f ns after" {*}$release_latencies {*}[register_latencies]]

# Clock-pin slew at tt
# The session's scenes are ss and ff, and a scene can only be made from libraries read already, so the tt
# library is read into ff once ff's reports are written.
read_liberty -corner ff $cell_views/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_scene tt -liberty [concat $cell_views/lib/sky130_fd_sc_hd__tt_025C_1v80.lib [lsort [glob $kit_views/lib/*.lib]]]
read_spef -corner tt $parasitics/frc_tt_025C_1v80.spef
set slews {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    with_output_to_variable text {report_slews -scenes tt -digits 5 [get_pins [clock_pin $inst]]}
    if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        lappend slews [list [expr {max($rise, $fall)}] [$inst getName] [dict exists $original [$inst getName]]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 9] {
    lassign $entry slew name old
    puts [format "clock-pin slew at tt: %.1f ps at %s%s" [expr {$slew * 1000}] $name [expr {$old ? "" : " (new)"}]]
}
set new_slews [lsearch -all -inline -index 2 $slews 0]
foreach entry [lrange $new_slews 0 4] {
    puts [format "clock-pin slew at tt: %.1f ps at %s (new)" [expr {[lindex $entry 0] * 1000}] [lindex $entry 1]]
}
if {![llength $new_slews]} {
    error "no clock-pin slew was read at the new cells"
}
set worst_new [lindex $new_slews 0]
puts [format "clock-pin slew at tt: %.1f ps at worst over %d pins, %.1f ps at the worst new one, %s" \
    [expr {[lindex $slews 0 0] * 1000}] [llength $slews] [expr {[lindex $worst_new 0] * 1000}] [lindex $worst_new 1]]
file delete -force $parasitics

# Checks on the new pins
set failed {}
set worst_old [lindex [lsearch -all -inline -index 2 $slews 1] 0]
if {[lindex $worst_old 0] > 0.150} {
    lappend failed [format "clock-pin slew at tt of %.1f ps at %s of release 1.2, over the 150 ps limit" \
        [expr {[lindex $worst_old 0] * 1000}] [lindex $worst_old 1]]
}
if {[lindex $worst_new 0] > 0.150} {
    lappend failed [format "clock-pin slew at tt of %.1f ps at %s, over the 150 ps limit" \
        [expr {[lindex $worst_new 0] * 1000}] [lindex $worst_new 1]]
}
dict for {check slack} $endpoint_slack {
    if {$slack < 0} {
        lappend failed [format "%s slack of %.3f ns at the ECO's endpoints" $check $slack]
    }
}
if {[llength $failed]} {
    file delete -force $database.unchecked
    error "field ECO fails, no database written: [join $failed {; }]"
}
file rename -force $database.unchecked $database
puts [format "field ECO: %d s" [expr {[clock seconds] - $started}]]
