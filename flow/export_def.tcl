# DEF and netlist of one stage's database, for the scripts that read them

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
if {[info exists ::env(EXPORT_NETLIST)]} {
    write_verilog $::env(EXPORT_NETLIST)
}
