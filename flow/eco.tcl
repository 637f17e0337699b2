# ECO on the routed design: repair on extracted parasitics with incremental routing, then fill again

set read_lef_views 0
source flow/corners.tcl
source flow/extract.tcl
read_db $::env(FLOW_RESULTS)/10_route.odb
source flow/post_cts.tcl
kit_cut_resistances
source flow/antennas.tcl
source flow/open_antennas.tcl
source flow/cell_cuts.tcl
set reports $::env(FLOW_REPORTS)
block_hidden_cuts

# Sign-off's own extraction read 2% more slew than ours on two pins that this step had left just under the
# 0.75 ns limit (at 30%), and 16% more on a 2-pin net of 0.9 mm in the south strip (0.753 ns against 0.646 ns
# at 33%, 12% more capacitance), so the repair here aims 17% under it. The hand-off constraints keep 0.75 ns.
set_max_transition 0.62 [current_design]

# One rules file serves the repair rounds, the max RC of ss, so hold keeps a margin for the min RC of ff.
# Setup keeps 0.22 ns, release 1.4's goal of 0.20 ns and a little for sign-off's own extraction, since a repair
# to 0.03 ns left the band trees' layout at +0.187 ns in sign-off.
remove_fillers
repair_routed $rules_stem.max.calibre 0.22 0.1

# test_mode's electrical limits
# The constraints hold test_mode at 0, so no repair sees the slew of its net, which runs from the south pins to
# the reset synchronizers at the north edge, while sign-off reads it (1.43 ns against 0.75 ns at 22%). We lift
# the case analysis for one electrical repair and route again the nets of the buffers that it adds.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
}
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design

# Only new and resized cells may move, since every other cell is routed already.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched [$net getName]
        }
    }
}
global_route -end_incremental
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "test_mode repair: [llength [lsort -unique $touched]] nets routed again"
route_in_detail $reports/11_eco_test_mode_drc.rpt 600
set_case_analysis 0 [get_ports test_mode]

# Early port registers of clk
# The tree clocks a few port registers of clk well ahead of the rest, and the spread at the port registers
# then misses its limit of 0.332 ns. The leaf buffer of each one more than 0.3 ns ahead of the latest is made
# weaker, a size at a time, until they all come within 0.31 ns. A delay cell in front of them added some 0.35 ns
# and took 0.04 ns from hold in the shift mode at ff, and a leaf one size weaker than needed broke the clock
# slew limit at tt, so we stop at the first size that fits. Only the nets at the resized buffers are routed again.
# The band trees hold every leaf buffer, so with them this step changes nothing and the pads below do the work.
set port_cells {}
set interface {s_cur_* s_prv_* mv_* m_out_*}
foreach path [find_timing_paths -from [get_ports -filter "direction==input" $interface] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint_clock]] eq "clk"} {
        lappend port_cells [get_cells -of_objects [get_property $path endpoint]]
    }
}
foreach path [find_timing_paths -to [get_ports -filter "direction==output" $interface] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {[get_full_name [get_property $path startpoint_clock]] eq "clk"} {
        lappend port_cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    }
}

set arrivals {}
foreach cell [lsort -unique $port_cells] {
    if {$cell eq "" || [llength [get_pins -quiet [get_full_name $cell]/GCLK]]} {
        continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $pin] == 1} {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

set early {}
dict for {name arrival} $arrivals {
    if {$arrival < $latest - 0.3} {
        set pin [get_pins $name]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        puts [format "early port register %s at %.3f ns, latest %.3f ns" $name $arrival $latest]
    }
}

# Weaker leaf buffers, incremental route
set touched {}
global_route -start_incremental
dict for {net pins} $early {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
    if {[[[ord::get_db_block] findInst [get_full_name $driver]] isDoNotTouch]} {
        puts [format "%s is held as its clock plan built it, and stays" [get_full_name $driver]]
        continue
    }
    regexp {^(.*_)([0-9]+)$} [get_property $driver ref_name] -> family size
    set sizes [lsort -unique -integer -decreasing [lmap cell [get_lib_cells */${family}*] {
        regsub {^.*_} [get_name $cell] {}
    }]]
    foreach smaller $sizes {
        if {$smaller >= $size} {
            continue
        }
        replace_cell $driver ${family}$smaller
        set first [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        puts [format "%s now %s%d, earliest of its port registers %.3f ns" [get_full_name $driver] $family $smaller $first]
        if {$first >= $latest - 0.31} {
            break
        }
    }
    lappend touched $net [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]]
}
global_route -end_incremental
set block [ord::get_db_block]
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
route_in_detail $reports/11_eco_port_clocks_drc.rpt 600

# Port trees on the extracted routes
# Extracted, the port trees still end 0.12 to 0.18 ns apart after their pads were picked on the estimates of
# global routing, so the pads are picked once more on the extracted wires. Only the resized pads may move, and
# only their nets are routed again.
source flow/port_trees.tcl
define_process_corner -ext_model_index 0 X
extract_routed $rules_stem.max.calibre
global_route -start_incremental
set resized [balance_port_trees]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach pad $resized {
    [$block findInst $pad] setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach pad $resized {
    [$block findInst $pad] setPlacementStatus FIRM
}
set touched {}
foreach pad $resized {
    foreach iterm [[$block findInst $pad] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
global_route -end_incremental
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
route_in_detail $reports/11_eco_port_trees_drc.rpt 600
extract_routed $rules_stem.max.calibre
report_port_trees $reports/port_trees_eco.txt

# Hold at ff on the min RC
# The rounds above read the max RC of ss for hold too. At 33% five paths from clk into ctl_clk (the coefficient
# read-back into s_axil_rdata) then missed hold at ff by up to 0.060 ns on ff's own extraction, so a last round
# repairs hold on the min RC. Setup is met on the max RC already, so this round finds no setup work.
repair_routed $rules_stem.min.calibre 0 0.05
repair_routed_antennas $reports/11_eco_antennas_drc.rpt 600
repair_open_antennas $reports/11_eco_open_antennas $reports/11_eco_open_antennas_drc.rpt 600

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -report_file_name $reports/placement_faults.txt

# Small holes in one net's metal
# The router's check does not count the minimum area of a hole. Sign-off's deck found a met3 ring of one net
# round a hole of 0.13 um2 at 33% (m3.7 asks for 0.2 um2), so each such hole is filled with metal of that net.
# Each layout variant lists its holes: the net, the layer and the hole grown by 0.05 um into the ring. A variant
# is named by its utilization, plan, strap pitch and netlist, since net names differ between netlists.
set hole_fills {
    {0.33 {} {} {}} {
        _13186_ met3 1683.20 599.45 1683.73 599.855
    }
}
set variant [lmap key {FLOW_UTILIZATION FLOW_PLAN FLOW_MET4_PITCH FLOW_SYNTH_GATES} {
    expr {[info exists ::env($key)] ? $::env($key) : ""}
}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name layer x1 y1 x2 y2} [expr {[dict exists $hole_fills $variant] ? [dict get $hole_fills $variant] : {}}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name for a hole fill"
    }
    set fill [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $fill [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] NONE
}

check_routed $reports/11_eco_drc.rpt $reports/11_eco_wiring.txt
check_antennas -report_file $reports/11_eco_antennas.txt
clear_hidden_cuts
write_db $::env(FLOW_RESULTS)/11_eco.odb
