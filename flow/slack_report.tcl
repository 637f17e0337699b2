# Slack by clock: setup at ss and hold at ff, worst path and the sum over failing endpoints

proc slack_report {stage} {
    set reports $::env(FLOW_REPORTS)
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.txt
    report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

    set summary [open $reports/${stage}_slack.txt w]
    puts $summary [format "%-10s %-6s %-6s %10s %10s %8s" clock corner check worst_ns tns_ns failing]
    foreach {corner check} {ss max ff min} {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            with_output_to_variable ends {
                report_checks -path_delay $check -corner $corner -path_group $clock -format end -group_path_count 1000000 -slack_max 0 -digits 4
            }
            with_output_to_variable worst_path {
                report_checks -path_delay $check -corner $corner -path_group $clock -format end -group_path_count 1 -digits 4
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
            puts $summary [format "%-10s %-6s %-6s %10.3f %10.3f %8d" $clock $corner $check $worst $total $failing]
        }
        with_output_to_variable design {
            report_worst_slack -$check -digits 4
        }
        regexp {(-?[0-9.]+)\s*$} [string trim $design] -> worst
        puts $summary [format "%-10s %-6s %-6s %10.3f" design $corner $check $worst]
    }
    close $summary
    puts [exec cat $reports/${stage}_slack.txt]
}
