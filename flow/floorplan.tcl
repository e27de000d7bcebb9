read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
source flow/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# AREA BUDGET

# Each flip-flop is counted at the area of its scan twin (dfrtp to sdfrtp and so on), because
# the scan swap at placement grows it by exactly that much.
set std_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set std_area [expr {$std_area + [area_um2 $master]}]
    if {[regsub {__df} [$master getName] {__sdf} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "flip-flop [$master getName] has no scan twin"
        }
        set scan_growth [expr {$scan_growth + [area_um2 $twin] - [area_um2 $master]}]
    }
}

# Taps stand in every row at twice the tap distance, so they take a fixed share of the rows.
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_distance 14.0
set tap_share [expr {double([$tap_master getWidth]) / $dbu / (2.0 * $tap_distance)}]

set target_utilization 0.45
set keepout_size 400.0
set keepout_area [expr {$keepout_size * $keepout_size}]
set free_area [expr {($std_area + $scan_growth + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]
set tap_area [expr {$tap_share * ($free_area - $macro_area)}]
set core_area [expr {$free_area + $keepout_area}]

# OUTLINE

set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set aspect 1.3
set shape [expr {$aspect * 2.0 * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$shape + sqrt($shape * $shape + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$aspect * ($core_height + 2.0 * $margin_y) - 2.0 * $margin_x}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# KEEP-OUT

# The aging monitor's corner takes no cells, no macros and no met1 to met4. Its routing
# blockage runs on to the die edge so that no wire passes round the corner either.
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]
set keepout_box [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]
odb::dbBlockage_create $block {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
foreach layer_name {met1 met2 met3 met4} {
    set layer [[$db getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# MACRO PLACEMENT

set channel 60.0
set grid_pitch 6.9
set grid_offset 0.8

# A macro's top edge is put 0.8 um above a multiple of 6.9 um, where its pins routed cleanly.
proc snapped_top {top direction} {
    upvar grid_pitch pitch grid_offset offset
    set steps [expr {($top - $offset) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$steps * $pitch + $offset}]
}

proc snapped_x {x direction} {
    set steps [expr {$x / 0.46}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$steps * 0.46}]
}

proc sram_instances {master_name tag} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match *$tag* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set posterior [sram_instances sky130_sram_1kbyte_1rw1r_32x256_8 post]
set message [sram_instances sky130_sram_2kbyte_1rw1r_32x512_8 msg]
if {[llength $posterior] != 6 || [llength $message] != 4} {
    error "expected six posterior and four message SRAMs, found: $posterior $message"
}
set post_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set msg_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set post_width [expr {[$post_master getWidth] / double($dbu)}]
set post_height [expr {[$post_master getHeight] / double($dbu)}]
set msg_width [expr {[$msg_master getWidth] / double($dbu)}]
set msg_height [expr {[$msg_master getHeight] / double($dbu)}]

# Read port 1 (dout1) is on the north face in R0. Every SRAM stands upright (R0 or MX), because
# the met4 pins on the faces of a turned SRAM could not be reached by the detailed router. Each
# read face looks away from the nearest die edge, towards the datapath where the outline allows.
set placements {}

# Message SRAMs 1 to 3 along the south edge, read pins north
# The row sits 0.3 um lower than the others' rule: its met1 and met2 obstructions stop 0.62 um
# inside the top edge, and at 0.8 um above a gcell boundary they reached 0.18 um into the gcell
# row above, which global routing then counted as blocked for every vertical wire.
set south_top [snapped_top [expr {$core_y0 + $channel + $msg_height}] up]
set south_y [expr {$south_top - 0.3 - $msg_height}]
set msg1_x [snapped_x [expr {$core_x0 + $channel}] up]
set msg2_x [snapped_x [expr {$msg1_x + $msg_width + $channel}] up]
set msg3_x [snapped_x [expr {$core_x1 - $channel - $msg_width}] down]
lappend placements [lindex $message 1] $msg1_x $south_y R0
lappend placements [lindex $message 2] $msg2_x $south_y R0
lappend placements [lindex $message 3] $msg3_x $south_y R0
set port_gap_x0 [expr {$msg2_x + $msg_width}]
set port_gap_x1 $msg3_x

# A channel where a read-capture band (5 um off the read face, 40 um deep) meets another SRAM's
# write face is made twice the width, so the write pins keep a clear channel of their own.
set band_channel [expr {2 * $channel}]

# Posterior SRAMs 0 to 3 along the north edge west of the keep-out, read pins south
set north_top [snapped_top [expr {$core_y1 - $channel}] down]
set north_y [expr {$north_top - $post_height}]
set north_x [snapped_x [expr {$core_x0 + $channel}] up]
foreach name [lrange $posterior 0 3] {
    lappend placements $name $north_x $north_y MX
    set north_x [snapped_x [expr {$north_x + $post_width + $channel}] up]
}
set north_end [expr {$north_x - $channel}]

# Message SRAM 0 on the west side, read pins north, midway between the south and north rows.
# Stacked just above message SRAM 1, it left the nets to SRAM 1's write face (south) a detour
# round both SRAMs, and global routing took them straight across the macros instead.
set west_top [snapped_top [expr {($south_top + $north_y + $msg_height) / 2.0}] up]
lappend placements [lindex $message 0] [snapped_x [expr {$core_x0 + $channel}] up] [expr {$west_top - $msg_height}] R0

# Posterior SRAMs 5 and 4 stacked on the east side below the keep-out, read pins north. Facing
# south, post 4's read pins would share post 5's channel; facing north they open on to the free
# area below the keep-out.
set east_x [snapped_x [expr {$core_x1 - $channel - $post_width}] down]
set post5_top [snapped_top [expr {$south_top + $band_channel + $post_height}] up]
set post4_top [snapped_top [expr {$post5_top + $band_channel + $post_height}] up]
lappend placements [lindex $posterior 4] $east_x [expr {$post4_top - $post_height}] R0
lappend placements [lindex $posterior 5] $east_x [expr {$post5_top - $post_height}] R0

# Pin windows on the die edge, beside the channels that lead in to the datapath
set pin_inset 10.0
set llr_window [list [expr {$west_top + $pin_inset}] [expr {$north_y - $pin_inset}]]
set hd_window [list [expr {$post4_top + $pin_inset}] [expr {$keepout_y0 - $pin_inset}]]
foreach {label low high minimum} [list \
    "south port gap" $port_gap_x0 $port_gap_x1 [expr {2 * $channel + 150}] \
    "west LLR window" {*}$llr_window 100 \
    "east hard-decision window" {*}$hd_window 60 \
    "north row clearance to the keep-out" $north_end $keepout_x0 $channel \
    "east column clearance to the keep-out" $post4_top $keepout_y0 $channel] {
    if {$high - $low < $minimum} {
        error "floorplan does not fit: $label is [format %.1f [expr {$high - $low}]] um (at least $minimum)"
    }
}

foreach {name x y orientation} $placements {
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS

# Rows are cut round the macros (with a small halo for pin access) and out of the keep-out.
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 14
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round($keepout_y0 * $dbu) && [$box xMax] > round($keepout_x0 * $dbu)} {
        set origin [$row getOrigin]
        set site [$row getSite]
        set sites [expr {(round($keepout_x0 * $dbu) - [lindex $origin 0]) / [$site getWidth]}]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
        }
    }
}
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS

set die_top [expr {$die_height}]
set south_pins {}
foreach pattern {ahb_hsel ahb_hwrite ahb_hready ahb_htrans* ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*
                 hclk hresetn scan_en scan_mode scan_in* scan_out* dec_clk dec_rst_n
                 iss_valid iss_ready iss_instr* iss_opa* iss_opb* res_valid res_ready res_data*} {
    lappend south_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set west_pins [concat llr_valid llr_ready [lsort -dictionary [lmap port [get_ports llr_data*] {get_name $port}]]]
set east_pins [concat hd_valid hd_ready hd_last [lsort -dictionary [lmap port [get_ports hd_data*] {get_name $port}]]]

proc place_row {names layer edge low high} {
    upvar die_width die_width die_height die_height
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2.0}]
    foreach name $names {
        switch $edge {
            south {place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.28 1.0} -force_to_die_boundary}
            west {place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {1.0 0.30} -force_to_die_boundary}
            east {place_pin -pin_name $name -layer $layer -location [list $die_width $position] -pin_size {1.0 0.30} -force_to_die_boundary}
        }
        set position [expr {$position + $step}]
    }
}

set south_inset 20.0
place_row $south_pins met2 south [expr {$port_gap_x0 + $south_inset}] [expr {$port_gap_x1 - $south_inset}]
place_row $west_pins met3 west {*}$llr_window
place_row $east_pins met3 east {*}$hd_window

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# REPORT

set report [open $report_dir/2_floorplan.txt w]
puts $report [format "die_um %.2f x %.2f (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core_um %.2f x %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "standard_cells_um2 %.0f" $std_area]
puts $report [format "scan_growth_um2 %.0f" $scan_growth]
puts $report [format "tap_estimate_um2 %.0f" $tap_area]
puts $report [format "macros_um2 %.0f" $macro_area]
puts $report [format "keepout_um2 %.0f" $keepout_area]
puts $report [format "core_target_um2 %.0f" $core_area]
close $report

write_db $::env(FLOORPLAN_ODB)
