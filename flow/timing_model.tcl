# Only the aged corner is loaded: with several corners in one session, a timing model takes
# the slow corner's clock-to-output at the fast one too.
set_thread_count $::env(FLOW_THREADS)
read_liberty $::env(SLOW_LIB)
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $macro_lib
}

set final_dir $::env(FINAL_DIR)
set name $::env(DESIGN)
read_db $final_dir/$name.odb
read_spef $final_dir/${name}_$::env(SLOW_CORNER).spef

# The model leaves the input drive to the chip: a driving cell in the SDC would be counted into
# every arc, so it is dropped while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${name}_$::env(SLOW_CORNER) -cell_name $name \
    $final_dir/${name}_$::env(SLOW_CORNER).lib
