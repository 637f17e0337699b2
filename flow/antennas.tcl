# Antenna repair on the nets that the clock and reset trees hold

# The trees hold their nets with set_dont_touch, and every antenna repair passes such nets by, so long tree
# nets kept their met3 antennas (31 at 33%, up to 614 against 400). Their hold is lifted for one repair with
# diodes alone, since a repeater or a load gate would change a balanced tree, and set again at once. On global
# routes that repair also gives diodes to the other nets whose violations the stock repair leaves to the
# router's bridges (about 1,200 at 33%).
proc repair_held_antennas {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend held [$net getName]
        }
    }
    unset_dont_touch [get_nets $held]
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only {*}$args
    set_dont_touch [get_nets $held]
}

# Diodes on the detailed routes of held nets, and the route again to reach them
# A diode can land outside its net's route guides, and the router then reached one such diode on a leaf net
# of the clock tree by a detour of 2.4 mm (1.04 ns of slew at ss), so the guides are made again for the nets
# that the repair changes.
proc repair_routed_antennas {drc_report seconds} {
    if {[check_antennas] > 0} {
        global_route -start_incremental
        repair_held_antennas
        global_route -end_incremental
        route_in_detail $drc_report $seconds
    }
    reroute_detours $drc_report $seconds
}

# Held nets whose wires run far beyond their pins' box lose their wires and are routed again. No repair may
# buffer a held net, so a detour would otherwise stay.
proc reroute_detours {drc_report seconds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isDoNotTouch] || $wire eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set length [expr {[$wire getLength] / double($dbu)}]
        if {$length > 2.0 * $span + 200.0} {
            puts [format "detour on held net %s: %.0f um of wire for a pin box of %.0f um" [$net getName] $length $span]
            lappend names [$net getName]
        }
    }
    if {![llength $names]} {
        return
    }
    foreach name $names {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    route_in_detail $drc_report $seconds
}
