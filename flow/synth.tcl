yosys -import
package require json

set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# LIBRARIES

set cell_lib $::env(SLOW_LIB)
read_liberty -lib $cell_lib
foreach macro_lib $::env(MACRO_LIBS) {
    read_liberty -lib $macro_lib
}

# ELABORATION

read_slang --top $top --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top

# ARRAYS AS REGISTERS

# The generic script's memory_share merged the loader's stage array (88 words of 7 bits) into 44
# words of 14 bits, so that its registers took names (stage[i][0..13]) that denote other bits of
# the RTL. Sign-off's comparison with the RTL paired them by name and found 614 registers whose
# next states differ (run 009). Arrays become registers here, word for word, before anything can
# widen them.
yosys proc
flatten
memory -nowiden

# GENERIC SYNTHESIS

# The Kogge-Stone carry map keeps the lanes' adders shallow at the aged slow corner. State
# registers keep the RTL's encoding and names (-nofsm): run 009's recoded sub_rows registers had
# no partner in the RTL.
synth -top $top -flatten -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# READABLE REGISTER NAMES

splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# FLIP-FLOPS

# Enable flip-flops are barred so that every register has a plain scan twin (sdf*) for the scan swap.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

# LOGIC MAPPING

setundef -zero
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constraint "set_load 5.0"
close $constraint

# Delay-oriented mapping: the aged slow corner leaves little slack in a 12.82 ns cycle.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $cell_lib -constr $constraint_file -D 12820 {*}$dont_use_args

# NETLIST CLEAN-UP

splitnets
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert -mapped

# OUTPUTS

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.synth.v
set stat_args [list -liberty $cell_lib]
foreach macro_lib $::env(MACRO_LIBS) {
    lappend stat_args -liberty $macro_lib
}
tee -q -o $out_dir/stat.txt stat {*}$stat_args
tee -q -o $out_dir/stat.json stat -json -liberty $cell_lib

# CELL COUNT

set stat_file [open $out_dir/stat.json]
set stat [json::json2dict [read $stat_file]]
close $stat_file
set counts [dict get $stat design num_cells_by_type]
set all_cells 0
set buffers_and_ties 0
set flip_flops 0
foreach {type count} $counts {
    incr all_cells $count
    if {[string match sky130_sram_* $type]} {
        incr all_cells -$count
    } elseif {[regexp {__(buf|clkbuf|conb)_} $type]} {
        incr buffers_and_ties $count
    }
    if {[regexp {__df} $type]} {
        incr flip_flops $count
    }
}
set report [open $out_dir/cells.txt w]
puts $report "synth_cells $all_cells"
puts $report "buffers_and_ties $buffers_and_ties"
puts $report "logic_cells [expr {$all_cells - $buffers_and_ties}]"
puts $report "flip_flops $flip_flops"
puts $report "cell_area_um2 [dict get $stat design area]"
close $report
