source flow/setup.tcl

# TRUNK PATCHES

# The patches that showed the detailed router each fixed trunk wire's real width come off first
# (flow/trunk_wires.py): they repeat metal that the wire already draws.
set unpatched_odb $::env(FLOW_BUILD)/8_0_unpatched.odb
exec openroad -python -no_init -exit flow/trunk_wires.py STRIP $::env(ECO_ODB) $unpatched_odb >@ stdout 2>@ stderr

# DRAWN STUBS

# One-point paths of the clock nets get a length first, so that the GDS and every reader of the
# database draw their metal (flow/wire_stubs.py says why); the script fails if any is left.
set stub_odb $::env(FLOW_BUILD)/8_stubs.odb
exec openroad -python -no_init -exit flow/wire_stubs.py $unpatched_odb $stub_odb \
    $::env(FLOW_BUILD)/reports/8_wire_stubs.txt >@ stdout 2>@ stderr
read_db $stub_odb

set final_dir $::env(FINAL_DIR)
set name $::env(DESIGN)
file mkdir $final_dir

# DATABASE AND DEF

write_db $final_dir/$name.odb
write_def $final_dir/$name.def

# NETLIST

# Fill and tap cells have no logic and are left out; antenna diodes stay.
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $final_dir/$name.v

# PARASITICS

define_process_corner -ext_model_index 0 X
foreach {corner rc} [list $::env(SLOW_CORNER) max $::env(TYPICAL_CORNER) nom $::env(FAST_CORNER) min] {
    extract_parasitics -ext_model_file [format $::env(RCX_RULES) $rc]
    write_spef $final_dir/${name}_$corner.spef
}

# CONSTRAINTS

foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $final_dir/${name}_$mode.sdc
}
