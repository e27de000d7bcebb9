source flow/setup.tcl
source flow/backend_common.tcl
read_db $::env(DIODE_ODB)

set block [ord::get_db_block]

# TIMING SETUP

set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# ROUTING RESOURCES

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# ROUTE AND REPAIR HELPERS

# A global route that has dropped the trunk rule from a net to ease congestion (GRT-0273) leaves
# the router's books for that net wrong, and the next incremental route stops (run 014:
# GRT-0228), so every route with the rule stops the stage on that warning.
proc route_keeping_rule {args} {
    tee -variable messages [list global_route {*}$args]
    if {[string first GRT-0273 $messages] >= 0} {
        error "the global route dropped the trunk rule from a net (GRT-0273)"
    }
}

proc repair_line {label} {
    estimate_parasitics -global_routing
    return "$label: setup [format %.3f [sta::worst_slack -max]] ns, slew violations [sta::max_slew_violation_count]"
}

# GLOBAL ROUTE

# One global route serves the repair and the detailed route. Run 015 repaired
# on a route without the rule and took its guides from a second one with it, which detoured long
# nets: 11 slew misses on the first, 222 on the second.
#
# The global route plans the trunks without the rule, on one track of met3 or met4 each. With the
# rule, the router's vertical usage in register-file gcells ran away (run 021: 206 against a
# capacity of 15, from four trunk nets) and it dropped the rule from a net. With single spacing
# on met4 that route converged, but the repair's incremental route stopped on a trunk net in the
# same gcells (GRT-0183, heap underflow in its 3D maze route). The full rule goes on before the
# trunks are drawn, and they are drawn alone.
puts "clock trunk nets planned without the rule: [llength [dict keys [dict filter [clock_net_classes] value trunk]]]"
remove_trunk_rule
route_keeping_rule -congestion_report_file $report_dir/6_congestion.rpt -verbose

# REPAIR ON ROUTE ESTIMATES

# The tree stage repaired on placement estimates. Run 011's first detailed route then left SRAM
# data inputs at up to 2.16 ns of slew at the aged corner, and the ECO's repair, on the routed
# parasitics, gave the new nets none, so its weak buffers reached 6 ns once routed. Repair here
# sees each net's global route, with the diodes in.
set report [open $report_dir/6_route_repair.txt a]
puts $report [repair_line "before repair, on the global route"]
global_route -start_incremental
repair_design -max_wire_length $max_wire_um -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
route_keeping_rule -end_incremental
check_placement -verbose
puts $report [repair_line "after repair, on the route that gives the guides"]
close $report
write_guides $::env(FLOW_BUILD)/6_route.guide

# TRUNKS FIRST

# Routed together with the signal nets, the trunks left their met3 and met4 guides for short
# hops on met1 and met2 (run 015: 2,906 exceptions after the first detailed route). They are
# therefore routed alone, on met3 and met4, each pin reached by a stacked via. flow/trunk_wires.py
# then marks their wires fixed, and the detailed route of every other net keeps them.
#
# A trunk net whose two pins lie at most 3 um apart is wholly within the 5 um pin-access reach,
# so it needs no stacked via, and in the trunk route it only crowded its neighbours' vias (a
# probe on run 017: 1,022 trunk-route markers with them, 572 without). Such nets are left to the
# detailed route of every other net.
proc pin_gap_um {net} {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    if {[llength $boxes] != 2 || [llength [$net getBTerms]]} {
        return Inf
    }
    lassign $boxes first second
    set gap_x [expr {max(0, [$second xMin] - [$first xMax], [$first xMin] - [$second xMax])}]
    set gap_y [expr {max(0, [$second yMin] - [$first yMax], [$first yMin] - [$second yMax])}]
    return [expr {double($gap_x + $gap_y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set short_trunk_um 3.0
set trunk_nets [dict filter [clock_net_classes] value trunk]
set short_trunks 0
foreach net [$block getNets] {
    if {![dict exists $trunk_nets [$net getName]]} {
        $net clearGuides
    } elseif {[pin_gap_um $net] <= $short_trunk_um} {
        $net clearGuides
        incr short_trunks
    }
}
puts "trunk nets left to the detailed route for pins within the access reach: $short_trunks"
puts "clock trunk nets with the double-width, double-spacing rule: [apply_trunk_rule]"
set_routing_layers -signal met3-met4 -clock met3-met4
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/6_0_trunks_drc.rpt -verbose 1 -droute_end_iter 10
write_db $::env(TRUNK_ODB)
