# Placed timing at ss_100C_1v60, and the checks that stop the flow

set read_lef_views 0
source flow/views.tcl
read_db $::env(FLOW_RESULTS)/6_placed.odb
set reports $::env(FLOW_REPORTS)
set faults {}

# Constraints, and any of their queries that matched nothing
with_output_to_variable sdc_log {
    read_sdc constraints/frc_func.sdc
    if {[info exists ::env(FLOW_EXTRA_SDC)]} {
        read_sdc $::env(FLOW_EXTRA_SDC)
    }
}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend faults "constraint: $line"
    }
}

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/timing_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_electrical.txt

# Slack by clock: the worst path of each group, and the sum over its failing endpoints
set summary [open $reports/timing_summary.txt w]
puts $summary [format "%-10s %10s %10s %10s" clock worst_ns tns_ns failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    with_output_to_variable ends {
        report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 -slack_max 0 -digits 4
    }
    with_output_to_variable worst_path {
        report_checks -path_delay max -path_group $clock -format end -group_path_count 1 -digits 4
    }
    set worst 0.0
    regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $worst_path -> worst
    set total 0.0
    set failing 0
    foreach line [split $ends \n] {
        if {![regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $line -> slack]} continue
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    puts $summary [format "%-10s %10.3f %10.3f %10d" $clock $worst $total $failing]
}
puts $summary [format "%-10s %10.3f %10.3f" design [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

# Unconstrained endpoints and other gaps in the constraints. An input without a port delay passes only if
# a set_max_delay bounds it, as the asynchronous resets are.
with_output_to_variable gaps {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks -clock_gating
}
with_output_to_variable undelayed {
    check_setup -verbose -no_input_delay
}
set gap_file [open $reports/timing_gaps.txt w]
puts -nonewline $gap_file $gaps$undelayed
close $gap_file
if {[string trim $gaps] ne ""} {
    lappend faults "constraints leave gaps: see timing_gaps.txt"
}
foreach line [split $undelayed \n] {
    if {![regexp {^\s+(\S+)$} $line -> port]} continue
    with_output_to_variable bound {
        report_checks -from [get_ports $port] -path_delay max -format end
    }
    if {![string match "*group path delay*" $bound]} {
        lappend faults "input $port has neither a port delay nor a delay bound"
    }
}

# Macros: placed, fixed, inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.txt} message]} {
        lappend faults "grid $net: $message"
    }
}

if {[catch {check_placement -report_file_name $reports/placement_faults.txt} message]} {
    lappend faults "placement: $message"
}

set fault_file [open $reports/flow_faults.txt w]
foreach fault $faults {
    puts $fault_file $fault
}
close $fault_file
if {[llength $faults]} {
    foreach fault $faults {
        puts "Error: $fault"
    }
    error "[llength $faults] faults in the placed design"
}
