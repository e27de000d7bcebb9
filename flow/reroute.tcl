# TRUNK WIRES

# The route stage lays the trunk nets alone and fixes their wires (flow/trunk_wires.py), so the
# detailed router keeps them. A trunk net that a later stage changes loses its wire and is laid
# again with a routed one. A detailed route that starts from routed trunk nets can rewrite one
# with a segment missing and report no marker (run 009: 188 trunk nets open), so every routed
# trunk wire is removed before each detailed route; its guides stay, and the router lays it again
# whole.
proc wire_is_fixed {wire} {
    return [expr {([$wire getOpcode 0] & 0xE0) == 0x40}]
}

proc remove_trunk_wires {} {
    set block [ord::get_db_block]
    set removed 0
    dict for {name class} [clock_net_classes] {
        if {$class ne "trunk"} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL" || [wire_is_fixed $wire]} continue
        if {[llength [$net getGuides]] == 0} {
            error "trunk net $name has no routing guides, so its wire cannot be laid again"
        }
        odb::dbWire_destroy $wire
        incr removed
    }
    return $removed
}

# Pins and their places of every trunk net, to find the nets that a repair has changed
proc trunk_pins {} {
    set block [ord::get_db_block]
    set pins [dict create]
    dict for {name class} [clock_net_classes] {
        if {$class ne "trunk"} continue
        dict set pins $name [lsort [lmap iterm [[$block findNet $name] getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]]
    }
    return $pins
}

# A fixed wire that no longer meets the net's pins would stay so, since the router keeps it.
proc release_changed_trunks {before} {
    set block [ord::get_db_block]
    set released 0
    dict for {name pins} [trunk_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
    return $released
}

# Fixed trunk wires kept aside while the global router repairs. repair_antennas recomputes pin
# access for the cells beside each new diode and destroys the wire of every net on their pins,
# fixed or not, with their pins unchanged (run 016: three trunk nets). The detailed router
# still holds such a net as fixed from its first read in the session, so it routes it and
# never writes the result. A trunk net that has lost its wire with its pins unchanged therefore
# gets its saved wire back before the detailed route.
proc save_trunk_wires {} {
    set block [ord::get_db_block]
    set saved [dict create]
    dict for {name class} [clock_net_classes] {
        if {$class ne "trunk"} continue
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL" || ![wire_is_fixed $wire]} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        dict set saved $name $copy
    }
    return $saved
}

proc restore_trunk_wires {saved pins_before} {
    set block [ord::get_db_block]
    set pins_after [trunk_pins]
    set restored 0
    dict for {name copy} $saved {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [dict exists $pins_after $name]
            && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
            $copy attach $net
            incr restored
        } else {
            odb::dbWire_destroy $copy
        }
    }
    return $restored
}

proc lost_trunks {} {
    set block [ord::get_db_block]
    set lost {}
    dict for {name class} [clock_net_classes] {
        if {$class eq "trunk" && [[$block findNet $name] getWire] eq "NULL"} {
            lappend lost $name
        }
    }
    return $lost
}

# A trunk net released for a change to its pins is in the same state: the router routes it and
# keeps the result to itself. pin_access reads the whole design again from the database, which
# clears the router's fixed marks, before the next detailed route.
proc route_lost_trunks {drc_report passes channel} {
    set lost [lost_trunks]
    if {![llength $lost]} return
    puts $channel "trunk nets without a wire after the detailed route: [llength $lost] ([join [lrange $lost 0 9] {, }])"
    pin_access
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $passes
    set lost [lost_trunks]
    if {[llength $lost]} {
        error "trunk nets still without a wire: [join $lost {, }]"
    }
}

# ANTENNA ROUNDS

# Each round repairs the antenna violations left on the routed wires and routes again, trunk
# wires included, which takes about 25 minutes on the full design. Violations that a round does
# not reduce are left to the report: in run 010 the second round of the antenna stage ended at
# 7 nets (two of them on SRAM pins), and further rounds would only repeat it.
proc antenna_rounds {max_rounds drc_report passes channel} {
    set count [check_antennas]
    for {set round 1} {$round <= $max_rounds && $count > 0} {incr round} {
        set pins [trunk_pins]
        set saved [save_trunk_wires]
        remove_trunk_rule
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        apply_trunk_rule
        puts $channel "fixed trunk wires restored after the repair: [restore_trunk_wires $saved $pins]"
        puts $channel "fixed trunk wires released after a change to their pins: [release_changed_trunks $pins]"
        puts $channel "routed trunk wires removed before the detailed route: [remove_trunk_wires]"
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $passes
        route_lost_trunks $drc_report $passes $channel
        set before $count
        set count [check_antennas]
        puts $channel "antenna round $round: nets over the ratio $before before, $count after"
        if {$count >= $before} break
    }
    return $count
}
