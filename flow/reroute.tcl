# TRUNK REROUTE

# A detailed route that starts from routed trunk nets, which carry the non-default rule, can
# rewrite a trunk net with one of its segments missing and report no marker (run 009: 188 trunk
# nets open after the antenna stage's detailed route). Every detailed route after the first
# therefore starts with the trunk nets' wires removed; their guides stay, so the router lays them
# again whole, as in the first detailed route.
proc remove_trunk_wires {} {
    set block [ord::get_db_block]
    set removed 0
    dict for {name class} [clock_net_classes] {
        if {$class ne "trunk"} continue
        set net [$block findNet $name]
        if {[llength [$net getGuides]] == 0} {
            error "trunk net $name has no routing guides, so its wire cannot be laid again"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

# ANTENNA ROUNDS

# Each round repairs the antenna violations left on the routed wires and routes again, trunk
# wires included, which takes about 25 minutes on the full design. Violations that a round does
# not reduce are left to the report: in run 010 the second round of the antenna stage ended at
# 7 nets (two of them on SRAM pins), and further rounds would only repeat it.
proc antenna_rounds {max_rounds drc_report passes channel} {
    set count [check_antennas]
    for {set round 1} {$round <= $max_rounds && $count > 0} {incr round} {
        remove_trunk_rule
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        apply_trunk_rule
        puts $channel "trunk wires removed before the detailed route: [remove_trunk_wires]"
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $passes
        set before $count
        set count [check_antennas]
        puts $channel "antenna round $round: nets over the ratio $before before, $count after"
        if {$count >= $before} break
    }
    return $count
}
