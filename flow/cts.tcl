source flow/setup.tcl
source flow/backend_common.tcl
read_db $::env(PLACE_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING SETUP

read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# TREE GEOMETRY

set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set pin_inverter_master [$db findMaster sky130_fd_sc_hd__clkinv_8]
set wire_pf_per_um 0.22e-3
set leaf_load_pf 0.07
# A clock-gate copy (sky130_fd_sc_hd__sdlclkp_4) reaches 150 ps at typical only below about
# 0.045 pF (its Liberty table: 164 ps at 0.052 pF), and routed leaf nets carried about 1.3 times
# the estimate below: with 0.07 pF, run 009's copies drove up to 0.09 pF and 265 ps at typical on
# 5,722 register clock pins. Their clusters are therefore held to half a clock buffer's load.
set gate_load_pf 0.035
set trunk_load_pf 0.42
set leaf_fanout 40
set trunk_fanout 24
set pull_um 900.0

# Places a buffer may not take: the macros with their pin channels, and the keep-out
set no_go {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend no_go [list [expr {[$box xMin] - 8 * $dbu}] [expr {[$box yMin] - 8 * $dbu}] \
                           [expr {[$box xMax] + 8 * $dbu}] [expr {[$box yMax] + 8 * $dbu}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend no_go [list [expr {[$box xMin] - 8 * $dbu}] [expr {[$box yMin] - 8 * $dbu}] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc legal_point {x y} {
    global no_go core dbu
    set margin [expr {10 * $dbu}]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    foreach box $no_go {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                       [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# An item is a load that a tree buffer drives: {iterm x y capacitance}.
proc pin_capacitance {iterm} {
    global pin_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists pin_caps($key)]} {
        set pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $pin_caps($key)
}

proc item_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y [pin_capacitance $iterm]]
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# Pin capacitance and a Steiner estimate of the wire from a driver at (x, y)
proc load_pf {items x y} {
    global dbu wire_pf_per_um
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    set pins 0.0
    foreach item $items {
        lassign $item iterm item_x item_y capacitance
        set x0 [expr {min($x0, $item_x)}]
        set x1 [expr {max($x1, $item_x)}]
        set y0 [expr {min($y0, $item_y)}]
        set y1 [expr {max($y1, $item_y)}]
        set pins [expr {$pins + $capacitance}]
    }
    set width [expr {double($x1 - $x0) / $dbu}]
    set height [expr {double($y1 - $y0) / $dbu}]
    set count [expr {[llength $items] + 1}]
    set wire [expr {max($width + $height, 0.75 * sqrt($count * $width * $height))}]
    return [expr {$pins + $wire * $wire_pf_per_um}]
}

proc bisect {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Position along a Hilbert curve over the core, so that neighbours in the order are near
proc curve_index {x y} {
    global core
    set side 1024
    set x [expr {int(double($x - [$core xMin]) / ([$core dx] + 1) * $side)}]
    set y [expr {int(double($y - [$core yMin]) / ([$core dy] + 1) * $side)}]
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Groups that one driver at the group's centroid can drive. Many loads are packed in curve
# order; a few, as near the top of a tree, are merged pairwise, cheapest merge first.
proc clusters {items max_load max_fanout} {
    if {[llength $items] > 64} {
        set keyed [lmap item $items {list [curve_index [lindex $item 1] [lindex $item 2]] $item}]
        set groups {}
        set group {}
        foreach entry [lsort -integer -index 0 $keyed] {
            set candidate [concat $group [list [lindex $entry 1]]]
            lassign [centroid $candidate] x y
            if {[llength $group] && ([llength $candidate] > $max_fanout || [load_pf $candidate $x $y] > $max_load)} {
                lappend groups $group
                set group [list [lindex $entry 1]]
            } else {
                set group $candidate
            }
        }
        lappend groups $group
        return $groups
    }
    set groups [lmap item $items {list $item}]
    while 1 {
        set best {}
        for {set i 0} {$i < [llength $groups]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
                set candidate [concat [lindex $groups $i] [lindex $groups $j]]
                if {[llength $candidate] > $max_fanout} continue
                lassign [centroid $candidate] x y
                set load [load_pf $candidate $x $y]
                if {$load <= $max_load && ($best eq "" || $load < [lindex $best 0])} {
                    set best [list $load $i $j]
                }
            }
        }
        if {$best eq ""} {
            return $groups
        }
        lassign $best load i j
        set merged [concat [lindex $groups $i] [lindex $groups $j]]
        set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
    }
}

proc add_driver {name master x y items} {
    global block
    lassign [legal_point $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    $output connect $net
    return [item_of [$inst findITerm A]]
}

# A binary tree of inverters, each at the centroid of the loads below it. The loads are halved,
# along the longer side, as often as it takes for every group to suit one inverter, so that
# every branch has as many inverters. The first split has no node: its halves are fed from the
# pin. Returns the input items of the top nodes and the depth.
proc build_trunk {prefix items} {
    global trunk_load_pf trunk_fanout
    set groups [list $items]
    set depth 0
    while 1 {
        set fits 1
        foreach group $groups {
            lassign [centroid $group] x y
            if {[llength $group] > $trunk_fanout || [load_pf $group $x $y] > $trunk_load_pf} {
                set fits 0
                break
            }
        }
        if {$fits} break
        set groups [concat {*}[lmap group $groups {bisect $group}]]
        incr depth
    }
    if {$depth == 0} {
        return [list [list [trunk_node $prefix $items 0 1]] 1]
    }
    set tops [lmap half [bisect $items] {trunk_node $prefix $half [expr {$depth - 1}] 1}]
    return [list $tops $depth]
}

proc trunk_node {prefix items depth level} {
    global inverter_master trunk_count
    lassign [centroid $items] x y
    if {$depth > 0} {
        set items [lmap half [bisect $items] {trunk_node $prefix $half [expr {$depth - 1}] [expr {$level + 1}]}]
    }
    return [add_driver ${prefix}_${level}_[incr trunk_count($prefix,$level)] $inverter_master $x $y $items]
}

# Repeaters from a point to a load, at most pull_um apart; returns the first and their count
proc spine {prefix from_x from_y item master} {
    global pull_um dbu
    lassign $item iterm to_x to_y
    set distance [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
    set count [expr {max(0, int(ceil($distance / $pull_um)) - 1)}]
    for {set step $count} {$step >= 1} {incr step -1} {
        set x [expr {round($from_x + ($to_x - $from_x) * double($step) / ($count + 1))}]
        set y [expr {round($from_y + ($to_y - $from_y) * double($step) / ($count + 1))}]
        set item [add_driver ${prefix}_$step $master $x $y [list $item]]
    }
    return [list $item $count]
}

# LEAF DRIVERS

# Every register and SRAM clock pin hangs on a leaf driver: a buffer, or for gated registers a
# clock gate. A sky130_fd_sc_hd__sdlclkp_4 drives only about 0.07 pF within the clock transition
# limit at the aged corner, far less than its lane group's registers, which the placer spreads
# over the register file. Each gate is therefore split into copies that share its enable and
# scan enable, one for each cluster of its registers, so that every gated net is a leaf net.
set branches {}
set gate_copies 0
foreach inst [$block getInsts] {
    if {![clock_gate [[$inst getMaster] getName]]} continue
    set master [$inst getMaster]
    set output_net [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        item_of $iterm
    }]
    set index 0
    foreach group [clusters $sinks $gate_load_pf $leaf_fanout] {
        set gate $inst
        if {$index > 0} {
            set gate [odb::dbInst_create $block $master "[$inst getName]_$index"]
            foreach pin {GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output_net getName]_$index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            incr gate_copies
        }
        lassign [legal_point {*}[centroid $group]] x y
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
        dict lappend branches dec_clk [item_of [$gate findITerm CLK]]
        incr index
    }
}
puts "clock gates split into $gate_copies more copies"

foreach clock {dec_clk hclk} {
    set sinks {}
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[clock_gate [[[$iterm getInst] getMaster] getName]]} continue
        lappend sinks [item_of $iterm]
    }
    set index 0
    foreach group [clusters $sinks $leaf_load_pf $leaf_fanout] {
        lassign [centroid $group] x y
        dict lappend branches $clock [add_driver ${clock}_leaf_[incr index] $buffer_master $x $y $group]
    }
}

# TRUNKS

foreach clock {dec_clk hclk} {
    set port_net [[$block findBTerm $clock] getNet]
    lassign [build_trunk ${clock}_trunk [dict get $branches $clock]] tops depth

    # Each top node gets its own spine of inverters from the pin, so that no branch runs out to
    # a central root and back. A spine whose count differs in parity from the first gets one more
    # inverter. Beside the pin, one inverter drives the spines, and the pin drives it through a
    # buffer, or through an inverter where the count is odd. The pin's driver is small
    # (sky130_fd_sc_hd__buf_2), so that inverter is an x8.
    set pin_box [[$block findBTerm $clock] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {[$core yMin] + 4 * $dbu}]
    set starts {}
    set parity {}
    set index 0
    foreach top $tops {
        lassign [spine ${clock}_spine_[incr index] $pin_x $pin_y $top $inverter_master] start count
        if {$parity eq ""} {
            set parity [expr {$count % 2}]
        } elseif {$count % 2 != $parity} {
            set start [add_driver ${clock}_spine_${index}_0 $inverter_master $pin_x $pin_y [list $start]]
        }
        lappend starts $start
    }
    set splitter [add_driver ${clock}_split $inverter_master $pin_x $pin_y $starts]
    set inversions [expr {$depth + $parity + 1}]
    set pin_master [expr {$inversions % 2 ? $pin_inverter_master : $buffer_master}]
    incr inversions [expr {$inversions % 2}]
    set pin_driver [add_driver ${clock}_pin $pin_master $pin_x $pin_y [list $splitter]]
    [lindex $pin_driver 0] connect $port_net
    puts "$clock: [llength [dict get $branches $clock]] leaf drivers, trunk depth $depth, $inversions inverters"
}

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# BALANCE

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_corner $::env(SLOW_CORNER)
set insertion_target_ns 3.5
set skew_goal_ns 0.30

# Each leaf driver's clock pins, with their latencies
proc branch_latencies {items corner} {
    sta::worst_slack -max
    set result {}
    foreach item $items {
        set driver [[lindex $item 0] getInst]
        set output [$driver findITerm [expr {[clock_gate [[$driver getMaster] getName]] ? "GCLK" : "X"}]]
        set latencies {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend latencies [list [sink_latency $iterm $corner] [[[$iterm getInst] getMaster] isBlock]]
        }
        lappend result $latencies
    }
    return $result
}

# Mean over the registers, and spread over registers and SRAMs
proc latency_summary {branch_latencies} {
    set sum 0.0
    set count 0
    set all {}
    foreach latencies $branch_latencies {
        foreach entry $latencies {
            lassign $entry latency macro
            lappend all $latency
            if {!$macro} {
                set sum [expr {$sum + $latency}]
                incr count
            }
        }
    }
    return [list [expr {$sum / $count}] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Delay cells with their delay at the aged corner into a light load
set pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.90
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.38
    sky130_fd_sc_hd__clkbuf_2 0.22
}

# Inserts delay cells ahead of an item; returns their count and nominal delay
proc pad {item delay prefix} {
    global pad_cells db
    set count 0
    set added 0.0
    foreach {name cell_delay} $pad_cells {
        while {$delay - $added >= $cell_delay - 0.08} {
            set net [[lindex $item 0] getNet]
            lassign $item iterm x y
            set item [add_driver ${prefix}_[incr count] [$db findMaster $name] $x $y [list $item]]
            [lindex $item 0] connect $net
            set added [expr {$added + $cell_delay}]
        }
    }
    return [list $count $added]
}

# Early branches are delayed to a common latency, chosen so that the registers' mean meets the
# insertion target where the spread allows it. The delay cells go right ahead of each leaf
# driver: higher up, they would change the load and so the delay of the branches beside them.
set branch_items [dict get $branches dec_clk]
for {set round 1} {$round <= 2} {incr round} {
    set measured [branch_latencies $branch_items $slow_corner]
    lassign [latency_summary $measured] mean spread
    set means [lmap latencies $measured {
        tcl::mathop::/ [tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] [llength $latencies]
    }]
    set latest [tcl::mathfunc::max {*}$means]
    set low [tcl::mathfunc::min {*}$means]
    set high $latest
    for {set step 0} {$step < 30} {incr step} {
        set common [expr {($low + $high) / 2.0}]
        set sum 0.0
        set count 0
        foreach latencies $measured branch_mean $means {
            set shift [expr {max(0.0, $common - $branch_mean)}]
            foreach entry $latencies {
                if {[lindex $entry 1]} continue
                set sum [expr {$sum + [lindex $entry 0] + $shift}]
                incr count
            }
        }
        if {$sum / $count > $insertion_target_ns} {
            set high $common
        } else {
            set low $common
        }
    }
    set common [expr {max($common, $latest - $skew_goal_ns)}]
    set pads 0
    set index 0
    foreach item $branch_items branch_mean $means {
        incr pads [lindex [pad $item [expr {$common - $branch_mean}] dec_clk_pad_${round}_[incr index]] 0]
    }
    puts [format "balance round %d: mean %.3f ns, spread %.3f ns, common latency %.3f ns, %d delay cells" \
        $round $mean $spread $common $pads]
    estimate_parasitics -placement
}

# INSERTION DELAY

# A mean short of the target is made up by delay cells beside the pin, ahead of the spine.
set measured [branch_latencies $branch_items $slow_corner]
lassign [latency_summary $measured] mean spread
set chain_item [item_of [[$block findInst dec_clk_split] findITerm A]]
set chain [lindex [pad $chain_item [expr {$insertion_target_ns - $mean}] dec_clk_delay] 0]
estimate_parasitics -placement
set measured [branch_latencies $branch_items $slow_corner]
lassign [latency_summary $measured] mean spread
puts [format "dec_clk at %s: %d delay cells at the pin, mean latency %.3f ns, spread %.3f ns" \
    $slow_corner $chain $mean $spread]

global_connect
detailed_placement
write_db $::env(FLOW_BUILD)/5_1_tree.odb

# TIMING REPAIR

# The port budgets now follow the mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set fast_corner $::env(FAST_CORNER)
set report [open $report_dir/5_cts_timing.txt w]
puts $report "placement parasitics, propagated clocks, OCV derates and uncertainty from the SDC, scan controls free"
foreach corner [list $slow_corner $fast_corner] {
    puts $report "setup_wns_ns $corner [format %.3f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_ns $corner [format %.3f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_wns_ns $corner [format %.3f [sta::worst_slack -min -corner $corner]]"
}
set measured [branch_latencies $branch_items $slow_corner]
lassign [latency_summary $measured] mean spread
puts $report [format "dec_clk_mean_latency_ns %s %.3f" $slow_corner $mean]
puts $report [format "dec_clk_latency_spread_ns %s %.3f" $slow_corner $spread]
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/5_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report_dir/5_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.txt
report_design_area > $report_dir/5_cts_area.txt

write_db $::env(CTS_ODB)
