source flow/setup.tcl
source flow/backend_common.tcl
read_db $::env(TRUNK_REPAIR_IN)

set block [ord::get_db_block]

# NETS TO LAY AGAIN

# A trunk net that the detailed route lays among routed signal nets reaches its pins through met1
# and met2 hops: the trunk nets with markers in the trunk route, and those that the antenna
# stage or the ECO changed (run 025: 663 exceptions on 165 nets, 203 of them on 18 nets that the
# ECO changed). Each trunk net with five or more exceptions, outside one crowded area, is laid
# again alone, on met3 and met4 as in the trunk route, after the signal wires near its pins and
# on its met3 and met4 guides have been taken up (flow/trunk_neighbours.py). Those nets, and the
# nets that the spacing check found beside a trunk wire, keep their guides in a file and are
# routed afterwards (flow/trunk_clearance.tcl).

set trunk_names {}
set other_names {}
set listing [open $::env(TRUNK_REPAIR_NETS)]
while {[gets $listing line] >= 0} {
    lassign [split $line] kind name
    if {$kind eq "trunk"} {
        lappend trunk_names $name
    } else {
        lappend other_names $name
    }
}
close $listing

set guides [open $::env(TRUNK_REPAIR_GUIDES) w]
foreach name $other_names {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layers {}
        foreach layer [list [$guide getLayer] [$guide getViaLayer]] {
            lappend layers [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
        }
        puts $guides [list $name {*}$layers [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $guides

foreach name $trunk_names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
        error "trunk net $name has no routing guides, so its wire cannot be laid again"
    }
    odb::dbWire_destroy [$net getWire]
}
puts "trunk nets laid again: [llength $trunk_names], other nets taken up: [llength $other_names]"

# TRUNK ROUTE

set_routing_layers -signal met3-met4 -clock met3-met4
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/7_3_1_trunks_drc.rpt -verbose 1 -droute_end_iter 10
write_db $::env(TRUNK_REPAIR_ROUTED)
