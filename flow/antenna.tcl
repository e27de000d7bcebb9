source flow/setup.tcl
source flow/backend_common.tcl
source flow/reroute.tcl
read_db $::env(DROUTE_ODB)

set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_thread_count $::env(ROUTE_THREADS)
set route_passes 10

# ANTENNAS

# A long net rerouted in the last passes can break the antenna rule again. The trunks keep
# their routed wires while the rule is off, and lose them before each detailed route, which lays
# them again from their guides (flow/reroute.tcl).
antenna_rounds 2 $report_dir/6_route_drc.rpt $route_passes stdout
check_antennas -report_file $report_dir/6_antennas.txt

# FILL

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(ROUTE_ODB)
write_def [file rootname $::env(ROUTE_ODB)].def

# PARASITICS

set spef_corners [list $::env(SLOW_CORNER) max $::env(TYPICAL_CORNER) nom $::env(FAST_CORNER) min]
define_process_corner -ext_model_index 0 X
foreach {corner rc} $spef_corners {
    extract_parasitics -ext_model_file [format $::env(RCX_RULES) $rc]
    write_spef [file rootname $::env(ROUTE_ODB)]_$corner.spef
}
foreach corner [list $::env(SLOW_CORNER) $::env(FAST_CORNER)] {
    read_spef -corner $corner [file rootname $::env(ROUTE_ODB)]_$corner.spef
}

# REPORTS

set report [open $report_dir/6_route_timing.txt w]
puts $report "extracted parasitics, propagated clocks, OCV derates and uncertainty from the SDC, scan controls free"
foreach corner [list $::env(SLOW_CORNER) $::env(FAST_CORNER)] {
    puts $report "setup_wns_ns $corner [format %.3f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_ns $corner [format %.3f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_wns_ns $corner [format %.3f [sta::worst_slack -min -corner $corner]]"
    puts $report "hold_tns_ns $corner [format %.3f [sta::total_negative_slack -min -corner $corner]]"
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/6_route_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report_dir/6_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_route_electrical.txt
report_design_area > $report_dir/6_route_area.txt
