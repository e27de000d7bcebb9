source flow/setup.tcl
source flow/backend_common.tcl
read_db $::env(TRUNK_RETRY_IN)

set block [ord::get_db_block]

# TRUNK NETS LEFT WITH A MARKER

# Nearly every marker of the trunk route lies between the stacked vias of clock cells placed side
# by side, where two met3 landings can't keep the double spacing. Run 018 left those nets to the
# detailed route of every other net, which laid them in met1 and met2 hops (938 exceptions on 226
# nets at the end). Here they are routed again on their own, with every other trunk fixed, and
# may reach their pins through met2, so that a landing can step aside.
set marker_nets [dict create]
set report [open $report_dir/6_0_trunks_drc.rpt]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
            dict set marker_nets [string range $source 4 end] 1
        }
    }
}
close $report

set released 0
foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
}
puts "trunk nets routed again for their markers: $released"

# ROUTE ON MET2 TO MET4

set_routing_layers -signal met2-met4 -clock met3-met4
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/6_0_trunks_retry_drc.rpt -verbose 1 -droute_end_iter 10
write_db $::env(TRUNK_RETRY_ODB)
