# A reset asserts asynchronously to the clock of the other domain. This lists every timing path
# from each domain's reset into the other domain's registers and outputs, with the reset-to-output
# arcs of the flip-flops enabled, and fails on any endpoint other than the first stage of a
# two-flop synchronizer, which alone may take a signal that changes at any time, or a pin of the
# reset synchronizer that the reset drives in the other domain.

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
set hclk_ends [concat [all_registers -clock hclk -data_pins] [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]]
set dec_ends [concat [all_registers -clock dec_clk -data_pins] \
    [get_ports {iss_ready res_valid res_data[*] llr_ready hd_valid hd_data[*] hd_last}]]
foreach {label from ends reset_sync} [list \
    "decoder reset into the hclk domain" u_dec_reset.released_reg/CLK $hclk_ends {} \
    "fabric reset into the dec_clk domain" hresetn $dec_ends u_h_reset_on_dec \
] {
    set start [get_pins -quiet $from]
    if {![llength $start]} {
        set start [get_ports -quiet $from]
    }
    if {![llength $start] || ![llength $ends]} {
        puts $report "FAIL $label: $from or its endpoints not found"
        incr failures
        continue
    }
    set endpoints {}
    foreach path [find_timing_paths -from $start -to $ends -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend endpoints [get_full_name [$path pin]]
    }
    if {![llength $endpoints]} {
        puts $report "FAIL $label: no path found from $from"
        incr failures
        continue
    }
    foreach endpoint [lsort -dictionary -unique $endpoints] {
        if {[regexp {_sync\.stage1_reg/D$} $endpoint]} {
            puts $report "pass $label: $endpoint (synchronizer first stage)"
        } elseif {$reset_sync ne {} && [string first $reset_sync. $endpoint] == 0} {
            puts $report "pass $label: $endpoint (reset synchronizer)"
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
