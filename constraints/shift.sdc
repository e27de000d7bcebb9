# MODE

# Shift mode holds the scan controls high, so every clock gate is open, the scan flip-flops
# take their scan inputs and the synchronized resets follow the reset ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# CLOCKS

create_clock -name dec_clk -period 40.0 [get_ports dec_clk]
set_clock_uncertainty -setup 0.4 [get_clocks dec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dec_clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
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
set outside_share [expr {0.4 * 40.0}]

# dec_clk ports and chains 0 to 38
set dec_clk_ports {iss_valid iss_ready iss_instr[*] iss_opa[*] iss_opb[*] res_valid res_ready res_data[*]
                   llr_valid llr_ready llr_data[*] hd_valid hd_ready hd_data[*] hd_last}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend dec_clk_ports [format {scan_in[%d]} $chain] [format {scan_out[%d]} $chain]
}
set dec_clk_inputs [get_ports $dec_clk_ports -filter "direction == input"]
set dec_clk_outputs [get_ports $dec_clk_ports -filter "direction == output"]
set_input_delay {*}$dec_clk_outside -max $outside_share $dec_clk_inputs
set_input_delay {*}$dec_clk_outside -min 0.0 $dec_clk_inputs
set_output_delay {*}$dec_clk_outside -max $outside_share $dec_clk_outputs
set_output_delay {*}$dec_clk_outside -min 0.0 $dec_clk_outputs

# hclk ports and chain 39
set hclk_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_in[39] scan_out[39]}
set hclk_inputs [get_ports $hclk_ports -filter "direction == input"]
set hclk_outputs [get_ports $hclk_ports -filter "direction == output"]
set_input_delay {*}$hclk_outside -max $outside_share $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $outside_share $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# RESETS

# Shift mode holds both resets inactive, as the scan protocol does, so no reset path is timed
# while the chains shift. Functional mode times them.
set_case_analysis 1 [get_ports dec_rst_n]
set_case_analysis 1 [get_ports hresetn]


# CLOCK CROSSINGS

# hclk and dec_clk are asynchronous. Every crossing ends in a two-flop synchronizer or is held
# data behind a synchronized request, so its delay is bounded by one dec_clk period and its hold
# check is removed.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dec_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dec_clk]
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks hclk]
