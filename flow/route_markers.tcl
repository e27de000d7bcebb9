source flow/setup.tcl
source flow/backend_common.tcl
source flow/reroute.tcl
read_db $::env(ECO4_ODB)

set block [ord::get_db_block]

# MARKERS LEFT BY THE ECO

# In run 020 a trunk net routed again with met2 for pin access and a signal net ended both ECO
# passes in a met2 short, which the router could not mend, since it keeps a fixed wire as it is.
# Every net named by a marker of the last pass, a fixed trunk among them, loses its wire and
# is routed again from its guides. A trunk net so routed keeps its rule but may take met1 or
# met2 hops, which the trunk report then lists.
set named [dict create]
set report [open $report_dir/[file rootname [file tail $::env(ECO4_ODB)]]_drc.rpt]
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
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
        error "net $name has no routing guides, so its wire cannot be laid again"
    }
    odb::dbWire_destroy [$net getWire]
    lappend released $name
}
puts "wires removed for the markers of the ECO: [llength $released] ([join $released {, }])"

# DETAILED ROUTE

if {[llength $released]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_thread_count $::env(ROUTE_THREADS)
    puts "trunk wires removed before the detailed route: [remove_trunk_wires]"
    detailed_route -output_drc $report_dir/7_2_markers_drc.rpt -verbose 1 -droute_end_iter 10
    route_lost_trunks $report_dir/7_2_markers_drc.rpt 10 stdout

    # In run 023 this route left one net at an antenna ratio of 400.45 against 400, so the
    # rounds of the ECO follow it here too. The ECO placed the fillers, and the antenna repair
    # cannot place a diode among them (run 026's trunk repair stage: DPL-0036), so they come off
    # for the rounds and go back after them.
    remove_fillers
    antenna_rounds 2 $report_dir/7_2_markers_drc.rpt 10 stdout
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
}
check_antennas -report_file $report_dir/7_2_markers_antennas.txt
write_db $::env(MARKER_ODB)
