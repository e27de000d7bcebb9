# Completion of run 010's ECO stage (one-off, kept as the record of what was run).
# The stage's script was edited while it ran; it wrote 7_eco.odb and 7_eco.def and then stopped
# in its extraction (STA-0341, incomplete command at end of file). Its global_connect had also
# skipped the port buffers, which carried a do-not-touch mark (ODB-0383). This script takes the
# mark off, connects their supply pins, writes the database again and runs the stage's
# extraction and reports as flow/eco.tcl does. flow/eco.tcl now does both in the stage itself.
source flow/setup.tcl
source flow/backend_common.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set marked 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr marked
    }
}
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "do-not-touch marks taken off: $marked, supply pins left unconnected: $unconnected"
if {$unconnected} {
    error "supply pins left unconnected: $unconnected"
}
write_db $::env(ECO_ODB)
write_def [file rootname $::env(ECO_ODB)].def
proc slack_line {label} {
    set line $label
    foreach corner [list $::env(SLOW_CORNER) $::env(FAST_CORNER)] {
        append line [format " | %s setup %.3f hold %.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    return $line
}
set report [open $report_dir/7_eco.txt a]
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
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/7_eco_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report_dir/7_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_eco_electrical.txt
