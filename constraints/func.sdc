# MODE

# Functional mode holds the scan controls low, so clock gates follow their enables and
# synchronized resets come from the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# CLOCKS

create_clock -name dec_clk -period 12.82 [get_ports dec_clk]
set_clock_uncertainty -setup 0.4 [get_clocks dec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dec_clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ENVIRONMENT

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# OCV DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set dec_clk_outside [at_mean_arrival dec_clk]
set hclk_outside [at_mean_arrival hclk]

# Issue and result
set issue_inputs [get_ports {iss_valid iss_instr[*] iss_opa[*] iss_opb[*] res_ready}]
set issue_outputs [get_ports {iss_ready res_valid res_data[*]}]
set_input_delay {*}$dec_clk_outside -max 5.8 $issue_inputs
set_input_delay {*}$dec_clk_outside -min 0.0 $issue_inputs
set_output_delay {*}$dec_clk_outside -max 5.8 $issue_outputs
set_output_delay {*}$dec_clk_outside -min 0.0 $issue_outputs

# LLR stream
set llr_inputs [get_ports {llr_valid llr_data[*]}]
set llr_outputs [get_ports llr_ready]
set_input_delay {*}$dec_clk_outside -max 6.4 $llr_inputs
set_input_delay {*}$dec_clk_outside -min 0.0 $llr_inputs
set_output_delay {*}$dec_clk_outside -max 6.4 $llr_outputs
set_output_delay {*}$dec_clk_outside -min 0.0 $llr_outputs

# Hard-decision stream
set hd_inputs [get_ports hd_ready]
set hd_outputs [get_ports {hd_valid hd_data[*] hd_last}]
set_input_delay {*}$dec_clk_outside -max 5.1 $hd_inputs
set_input_delay {*}$dec_clk_outside -min 0.0 $hd_inputs
set_output_delay {*}$dec_clk_outside -max 5.1 $hd_outputs
set_output_delay {*}$dec_clk_outside -min 0.0 $hd_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan chains, 40% of the period of each chain's clock
set dec_clk_scan_inputs {}
set dec_clk_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend dec_clk_scan_inputs [format {scan_in[%d]} $chain]
    lappend dec_clk_scan_outputs [format {scan_out[%d]} $chain]
}
set dec_clk_scan_inputs [get_ports $dec_clk_scan_inputs]
set dec_clk_scan_outputs [get_ports $dec_clk_scan_outputs]
set_input_delay {*}$dec_clk_outside -max [expr {0.4 * 12.82}] $dec_clk_scan_inputs
set_input_delay {*}$dec_clk_outside -min 0.0 $dec_clk_scan_inputs
set_output_delay {*}$dec_clk_outside -max [expr {0.4 * 12.82}] $dec_clk_scan_outputs
set_output_delay {*}$dec_clk_outside -min 0.0 $dec_clk_scan_outputs
set_input_delay {*}$hclk_outside -max [expr {0.4 * 20.0}] [get_ports {scan_in[39]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[39]}]
set_output_delay {*}$hclk_outside -max [expr {0.4 * 20.0}] [get_ports {scan_out[39]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[39]}]

# RESETS

# dec_rst_n is asynchronous and reaches only the reset synchronizers (and, in scan mode, the
# flip-flops they release). Its paths are bounded by one dec_clk period, not timed against a
# clock edge, and carry no hold check.
set_max_delay 12.82 -ignore_clock_latency -from [get_ports dec_rst_n]
set_false_path -hold -from [get_ports dec_rst_n]

# hresetn is released synchronously to hclk, as AHB defines it, and resets the AHB slave
# directly, so its release is timed there (recovery and removal) with the AHB budget. Its path
# to the dec_clk domain's peer reset synchronizer is an hclk to dec_clk crossing below.
set_input_delay {*}$hclk_outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# CLOCK CROSSINGS

# hclk and dec_clk are asynchronous. Every crossing ends in a two-flop synchronizer or is held
# data behind a synchronized request, so its delay is bounded by one dec_clk period and its hold
# check is removed.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dec_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dec_clk]
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks hclk]
