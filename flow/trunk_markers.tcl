source flow/setup.tcl
source flow/backend_common.tcl
source flow/reroute.tcl
read_db $::env(TRUNK_REPAIR_ODB)

set block [ord::get_db_block]

# MARKERS LEFT BY THE CLEARANCE ROUTE

# The clearance route of the trunk repair stage routes its nets with obstructions round every
# fixed trunk segment, which take met3 and met4 tracks from the signal nets in the crowded pin
# areas of the trunks. The markers that it leaves are mended here without the obstructions:
# every signal net that a marker names loses its wire and is routed again from its guides.
# Fixed trunk wires stay as they are; a routed trunk wire is laid again whole (reroute.tcl).
set trunk_nets [dict filter [clock_net_classes] value trunk]
set named [dict create]
set report [open $report_dir/7_3_trunk_repair_drc.rpt]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
            dict set named [string range $source 4 end] 1
        }
    }
}
close $report

set released {}
foreach name [dict keys $named] {
    if {[dict exists $trunk_nets $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
        error "net $name has no routing guides, so its wire cannot be laid again"
    }
    odb::dbWire_destroy [$net getWire]
    lappend released $name
}
puts "nets named by the clearance route's markers: [dict size $named], signal wires removed: [llength $released]"

# DETAILED ROUTE

set_routing_layers -signal met1-met4 -clock met3-met4
set_thread_count $::env(ROUTE_THREADS)
puts "routed trunk wires removed before the detailed route: [remove_trunk_wires]"
detailed_route -output_drc $report_dir/7_4_trunk_markers_drc.rpt -verbose 1 -droute_end_iter 10
route_lost_trunks $report_dir/7_4_trunk_markers_drc.rpt 10 stdout

# The ECO placed the fillers, and the antenna repair cannot place a diode among them (run 026,
# DPL-0036 for 18 diodes), so they come off for the rounds and go back after them.
remove_fillers
antenna_rounds 2 $report_dir/7_4_trunk_markers_drc.rpt 10 stdout
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/7_4_trunk_markers_antennas.txt
write_db $::env(TRUNK_MARKER_ODB)
