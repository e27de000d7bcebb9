set_thread_count $::env(FLOW_THREADS)

# CORNERS

set slow_corner $::env(SLOW_CORNER)
set fast_corner $::env(FAST_CORNER)
define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $::env(SLOW_LIB)
read_liberty -corner $fast_corner $::env(FAST_LIB)
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner $slow_corner $macro_lib
}
foreach macro_lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner $fast_corner $macro_lib
}

# OUTPUT FOLDERS

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
