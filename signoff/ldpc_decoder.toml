include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ldpc_decoder.synth.v"
odb = "build/flow/final/ldpc_decoder.odb"
gds = "build/flow/final/ldpc_decoder.gds"

# AGED CORNER
[[corner]]
name = "ss_100C_1v60_aged"
lib = "build/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The flow's copies of the SRAM LEFs give each input pin an antenna gate area, which the
# kit's LEFs lack, so that antenna repair protects the macro pins. The SRAMs have a typical
# view only; the aged and fast views are that view scaled by the kit's cell delay ratio to
# typical at the corner (flow/sram_liberty.py), and their figures are estimates.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { ss_100C_1v60_aged = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_aged.lib", tt_025C_1v80 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", ff_n40C_1v95 = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { ss_100C_1v60_aged = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60_aged.lib", tt_025C_1v80 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", ff_n40C_1v95 = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns transition limit on address and mask pins is met by no cell; the SDC's 1.0 ns limit holds there"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["iss_instr[0]", "iss_instr[1]", "iss_instr[2]", "iss_instr[3]", "iss_instr[4]", "iss_instr[5]", "iss_instr[6]", "iss_instr[7]", "iss_instr[8]", "iss_instr[9]", "iss_instr[10]", "iss_instr[11]", "iss_instr[15]", "iss_instr[16]", "iss_instr[17]", "iss_instr[18]", "iss_instr[19]", "iss_instr[20]", "iss_instr[21]", "iss_instr[22]", "iss_instr[23]", "iss_instr[24]", "iss_instr[25]", "iss_instr[26]", "iss_instr[27]", "iss_instr[28]", "iss_instr[29]", "iss_instr[30]", "iss_instr[31]"]
reason = "only funct3 (bits 14:12) of the instruction word is decoded; the core routes only this block's custom opcode here"

[[allow]]
what = "unread_input"
names = ["iss_opa[7]", "iss_opa[14]", "iss_opa[15]", "iss_opa[25]", "iss_opa[26]", "iss_opa[27]", "iss_opa[28]", "iss_opa[29]", "iss_opa[30]", "iss_opa[31]", "iss_opb[3]", "iss_opb[6]", "iss_opb[7]", "iss_opb[10]", "iss_opb[11]", "iss_opb[12]", "iss_opb[13]", "iss_opb[14]", "iss_opb[15]", "iss_opb[16]", "iss_opb[17]", "iss_opb[18]", "iss_opb[19]", "iss_opb[20]", "iss_opb[21]", "iss_opb[22]", "iss_opb[23]", "iss_opb[24]", "iss_opb[25]", "iss_opb[26]", "iss_opb[27]", "iss_opb[28]", "iss_opb[29]", "iss_opb[30]", "iss_opb[31]"]
reason = "operand bits that no instruction defines (doc/specification.rst, Instructions)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_hsize", "ahb_htrans[0]"]
reason = "CONFIG is the only writable register and uses bits 1:0 and 6:4; only word transfers are supported, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "res_data[17]", "res_data[18]", "res_data[19]", "res_data[20]", "res_data[21]", "res_data[22]", "res_data[23]", "res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]"]
reason = "the slave always answers OKAY, and result bits 29:17 are defined as 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["bridge_ack_reg", "bridge_req_reg", "bridge_offline_reg", "bridge_offline_seen_reg"]
reason = "request and acknowledge of the four-phase register bridge, and the offline flag and its acknowledgement of the bridge's reset handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_h_reset_on_dec.released_reg", "u_h_reset_on_dec.u_sync.stage1_reg"]
reason = "in the dec_clk domain the fabric reset reaches only the peer reset synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn is released synchronously to hclk, as AHB defines it, and resets the AHB slave directly; its release is timed there by recovery and removal checks with the AHB input budget"

[[crossing]]
scheme = "reset"
from = ["dec_rst_n"]
to = ["u_dec_reset.released_reg", "u_dec_reset.u_sync.stage1_reg"]
reason = "the raw decoder reset reaches only its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge_ack_rdata[*]_reg"]
to = ["ahb_hrdata[*]_reg"]
reason = "read data held by the dec_clk side while the acknowledge is high; hclk loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bridge_req_wdata[*]_reg", "bridge_req_write_reg", "bridge_req_index[*]_reg"]
reason = "write data, direction and register index held by the hclk side while the request is high; dec_clk uses them only after the synchronized request"
