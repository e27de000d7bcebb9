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
