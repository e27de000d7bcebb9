source flow/setup.tcl
source flow/backend_common.tcl
source flow/reroute.tcl

# BUFFERS AT THE DRIVER

# The instance terminal that a pin name of an STA report names ("inst/pin", brackets unescaped),
# or NULL for a port
proc report_pin_iterm {pin_name} {
    set block [ord::get_db_block]
    set split [string last / $pin_name]
    if {$split < 0} {
        return NULL
    }
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "no instance $inst_name for the reported pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name"
    }
    return $iterm
}

# Every signal net with a pin in a violator report of report_check_types gets a buffer beside its
# driver, which takes over all the net's loads, antenna diodes included. Clock and supply nets,
# nets of a port and nets without exactly one driving instance are left. Returns the buffers.
proc driver_buffers {violator_report buffer_cell name_prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set channel [open $violator_report r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin_name]} continue
        set iterm [report_pin_iterm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        dict set nets [$net getName] $net
    }
    close $channel
    set buffers {}
    dict for {name net} $nets {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                lappend loads [get_pins [$iterm getName]]
            }
        }
        if {[llength $drivers] != 1 || ![llength $loads]} continue
        set box [[lindex $drivers 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend buffers [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
            -buffer_name $name_prefix -net_name ${name_prefix}_net]
    }
    return $buffers
}

read_db $::env(ROUTE_ODB)

set block [ord::get_db_block]

# TIMING SETUP

set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# Parasitics of the routed database, each corner from its own SPEF (sign-off's or the flow's)
foreach corner [list $::env(SLOW_CORNER) $::env(FAST_CORNER)] {
    set spef [format $::env(ECO_SPEF) $corner]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

proc slack_line {label} {
    set line $label
    foreach corner [list $::env(SLOW_CORNER) $::env(FAST_CORNER)] {
        append line [format " | %s setup %.3f hold %.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    return $line
}

# The stage runs twice, the second time on the first pass's routed result, and each pass names its
# reports after its database.
set eco_name [file rootname [file tail $::env(ECO_ODB)]]
set report [open $report_dir/$eco_name.txt w]
puts $report [slack_line "before"]
report_check_types -max_slew -max_capacitance -violators > $report_dir/${eco_name}_electrical_before.txt

# REPAIR

# Every cell that is there now keeps its place: only new and resized cells move. Each instance's
# master and place are kept, to find the nets whose pins changed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}

# The incremental global route stops with GRT-0183 on the trunks' non-default rule, so the rule
# is off until the changed nets have their guides; the routed trunks keep their wires.
set trunk_pins_before [trunk_pins]
set saved_trunk_wires [save_trunk_wires]
remove_trunk_rule
global_route -start_incremental

set slow_corner $::env(SLOW_CORNER)

# CLOCK GATE SPLIT

# In run 014 four register clock pins reached 154 ps of slew at tt against the 150 ps limit, all
# on one leaf net: sky130_fd_sc_hd__sdlclkp_4, the largest clock gate of the library, drove four
# registers spread over 120 um through 40 fF of wire, 281 ps at the aged corner (the gate's own
# clock input 87 ps). The next leaf was at 265 ps aged and 146 ps at tt. A leaf whose gate
# output is slower than 0.25 ns at the aged corner gets a copy of its gate, with the same
# inputs, beside the half of its registers farther from the gate; both leaf nets and the gate's
# input nets lose their wires further down and are routed again.
set gate_split_slew_ns 0.25
set rewired_nets {}
set gate_splits 0
dict for {name class} [clock_net_classes] {
    if {$class ne "leaf"} continue
    set net [$block findNet $name]
    set gate NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        } elseif {![antenna_diode [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {$gate eq "NULL" || ![clock_gate [[$gate getMaster] getName]] || [llength $sinks] < 2} continue
    set gate_out [$gate findITerm GCLK]
    set out_pin [get_pins [$gate_out getName]]
    set slew [expr {max([get_property $out_pin slew_max_rise], [get_property $out_pin slew_max_fall])}]
    if {$slew <= $gate_split_slew_ns} continue
    lassign [$gate getLocation] gate_x gate_y
    set by_distance {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend by_distance [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $iterm $x $y]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
    incr gate_splits
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split"]
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        lappend rewired_nets [$iterm getNet]
    }
    set split_net [odb::dbNet_create $block "${name}_split"]
    $split_net setSigType CLOCK
    [$copy findITerm GCLK] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry distance iterm x y
        $iterm disconnect
        $iterm connect $split_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED

    # Each antenna diode goes with the register nearest to it. In run 024 the diodes stayed on
    # the unsplit net, up to 100 um from its one register, and its wire ran out to them
    # (164 ps of clock slew at tt against 150 ps).
    set moved_diodes 0
    foreach iterm [$net getITerms] {
        if {![antenna_diode [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] diode_x diode_y
        set nearest {}
        foreach entry $by_distance {
            lassign $entry distance sink x y
            set gap [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
            if {![llength $nearest] || $gap < [lindex $nearest 0]} {
                set nearest [list $gap $sink]
            }
        }
        if {[lsearch -index 1 $far [lindex $nearest 1]] < 0} continue
        $iterm disconnect
        $iterm connect $split_net
        incr moved_diodes
    }
    lappend rewired_nets $net $split_net
    puts $report [format "clock gate split %s: %.3f ns at %s, %d of %d registers and %d diodes to its copy" \
        [$gate getName] $slew $slow_corner [llength $far] [llength $sinks] $moved_diodes]
}
puts $report "clock gates split: $gate_splits"

# LATE LEAVES

# The skew trim below lifts early leaves towards the latest sink, so one late leaf moves the whole
# tree. On run 023's routed database two registers of one gated leaf sat at 4.014 ns at the aged
# corner, 0.16 ns after the next leaf and 0.75 ns after the earliest sink, and the trim added 715
# delay cells, which crowded the lane area and left 202 route markers. The three latest leaves
# each sat behind a balancing delay cell of the tree (dec_clk_pad_*) driving a long wire. A leaf
# whose latest sink is more than late_margin_ns above the registers' mean has that delay cell
# stepped to the next faster master until it is inside the margin.
set late_margin_ns 0.25
set faster_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
                  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
proc mean_register_latency {} {
    set registers [lindex [clock_pin_latencies dec_clk $::env(SLOW_CORNER)] 0]
    return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
}
proc leaf_latest {net_name} {
    sta::worst_slack -max
    set latest 0.0
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[clock_gate $master_name] || [antenna_diode $master_name]} continue
        set latest [expr {max($latest, [sink_latency $iterm $::env(SLOW_CORNER)])}]
    }
    return $latest
}
set late_limit [expr {[mean_register_latency] + $late_margin_ns}]
set late_cells {}
dict for {name class} [clock_net_classes dec_clk] {
    if {$class ne "leaf"} continue
    set latest [leaf_latest $name]
    if {$latest <= $late_limit} continue
    set driver NULL
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set clock_pin [$driver findITerm A]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$driver findITerm CLK]
    }
    set delay_cell NULL
    set feed [$clock_pin getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match dec_clk_pad_* [[$iterm getInst] getName]]} {
            set delay_cell [$iterm getInst]
        }
    }
    set loads 0
    foreach iterm [$feed getITerms] {
        if {![$iterm isOutputSignal] && ![antenna_diode [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$delay_cell eq "NULL" || $loads != 1} {
        puts $report [format "late leaf %s: %.3f ns, no delay cell of its own ahead of it" $name $latest]
        continue
    }
    set first $latest
    set first_master [[$delay_cell getMaster] getName]
    set step [lsearch $faster_cells $first_master]
    while {$latest > $late_limit && $step >= 0 && $step < [llength $faster_cells] - 1} {
        incr step
        $delay_cell swapMaster [[ord::get_db] findMaster [lindex $faster_cells $step]]
        set latest [leaf_latest $name]
    }
    if {[[$delay_cell getMaster] getName] eq $first_master} {
        puts $report [format "late leaf %s: %.3f ns, %s has no faster master" $name $latest [$delay_cell getName]]
        continue
    }
    lappend late_cells $delay_cell
    puts $report [format "late leaf %s: %.3f to %.3f ns, %s now %s" $name $first $latest \
        [$delay_cell getName] [[$delay_cell getMaster] getName]]
}
puts $report [format "dec_clk late leaves: limit %.3f ns, %d delay cells made faster" $late_limit [llength $late_cells]]

# A delay cell given a faster master keeps its place, so its nets' saved trunk wires would be
# restored below as unchanged, although they no longer meet the new pins (run 024's first start
# left dec_clk_pad_1_1705_1_net open). Those nets are laid again instead.
foreach delay_cell $late_cells {
    foreach iterm [$delay_cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $saved_trunk_wires [$net getName]]} continue
        odb::dbWire_destroy [dict get $saved_trunk_wires [$net getName]]
        dict unset saved_trunk_wires [$net getName]
    }
}

# SKEW TRIM

# The tree was balanced on placement estimates, and routed it spread: in run 009 dec_clk's leaf
# nets reached their registers between 2.37 and 3.08 ns at the aged corner (skew 0.708 ns against
# 0.6), the spread lying between leaf nets (a few ps within each). A leaf driver (clock buffer or
# clock-gate copy) whose earliest sink lies more than the skew budget below the latest sink of
# the clock gets a delay cell at its clock input, the smallest that lifts it into the budget
# without passing the latest sink. SRAM clock pins count with the registers.
set skew_budget_ns 0.55
set skew_cells {sky130_fd_sc_hd__clkbuf_1 0.15 sky130_fd_sc_hd__clkbuf_2 0.22
                sky130_fd_sc_hd__clkdlybuf4s15_1 0.38 sky130_fd_sc_hd__clkdlybuf4s25_1 0.55}
sta::worst_slack -max
set leaves {}
set latest 0.0
dict for {name class} [clock_net_classes dec_clk] {
    if {$class ne "leaf"} continue
    set driver NULL
    set latencies {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[clock_gate $master_name] || [antenna_diode $master_name]} continue
        lappend latencies [sink_latency $iterm $slow_corner]
    }
    if {$driver eq "NULL" || ![llength $latencies]} continue
    lappend leaves [list $driver [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$latencies])}]
}
set floor_ns [expr {$latest - $skew_budget_ns}]
set skew_trims 0
foreach leaf $leaves {
    lassign $leaf driver early late
    if {$early >= $floor_ns} continue
    set chosen {}
    foreach {cell delay} $skew_cells {
        if {$late + $delay > $latest - 0.02} break
        set chosen [list $cell $delay]
        if {$early + $delay >= $floor_ns} break
    }
    if {![llength $chosen]} continue
    set clock_pin [$driver findITerm A]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$driver findITerm CLK]
    }
    lassign [$driver getLocation] x y
    incr skew_trims
    insert_buffer -buffer_cell [lindex $chosen 0] -load_pins [get_pins [$clock_pin getName]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name dec_clk_skew_$skew_trims -net_name dec_clk_skew_${skew_trims}_net
    puts $report [format "skew trim %s: %.3f to %.3f ns, %s" [$driver getName] $early $late [lindex $chosen 0]]
}
puts $report [format "dec_clk skew trim: latest sink %.3f ns, %d leaf drivers delayed" $latest $skew_trims]

# INSERTION TRIM

# The tree was balanced on placement estimates. On the routed database the mean latency of
# dec_clk's registers at the aged corner is brought back to the target with delay cells ahead of
# the clock pin's buffer (dec_clk_pin), whose small input they drive cleanly. Each cell's delay
# is measured once it is in: on run 009's routed database two cells chosen by their table
# delays (0.55 ns for the largest) took the mean from 2.795 to 3.744 ns, past the target, so a
# cell that takes the mean more than 0.1 ns past the target steps down to the next smaller one.
set insertion_target_ns 3.5
set mean [mean_register_latency]
puts $report [format "dec_clk mean latency at %s before the trim %.3f ns" $slow_corner $mean]
set pin_buffer [$block findInst dec_clk_pin]
lassign [$pin_buffer getLocation] split_x split_y
set trim_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2
                sky130_fd_sc_hd__clkbuf_1}
set trims 0
while {$insertion_target_ns - $mean >= 0.1 && $trims < 6} {
    incr trims
    set cell_index 0
    set trim [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins dec_clk_pin/A] \
        -location [list [expr {$split_x / 1000.0}] [expr {$split_y / 1000.0}]] \
        -buffer_name dec_clk_trim_$trims -net_name dec_clk_trim_${trims}_net]
    set trim_inst [$block findInst [get_full_name $trim]]
    set after [mean_register_latency]
    while {$after > $insertion_target_ns + 0.1 && $cell_index < [llength $trim_cells] - 1} {
        incr cell_index
        $trim_inst swapMaster [[ord::get_db] findMaster [lindex $trim_cells $cell_index]]
        set after [mean_register_latency]
    }
    puts $report [format "dec_clk trim %s: mean %.3f to %.3f ns" [lindex $trim_cells $cell_index] $mean $after]
    set mean $after
}
puts $report [format "dec_clk delay cells added at the pin: %d, mean %.3f ns" $trims $mean]


# PORT BUFFERS

# Timing repair before the ECO removed the buffers of 27 switching ports (run 009's electrical
# check: ahb_haddr[0] reached a nor2 with nothing between). Each input that meets logic other
# than one buffer gets a buffer beside its pin, and each output that a logic cell drives, or
# whose net also feeds the block, gets one too; both are kept from later repair. An output that
# an inverter drives alone counts as buffered (the same check passed the 32 ahb_hrdata outputs,
# which inverters drive). Unread inputs and outputs tied to a constant cell switch never and are
# left.
proc port_buffer_cell {master_name {inverters 0}} {
    if {$inverters && [regexp {__(inv|clkinv)_\d+$} $master_name]} {
        return 1
    }
    return [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master_name]
}
set core [$block getCoreArea]
set inset [expr {10 * [$block getDbUnitsPerMicron]}]
proc beside_port {bterm} {
    upvar core core inset inset
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in {dec_clk hclk}} continue
    set loads {}
    set load_masters {}
    set drivers {}
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[antenna_diode $master_name]} continue
        if {[$iterm isOutputSignal]} {
            lappend drivers $master_name
        } else {
            lappend loads [get_pins [$iterm getName]]
            lappend load_masters $master_name
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1 && [port_buffer_cell [lindex $load_masters 0]]} continue
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads -location [beside_port $bterm] \
            -buffer_name port_in_buf -net_name port_in_buf_net]
    } else {
        if {[llength $drivers] != 1 || [regexp {__conb_\d+$} [lindex $drivers 0]]} continue
        if {[port_buffer_cell [lindex $drivers 0] 1] && [llength $loads] == 0} continue
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_ports $name] -location [beside_port $bterm] \
            -buffer_name port_out_buf -net_name port_out_buf_net]
    }
    lappend port_buffers $buffer
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
puts $report "port buffers added: [llength $port_buffers]"

# Repair here times the nets it makes with no parasitics (EST-0027), only their pin loads, so in
# run 011 it drove routed SRAM data nets from clkbuf_1 cells at up to 6 ns of slew, and in run
# 017's second pass a clkbuf_2 drove 709 um of routed wire at 1.34 ns. A new net can be as long
# as the 600 um cut, which only a buf_4 or larger holds under 1.0 ns, so the buffers of drive 1
# and 2 are kept out of every repair of the stage.
set weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2}
set_dont_use $weak_buffers

# Nets routed before this stage are kept out of repair_design. Its wire-length cut reads only a
# net's shape, and a routed net a little over the cut got one more repeater beside its driver in
# every pass, which shortens nothing (run 024: a chain of eight such buffers within 15 um on the
# read select of a register-file entry, 1.9 ns of the worst setup path). Such nets have their
# extracted parasitics, and the routed-wire repair below buffers those that miss slew or load.
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend routed_nets $net
    }
}
repair_design -max_wire_length $max_wire_um -slew_margin 10 -cap_margin 10
foreach net $routed_nets {
    $net setDoNotTouch 0
}
puts $report "nets kept out of repair_design as routed: [llength $routed_nets]"

# ROUTED-WIRE REPAIR

# repair_design buffers a net by its Steiner estimate, which misses a routed detour. In run 014
# seven signal nets kept slew or load misses through the ECO: three ran 3.3 to 4.8 times their
# pins' half perimeter (net14237: 576 um apart, 2,775 um routed on met1 to met3 round a congested
# stretch, 4.65 kohm and 433 fF, 2.12 ns at the load behind a buf_12), as their guides came from
# the global route with the trunk rule; the others were SRAM nets of 1,100 to 1,300 um with up
# to 39 antenna diodes, and one SRAM read pin loaded with 49 fF against its 27.56 fF. Each signal
# net that still misses its slew or load limit here on the routed parasitics gets a buffer
# beside its driver that takes over every load and diode; the net then loses its wire below,
# so the incremental global route gives it a fresh guide.
report_check_types -max_slew -max_capacitance -violators > $report_dir/${eco_name}_electrical_repaired.txt
set wire_buffers [driver_buffers $report_dir/${eco_name}_electrical_repaired.txt sky130_fd_sc_hd__buf_8 eco_wire_buf]
if {[llength $wire_buffers]} {
    set_dont_touch $wire_buffers
}
puts $report "routed-wire repair: [llength $wire_buffers] nets buffered at the driver"

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
foreach inst $unlocked {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

# The padding only steers new and resized cells away from the tie cells. A cell that keeps its
# place may already abut one (run 022: an antenna diode of the antenna stage), and the final
# placement check would stop on the padding, not on an illegal place, so it is taken off here.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}

foreach net $rewired_nets {
    dict set changed [$net getName] $net
}

# The router keeps wires that no longer meet their pins, so those nets lose theirs.
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The fillers were removed above, so new cells are counted by name.
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts $report "cells added: $added, nets rerouted: [dict size $changed]"
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt
apply_trunk_rule
puts $report "fixed trunk wires restored after the repair: [restore_trunk_wires $saved_trunk_wires $trunk_pins_before]"

# In run 013 the ECO's detailed route stopped in its third pass with DRT-1231 on a pin whose net the ECO
# had not touched (u_ahb_regs.settle[0]_reg/RESET_B). A net whose pin has lost its access point
# loses its wire, and the route runs again, here and in the antenna rounds below. The pin is
# read from the stage's log, since the error carries only its number.
rename detailed_route detailed_route_once
proc detailed_route {args} {
    set block [ord::get_db_block]
    set log_file [file join $::env(FLOW_BUILD) logs $::eco_name.log]
    for {set attempt 1} {$attempt <= 10} {incr attempt} {
        if {![catch {detailed_route_once {*}$args} message]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec tail -n 200 $log_file]]
        if {![string match *DRT-1231* $message] || ![llength $pins]} {
            error $message
        }
        set pin_name [lindex $pins end]
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "DRT-1231 on $pin_name, whose instance is not in the block"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "DRT-1231 on $pin_name, whose net has no wire to remove"
        }
        odb::dbWire_destroy [$net getWire]
        puts "pin $pin_name had no access point: the wire of [$net getName] is removed and the route runs again"
    }
    error "detailed route still stops with DRT-1231 after ten attempts"
}

# Each detailed route is capped at ten passes, as in flow/route.tcl.
set route_passes 10
if {[dict size $changed]} {
    set_thread_count $::env(ROUTE_THREADS)
    puts $report "trunk wires removed before the detailed route: [remove_trunk_wires]"
    detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -verbose 1 -droute_end_iter $route_passes
    route_lost_trunks $report_dir/${eco_name}_drc.rpt $route_passes $report
    antenna_rounds 4 $report_dir/${eco_name}_drc.rpt $route_passes $report
} else {
    # Nothing was routed, so the markers are those of the database read. The next pass and the
    # marker stage read them under this pass's name (run 025's fourth pass changed no net, and
    # its marker stage read a report left in the build folder by run 024).
    file copy -force $report_dir/[file rootname [file tail $::env(ROUTE_ODB)]]_drc.rpt $report_dir/${eco_name}_drc.rpt
}
check_antennas -report_file $report_dir/${eco_name}_antennas.txt

# FILL

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# global_connect skips cells marked do-not-touch (ODB-0383), which left run 010's port buffers
# with their supply pins unconnected; repair is over, so the mark comes off first.
if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
}
if {[llength $wire_buffers]} {
    unset_dont_touch $wire_buffers
}
global_connect
check_placement -verbose

write_db $::env(ECO_ODB)
write_def [file rootname $::env(ECO_ODB)].def

# PARASITICS

set spef_corners [list $::env(SLOW_CORNER) max $::env(TYPICAL_CORNER) nom $::env(FAST_CORNER) min]
define_process_corner -ext_model_index 0 X
foreach {corner rc} $spef_corners {
    extract_parasitics -ext_model_file [format $::env(RCX_RULES) $rc]
    write_spef [file rootname $::env(ECO_ODB)]_$corner.spef
}
foreach corner [list $::env(SLOW_CORNER) $::env(FAST_CORNER)] {
    read_spef -corner $corner [file rootname $::env(ECO_ODB)]_$corner.spef
}

# REPORTS

puts $report [slack_line "after"]
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/${eco_name}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report_dir/${eco_name}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_name}_electrical.txt
