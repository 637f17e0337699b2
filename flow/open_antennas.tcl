# Antenna repair by the open check, sourced by the ECO step after the held nets' own repair

# Nets over the antenna rule by the open check (antenna_check.tcl), as "net pin" pairs. A report that can't be
# read, or whose count disagrees with the nets that it lists, stops the step.
proc open_antenna_violations {stem} {
    set def $stem.def
    set report $stem.txt
    write_def $def
    file delete -force $report
    set log [exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report openroad -no_splash -exit flow/antenna_check.tcl 2>@1]
    if {![regexp {antenna check: ([0-9]+) nets over} $log -> count] || ![file exists $report]} {
        error "the open antenna check of $def gave no count or no report:\n$log"
    }
    set found {}
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$net eq "" || $pin eq ""} {
                close $file
                error "a violation in $report names no net or pin"
            }
            lappend found [list $net $pin]
        }
    }
    close $file
    set found [lsort -unique $found]
    if {[llength [lsort -unique [lmap entry $found {lindex $entry 0}]]] != $count} {
        error "the open antenna check counts $count nets over, and $report lists [llength $found] net and pin pairs"
    }
    return $found
}

# A buffer beside each pin that the open check finds over the rule. The pin's net then runs from the buffer
# alone, over a few microns, and the buffer's output diffusion reaches the pin's island through the layers below
# it. At 33% one net into an SRAM data pin, 230 um from its driver, reached the driver only through another met4
# island and broke the met4 side-area rule (511 against 400). Only the new buffers move in legalization, and the
# step stops if the check still finds a net over the rule.
proc repair_open_antennas {stem drc_report seconds} {
    set violations [open_antenna_violations ${stem}_before]
    puts "open antenna check: [llength $violations] pins over the rule"
    if {![llength $violations]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set nets {}
    set index 0
    foreach entry $violations {
        lassign $entry net_name pin_name
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "no instance or net for the antenna violation at $pin_name on $net_name"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # Just outside the instance, across its edge nearest the pin
        set box [$inst getBBox]
        set step [expr {int(3.0 * $dbu)}]
        set moves [list [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $step}] $py] \
                        [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $step}] $py] \
                        [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $step}]] \
                        [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
        incr index
        set buffer [odb::dbInst_create $block $master antenna_eco_$index]
        set output [odb::dbNet_create $block antenna_eco_${index}_net]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lappend nets $net_name antenna_eco_${index}_net
        puts [format "buffer antenna_eco_%d beside %s on %s" $index $pin_name $net_name]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
    foreach name [lsort -unique $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    route_in_detail $drc_report $seconds
    set left [open_antenna_violations ${stem}_after]
    if {[llength $left]} {
        error "the open antenna check still finds [llength $left] pins over the rule: $left"
    }
}
