source flow/setup.tcl
source flow/backend_common.tcl
source flow/reroute.tcl
read_db $::env(TRUNK_REPAIR_FIXED)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GUIDES BACK

set guides [open $::env(TRUNK_REPAIR_GUIDES)]
set restored 0
while {[gets $guides line] >= 0} {
    lassign $line name layer_name via_name x1 y1 x2 y2 congested
    set net [$block findNet $name]
    set layer [expr {$layer_name eq "-" ? "NULL" : [$tech findLayer $layer_name]}]
    set via_layer [expr {$via_name eq "-" ? "NULL" : [$tech findLayer $via_name]}]
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    incr restored
}
close $guides
puts "guides restored: $restored"

# Signal nets that the trunk route's markers named keep their guides and lose their wires, so
# that this route lays them again clear of the trunk wires, which are now fixed.
set taken 0
set listing [open $::env(TRUNK_REPAIR_NETS)]
while {[gets $listing line] >= 0} {
    lassign [split $line] kind name
    if {$kind ne "marker"} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
close $listing
puts "signal nets at the trunk route's markers taken up: $taken"

# CLEARANCE ROUND FIXED TRUNK WIRES

# The detailed router holds other nets only to the layer's 0.3 um from a fixed wire, since it
# reads a fixed wire without its rule (run 024: 157 places under the rule's 0.6 um, 115 of them
# corner to corner). While the other nets are routed, each double-width segment of a fixed trunk
# wire that lies more than 5 um from the net's pins carries an obstruction grown by the layer's
# spacing (flow/trunk_neighbours.py), so that the router keeps the rule's spacing from the
# segment itself. Near the pins, where the spacing check does not look, obstructions would close
# pin access.
set obstructions {}
set boxes [open $::env(TRUNK_REPAIR_BOXES)]
while {[gets $boxes line] >= 0} {
    lassign [split $line] layer_name x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2]
}
close $boxes
puts "clearance obstructions on fixed trunk segments: [llength $obstructions]"

# DETAILED ROUTE

set_routing_layers -signal met1-met4 -clock met3-met4
set_thread_count $::env(ROUTE_THREADS)
puts "routed trunk wires removed before the detailed route: [remove_trunk_wires]"
detailed_route -output_drc $report_dir/7_3_trunk_repair_drc.rpt -verbose 1 -droute_end_iter 10
route_lost_trunks $report_dir/7_3_trunk_repair_drc.rpt 10 stdout

# The markers left here, and the antenna rounds, are the next stage's (flow/trunk_markers.tcl).

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $report_dir/7_3_trunk_repair_antennas.txt
write_db $::env(TRUNK_REPAIR_ODB)
