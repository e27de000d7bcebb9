# A peer reset synchronizer asserts its output asynchronously to the clock of the domain it sits
# in. This lists every timing path from the other domain's reset through that assertion, with
# the reset-to-output arcs of the flip-flops enabled, and fails on any endpoint other than the
# first stage of a two-flop synchronizer, which alone may take a signal that changes at any time.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_liberty $::env(SLOW_LIB)
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $macro_lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc constraints/func.sdc
set sta_preset_clear_arcs_enabled 1

# PEER SYNCHRONIZERS

set report_dir $::env(CHECK_REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/peer_reset_paths.txt w]
set failures 0
foreach {label from through} {
    "decoder reset into the hclk domain" u_dec_reset.released_reg/CLK u_dec_reset_on_hclk.released_reg/Q
    "fabric reset into the dec_clk domain" hresetn u_h_reset_on_dec.released_reg/Q
} {
    set start [get_pins -quiet $from]
    if {![llength $start]} {
        set start [get_ports -quiet $from]
    }
    set middle [get_pins -quiet $through]
    if {![llength $start] || ![llength $middle]} {
        puts $report "FAIL $label: $from or $through not found"
        incr failures
        continue
    }
    set endpoints {}
    foreach path [find_timing_paths -from $start -through $middle -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend endpoints [get_full_name [$path pin]]
    }
    if {![llength $endpoints]} {
        puts $report "FAIL $label: no path found from $from through $through"
        incr failures
        continue
    }
    foreach endpoint [lsort -dictionary -unique $endpoints] {
        if {[regexp {u_peer_sync\.stage1_reg/D$} $endpoint]} {
            puts $report "pass $label: $endpoint (synchronizer first stage)"
        } else {
            puts $report "FAIL $label: $endpoint"
            incr failures
        }
    }
}
close $report

if {$failures} {
    puts "peer reset paths: $failures endpoints outside a synchronizer first stage, see $report_dir/peer_reset_paths.txt"
    puts "FAIL"
    exit 1
}
puts "PASS"
