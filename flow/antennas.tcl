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
proc repair_routed_antennas {drc_report seconds} {
    if {[check_antennas] == 0} {
        return
    }
    repair_held_antennas
    route_in_detail $drc_report $seconds
}
