# Band trees for clk and ctl_clk, sourced by cts.tcl with the design placed and the ports buffered

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set clock_ports {clk ctl_clk}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_caps($key)]} {
        set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_caps($key)
}

# Clock network
# Root gates are the clock gates named u_cg_* on a clock pin's net; every other gate is an inferred one.
set network_file $reports/clock_network.txt
set network [open $network_file w]
set core [$block getCoreArea]
puts $network "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $network "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
}

proc list_loads {net group gate} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_clock_gate $inst]} {
            puts $::network "sink $group $gate [$inst getName] [[$iterm getMTerm] getName] [centre [$iterm getBBox]] [pin_cap $iterm]"
        } elseif {$gate eq "-" && [string match u_cg_* [$inst getName]] && $group in $::clock_ports} {
            puts $::network "root $group [$inst getName] [centre [$inst getBBox]]"
            list_loads [[$inst findITerm GCLK] getNet] [$inst getName] -
        } else {
            puts $::network "gate $group [$inst getName]"
            list_loads [[$inst findITerm GCLK] getNet] $group [$inst getName]
        }
    }
}

foreach port $clock_ports {
    set term [$block findBTerm $port]
    lassign [centre [[lindex [$term getBPins] 0] getBBox]] x y
    puts $network "port $port $x [expr {min($y, [microns [$core yMax]])}]"
    list_loads [$term getNet] $port -
}
close $network

# Plan
set plan_file $reports/clock_bands_plan.txt
puts [exec python3 flow/clock_bands.py $network_file $plan_file]

# Cells and connections of the plan
set built {}
set moved {}

proc plan_net {name} {
    if {[string match @port:* $name]} {
        return [[$::block findBTerm [string range $name 6 end]] getNet]
    }
    if {[string match @out:* $name]} {
        return [[[$::block findInst [string range $name 5 end]] findITerm GCLK] getNet]
    }
    return [$::block findNet ${name}_net]
}

# A cell that the floorplan held in place is legalized where it moves, and then held again
set held {}
proc place_at {inst x y} {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {FIRM FIXED}} {
        lappend ::held [list $inst [$inst getPlacementStatus]]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {int(round($x * $::dbu)) - [$master getWidth] / 2}] [expr {int(round($y * $::dbu)) - [$master getHeight] / 2}]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc new_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    set out [odb::dbNet_create $::block ${name}_net]
    $out setSigType CLOCK
    [output_of $inst] connect $out
    lappend ::built $name
    return $inst
}

array set tree_head {}
array set tree_port {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master x y source
            set inst [new_cell $name $master $x $y]
            if {$source ne "-"} {
                [input_of $inst] connect [plan_net $source]
            }
        }
        copy {
            # A copy of a clock gate, with the original's enable and test inputs; the plan connects its clock
            lassign $words - name original x y
            set source [$block findInst $original]
            set inst [new_cell $name [[$source getMaster] getName] $x $y]
            foreach iterm [$source getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $pin eq "CLK" || [$iterm getNet] eq "NULL"} continue
                [$inst findITerm $pin] connect [$iterm getNet]
            }
        }
        connect {
            lassign $words - name pin net
            set iterm [[$block findInst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [plan_net $net]
        }
        place {
            lassign $words - name x y
            place_at [$block findInst $name] $x $y
            lappend moved $name
        }
        resize {
            lassign $words - name master
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
        tree {
            lassign $words - tag head port
            set tree_head($tag) $head
            set tree_port($tag) $port
        }
    }
}
close $plan
detailed_placement
foreach entry $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Every band tree of clk is brought to the latest one's mean register arrival at ss with delay cells in front of
# its head, and every tree of ctl_clk to the mean arrival of clk's registers, so that the pins of both domains
# see the lag of the SDC. A tree's pads are chosen anew each round from the delays that the cells gave. The least
# pad gives about 0.2 ns, so from the third round a tree without pads within pad_settled of its target keeps none.
set pad_tolerance 0.02
set pad_settled 0.12
set head_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6}
set trim_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
set pad_rounds 7
set pad_delay {sky130_fd_sc_hd__clkdlybuf4s50_1 0.93 sky130_fd_sc_hd__clkdlybuf4s25_1 0.59 sky130_fd_sc_hd__clkdlybuf4s18_1 0.50
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.44 sky130_fd_sc_hd__clkbuf_1 0.27 sky130_fd_sc_hd__clkbuf_4 0.26
    sky130_fd_sc_hd__clkbuf_2 0.24 sky130_fd_sc_hd__clkbuf_16 0.23}

proc registers_below {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $outputs] == 1 && ([get_property $pin is_clock] == 0 || [llength [get_pins -quiet [get_full_name $cell]/GCLK]])} {
            lappend found {*}[registers_below [get_full_name [get_nets -of_objects $outputs]]]
        } elseif {[llength [get_pins -quiet [get_full_name $cell]/Q]] || [llength [get_pins -quiet [get_full_name $cell]/Q_N]]} {
            lappend found $pin
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# Pad cells for a gap: the fewest cells whose delays sum nearest to it, in steps of 5 ps. The first is the head's
# own cell, so that the source's load stays the same whatever the pads, and padding one tree does not speed up
# the others on its source. Its delay depends on the source's slew and is taken from what the first pads gave.
proc pads_for {gap lead lead_delay} {
    set rest [expr {$gap - $lead_delay}]
    if {$gap < $::pad_tolerance || abs($rest) + 0.02 > $gap} {
        return {}
    }
    if {$rest < $::pad_tolerance} {
        return [list $lead]
    }
    set steps [expr {int(round($rest / 0.005))}]
    set best(0) {}
    for {set step 1} {$step <= $steps + 60} {incr step} {
        foreach {master delay} $::pad_delay {
            set before [expr {$step - int(round($delay / 0.005))}]
            if {$before < 0 || ![info exists best($before)]} continue
            set cells [concat $best($before) [list $master]]
            if {![info exists best($step)] || [llength $cells] < [llength $best($step)]} {
                set best($step) $cells
            }
        }
    }
    set pick {}
    foreach step [array names best] {
        set miss [expr {abs($step - $steps) + 4 * [llength $best($step)]}]
        if {![llength $pick] || $miss < [lindex $pick 0]} {
            set pick [list $miss $step]
        }
    }
    return [concat [list $lead] $best([lindex $pick 1])]
}

proc set_pads {tag cells} {
    set head [$::block findInst $::tree_head($tag)]
    foreach name [lindex [array get ::tree_pads $tag] 1] {
        set pad [$::block findInst $name]
        set in [[input_of $pad] getNet]
        set out [[output_of $pad] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $in
            }
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $out
        set ::built [lsearch -all -inline -not -exact $::built $name]
    }
    set ::tree_pads($tag) {}
    lassign [centre [$head getBBox]] x y
    foreach master $cells {
        set name ${tag}_pad_[incr ::pad_count]
        set pad [new_cell $name $master $x [expr {$y + 2.72 * [llength $::tree_pads($tag)] + 2.72}]]
        set in [input_of $head]
        set net [$in getNet]
        $in disconnect
        $in connect [[output_of $pad] getNet]
        [input_of $pad] connect $net
        lappend ::tree_pads($tag) $name
    }
}

proc pad_delay_of {name} {
    return [expr {([get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] + \
        [get_property [get_pins $name/X] arrival_max_fall] - [get_property [get_pins $name/A] arrival_max_fall]) / 2.0}]
}

proc measure_pads {} {
    array set seen {}
    array unset ::lead_delay
    foreach tag [array names ::tree_pads] {
        if {![llength $::tree_pads($tag)]} continue
        lappend ::lead_delay($::tree_source($tag)) [pad_delay_of [lindex $::tree_pads($tag) 0]]
        foreach name [lrange $::tree_pads($tag) 1 end] {
            lappend seen([[[$::block findInst $name] getMaster] getName]) [pad_delay_of $name]
        }
    }
    set table {}
    foreach {master delay} $::pad_delay {
        if {[info exists seen($master)]} {
            set delay [expr {[tcl::mathop::+ {*}$seen($master)] / [llength $seen($master)]}]
        }
        lappend table $master $delay
    }
    set ::pad_delay $table
}

# Port registers
# The port budgets count from the mean arrival, so a tree of clk that holds registers of the data ports (those
# that the port clock check reads) is balanced on them alone.
set port_registers {}
set data_ports [get_ports {s_cur_* s_prv_* mv_* m_out_*}]
set port_inputs [lmap port $data_ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
set port_outputs [lmap port $data_ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $port_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
        -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]

foreach tag [array names tree_head] {
    set tree_source($tag) [[[input_of [$block findInst $tree_head($tag)]] getNet] getName]
    set tree_registers($tag) [registers_below $tree_head($tag)_net]
    set tree_balanced($tag) $tree_registers($tag)
    if {$tree_port($tag) eq "clk"} {
        set port_pins [lmap pin $tree_registers($tag) {
            expr {[lsearch -sorted -exact $port_registers [get_full_name [get_cells -of_objects $pin]]] >= 0 ? $pin : [continue]}}]
        if {[llength $port_pins]} {
            set tree_balanced($tag) $port_pins
        }
    }
    set natural($tag) [mean_arrival $tree_balanced($tag)]
    set tree_pads($tag) {}
}
set pad_count 0
set clk_trees [lmap tag [lsort [array names tree_head]] {expr {$tree_port($tag) eq "clk" ? $tag : [continue]}}]
set ctl_trees [lmap tag [lsort [array names tree_head]] {expr {$tree_port($tag) eq "ctl_clk" ? $tag : [continue]}}]
set clk_target [tcl::mathfunc::max {*}[lmap tag $clk_trees {set natural($tag)}]]
for {set round 1} {$round <= $pad_rounds} {incr round} {
    set clk_registers [concat {*}[lmap tag $clk_trees {set tree_registers($tag)}]]
    set ctl_target [mean_arrival $clk_registers]
    set worst 0.0
    set late {}
    foreach tag [concat $clk_trees $ctl_trees] {
        set target [expr {$tree_port($tag) eq "clk" ? $clk_target : $ctl_target}]
        set gap($tag) [expr {$target - [mean_arrival $tree_balanced($tag)]}]
        set worst [expr {max($worst, abs($gap($tag)))}]
        if {abs($gap($tag)) > $pad_tolerance && ($round < 3 || abs($gap($tag)) > $pad_settled || [llength $tree_pads($tag)])} {
            lappend late $tag
        }
    }
    puts [format "Band tree balance round %d: clk target %.3f ns, ctl_clk target %.3f ns, worst gap %.3f ns" $round $clk_target \
        $ctl_target $worst]
    if {![llength $late] || $round == $pad_rounds} break

    foreach tag $late {
        set padded 0.0
        set lead [lindex $pad_delay end]
        if {[llength $tree_pads($tag)]} {
            set padded [expr {[get_property [get_pins $tree_head($tag)/A] arrival_max_rise] - \
                [get_property [get_pins [lindex $tree_pads($tag) 0]/A] arrival_max_rise]}]
            set lead [pad_delay_of [lindex $tree_pads($tag) 0]]
        } elseif {[info exists lead_delay($tree_source($tag))]} {
            set leads $lead_delay($tree_source($tag))
            set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
        }
        set cells [pads_for [expr {$padded + $gap($tag)}] [[[$block findInst $tree_head($tag)] getMaster] getName] $lead]
        puts [format "  %-24s gap %6.3f, pads %6.3f ns: %s" $tag $gap($tag) $padded [string map {sky130_fd_sc_hd__ ""} $cells]]
        set_pads $tag $cells
    }
    detailed_placement
    estimate_parasitics -placement
    measure_pads
}

# Trim
# The pads' delays vary with their neighbours by more than the steps between the clock buffers, so the last two
# pads of each tree still off its target are tried in each of the trim cells, on the spot, and the best is kept,
# and then the head of a padded tree in a few sizes, which changes its delay into the spine by less than a pad.
# The first pad keeps the head's size, which the source's load depends on.
set clk_registers [concat {*}[lmap tag $clk_trees {set tree_registers($tag)}]]
set ctl_target [mean_arrival $clk_registers]
foreach tag [concat $clk_trees $ctl_trees] {
    set target [expr {$tree_port($tag) eq "clk" ? $clk_target : $ctl_target}]
    set trims [lmap name [lreverse [lrange [lrange $tree_pads($tag) 1 end] end-1 end]] {list $name $trim_cells}]
    if {[llength $tree_pads($tag)]} {
        lappend trims [list $tree_head($tag) $head_cells]
    }
    foreach trim $trims {
        lassign $trim name cells
        set pad [$block findInst $name]
        set best [list [expr {abs($target - [mean_arrival $tree_balanced($tag)])}] [[$pad getMaster] getName]]
        if {[lindex $best 0] <= $pad_tolerance} break
        foreach master $cells {
            $pad swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set miss [expr {abs($target - [mean_arrival $tree_balanced($tag)])}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $master]
            }
        }
        $pad swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        estimate_parasitics -placement
        puts [format "  %-24s %.3f ns off with %s" $tag [lindex $best 0] [string map {sky130_fd_sc_hd__ ""} [lindex $best 1]]]
    }
}
detailed_placement
estimate_parasitics -placement

set record [open $reports/clock_bands.txt w]
puts $record [format "%-26s %-8s %6s %6s %10s %10s %10s %10s %s" tree clock regs ports natural_ns mean_ns least_ns most_ns pads]
foreach tag [concat $clk_trees $ctl_trees] {
    set times [lmap pin $tree_registers($tag) {get_property $pin arrival_max_rise}]
    puts $record [format "%-26s %-8s %6d %6d %10.3f %10.3f %10.3f %10.3f %s" $tag $tree_port($tag) [llength $times] \
        [expr {[llength $tree_balanced($tag)] < [llength $times] ? [llength $tree_balanced($tag)] : 0}] $natural($tag) \
        [mean_arrival $tree_balanced($tag)] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [lmap name $tree_pads($tag) {string map {sky130_fd_sc_hd__ ""} [[[$block findInst $name] getMaster] getName]}]]
}
puts $record [format "%d cells built, clk target %.3f ns" [llength $built] $clk_target]
close $record
set_dont_touch [get_cells $built]
set_dont_touch [get_nets [lmap name $built {string cat $name _net}]]

# The repairs' legalization moved a third of the tree cells and gates at 33%, 21 of them by more than 50 um, and a
# spread gate whose buffer went 87 um away clocked its registers 0.15 ns after its neighbour's. The built cells
# and the gates that the plan placed therefore keep their places from here on.
foreach name [concat $built $moved] {
    [$block findInst $name] setPlacementStatus FIRM
}
