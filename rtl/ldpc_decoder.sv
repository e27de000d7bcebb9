// Layered offset min-sum LDPC decoder for the IEEE 802.11 codes at lifting factors 27, 54 and 81.
module ldpc_decoder #(parameter int RF_DEPTH = 22) (
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [31:0] iss_instr,
  input  logic [31:0] iss_opa,
  input  logic [31:0] iss_opb,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [55:0] llr_data,
  output logic        hd_valid,
  input  logic        hd_ready,
  output logic [31:0] hd_data,
  output logic        hd_last,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // RESETS
  logic dec_reset_n;
  logic h_reset_on_dec_n;

  ldpc_reset_sync u_dec_reset (
    .clk        (dec_clk),
    .rst_n      (dec_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (dec_reset_n)
  );

  // hresetn is released synchronously to hclk, so the AHB slave takes it directly and can
  // capture an address phase in the first cycle after its release. The peer synchronizer holds
  // the fabric reset for two dec_clk edges after release, so a short reset still reaches the
  // level synchronizer behind it. The decoder reset reaches the hclk side only as the bridge's
  // offline flag.
  ldpc_reset_sync u_h_reset_on_dec (
    .clk        (dec_clk),
    .rst_n      (hresetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (h_reset_on_dec_n)
  );

  // SCAN
  // The chains are stitched after synthesis, so scan_in has no load in RTL.
  logic [39:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 40'd0;

  // CONFIGURATION AND REGISTER BRIDGE
  logic [1:0]  lifting;
  logic [2:0]  offset;
  logic        bridge_offline;
  logic        bridge_offline_seen;
  logic        bridge_req;
  logic        bridge_req_write;
  logic [2:0]  bridge_req_index;
  logic [31:0] bridge_req_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_ack_rdata;
  logic [2:0]  buffer0_state;
  logic [2:0]  buffer1_state;
  logic        codeword_open;
  logic        result_event;
  logic [31:0] result_word;

  ldpc_ahb_regs u_ahb_regs (
    .clk           (hclk),
    .rst_n         (hresetn),
    .peer_offline  (bridge_offline),
    .offline_seen  (bridge_offline_seen),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .req           (bridge_req),
    .req_write     (bridge_req_write),
    .req_index     (bridge_req_index),
    .req_wdata     (bridge_req_wdata),
    .ack           (bridge_ack),
    .ack_rdata     (bridge_ack_rdata)
  );

  ldpc_dec_regs u_dec_regs (
    .clk            (dec_clk),
    .rst_n          (dec_reset_n),
    .peer_in_reset  (!h_reset_on_dec_n),
    .offline        (bridge_offline),
    .offline_seen   (bridge_offline_seen),
    .req            (bridge_req),
    .req_write      (bridge_req_write),
    .req_index      (bridge_req_index),
    .req_wdata      (bridge_req_wdata),
    .ack            (bridge_ack),
    .ack_rdata      (bridge_ack_rdata),
    .lifting        (lifting),
    .offset         (offset),
    .buffer0_state  (buffer0_state),
    .buffer1_state  (buffer1_state),
    .codeword_open  (codeword_open),
    .result_waiting (res_valid),
    .result_event   (result_event),
    .result_word    (result_word)
  );

  // CODEWORD BUFFERS
  logic       load_free;
  logic       load_buffer;
  logic       load_take;
  logic       load_done;
  logic       decode_full;
  logic       decode_buffer;
  logic       decode_start;
  logic [4:0] start_info_columns;
  logic [5:0] start_passes;
  logic       decode_finish;
  logic       finish_buffer;
  logic       unload_ready;
  logic       unload_buffer;
  logic [4:0] unload_info_columns;
  logic       unload_take;
  logic       unload_done;
  logic [1:0] load_lifting;
  logic [3:0] buffer_liftings;
  logic [2:0] load_offset;
  logic [5:0] buffer_offsets;
  logic [1:0] unload_lifting;

  ldpc_buffers u_buffers (
    .clk                 (dec_clk),
    .rst_n               (dec_reset_n),
    .load_free           (load_free),
    .load_buffer         (load_buffer),
    .load_take           (load_take),
    .load_done           (load_done),
    .load_lifting        (load_lifting),
    .load_offset         (load_offset),
    .decode_full         (decode_full),
    .decode_buffer       (decode_buffer),
    .decode_start        (decode_start),
    .start_info_columns  (start_info_columns),
    .decode_finish       (decode_finish),
    .finish_buffer       (finish_buffer),
    .unload_ready        (unload_ready),
    .unload_buffer       (unload_buffer),
    .unload_info_columns (unload_info_columns),
    .unload_lifting      (unload_lifting),
    .buffer_liftings     (buffer_liftings),
    .buffer_offsets      (buffer_offsets),
    .unload_take         (unload_take),
    .unload_done         (unload_done),
    .buffer0_state       (buffer0_state),
    .buffer1_state       (buffer1_state)
  );

  // ISSUE
  logic        rd_issue;
  logic [7:0]  rd_row;
  logic        rd_msg_en;
  logic [8:0]  rd_msg_row;
  logic [4:0]  rd_rotation;
  logic [4:0]  rd_entry;
  logic [1:0]  rd_subrow;
  logic        rd_first;
  logic        rd_set;
  logic        rd_pass_last;
  logic        rd_zero;
  logic [1:0]  stopped;
  logic [31:0] pass_counts;
  logic        fl_valid;
  logic        fl_write;
  logic [7:0]  fl_row;
  logic [8:0]  fl_msg_row;
  logic [4:0]  fl_rotation;
  logic        fl_first;
  logic        fl_last;
  logic        fl_buffer;

  ldpc_issue u_issue (
    .clk                 (dec_clk),
    .rst_n               (dec_reset_n),
    .buffer_liftings     (buffer_liftings),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_instr           (iss_instr),
    .iss_opa             (iss_opa),
    .iss_opb             (iss_opb),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .result_event        (result_event),
    .result_word         (result_word),
    .codeword_open       (codeword_open),
    .decode_full         (decode_full),
    .decode_buffer       (decode_buffer),
    .decode_start        (decode_start),
    .start_info_columns  (start_info_columns),
    .start_passes        (start_passes),
    .decode_finish       (decode_finish),
    .finish_buffer       (finish_buffer),
    .stopped             (stopped),
    .pass_counts         (pass_counts),
    .rd_issue            (rd_issue),
    .rd_row              (rd_row),
    .rd_msg_en           (rd_msg_en),
    .rd_msg_row          (rd_msg_row),
    .rd_rotation         (rd_rotation),
    .rd_entry            (rd_entry),
    .rd_subrow           (rd_subrow),
    .rd_first            (rd_first),
    .rd_set              (rd_set),
    .rd_pass_last        (rd_pass_last),
    .rd_zero             (rd_zero),
    .clear_valid         (fl_valid),
    .clear_row           (fl_row),
    .pass_written        (fl_valid && fl_last),
    .pass_written_buffer (fl_buffer)
  );

  // ROW-CYCLE PIPELINE AND WRITE-BACK SEQUENCE
  logic       rot_valid;
  logic [4:0] rot_amount;
  logic       rot_zero;
  logic       acc_valid;
  logic [4:0] acc_entry;
  logic [1:0] acc_subrow;
  logic       acc_first;
  logic       acc_set;
  logic       wb_valid;
  logic [4:0] wb_entry;
  logic [RF_DEPTH-1:0] wb_select;
  logic [1:0] wb_subrow;
  logic       wb_set;
  logic [2:0] wb_offset;

  ldpc_writeback #(.RF_DEPTH(RF_DEPTH)) u_writeback (
    .clk          (dec_clk),
    .rst_n        (dec_reset_n),
    .rd_issue     (rd_issue),
    .rd_row       (rd_row),
    .rd_msg_row   (rd_msg_row),
    .rd_rotation  (rd_rotation),
    .rd_entry     (rd_entry),
    .rd_subrow    (rd_subrow),
    .rd_first     (rd_first),
    .rd_set       (rd_set),
    .rd_pass_last (rd_pass_last),
    .rd_zero      (rd_zero),
    .rot_valid    (rot_valid),
    .rot_amount   (rot_amount),
    .rot_zero     (rot_zero),
    .acc_valid    (acc_valid),
    .acc_entry    (acc_entry),
    .acc_subrow   (acc_subrow),
    .acc_first    (acc_first),
    .acc_set      (acc_set),
    .wb_valid     (wb_valid),
    .wb_entry     (wb_entry),
    .wb_select    (wb_select),
    .wb_subrow    (wb_subrow),
    .wb_set       (wb_set),
    .buffer_offsets (buffer_offsets),
    .wb_offset    (wb_offset),
    .stopped      (stopped),
    .fl_valid     (fl_valid),
    .fl_write     (fl_write),
    .fl_row       (fl_row),
    .fl_msg_row   (fl_msg_row),
    .fl_rotation  (fl_rotation),
    .fl_first     (fl_first),
    .fl_last      (fl_last),
    .fl_buffer    (fl_buffer)
  );

  // EARLY STOP
  logic wb_changed;
  logic wb_odd;

  ldpc_early_stop u_early_stop (
    .clk          (dec_clk),
    .rst_n        (dec_reset_n),
    .start        (decode_start),
    .start_buffer (decode_buffer),
    .start_passes (start_passes),
    .fl_valid     (fl_valid),
    .fl_first     (fl_first),
    .fl_last      (fl_last),
    .fl_buffer    (fl_buffer),
    .wb_changed   (wb_changed),
    .wb_odd       (wb_odd),
    .stopped      (stopped),
    .pass_counts  (pass_counts)
  );

  // LOADER
  logic         load_wr_req;
  logic [7:0]   load_wr_row;
  logic [188:0] load_wr_data;
  logic         load_wr_grant;

  ldpc_loader u_loader (
    .clk         (dec_clk),
    .rst_n       (dec_reset_n),
    .lifting     (lifting),
    .offset      (offset),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .load_free   (load_free),
    .load_buffer (load_buffer),
    .load_take   (load_take),
    .load_done   (load_done),
    .load_lifting (load_lifting),
    .load_offset (load_offset),
    .wr_req      (load_wr_req),
    .wr_row      (load_wr_row),
    .wr_data     (load_wr_data),
    .wr_grant    (load_wr_grant)
  );

  // UNLOADER
  logic        unload_rd_req;
  logic [7:0]  unload_rd_row;
  logic        unload_rd_grant;
  logic [26:0] unload_rd_signs;

  ldpc_unloader u_unloader (
    .clk           (dec_clk),
    .rst_n         (dec_reset_n),
    .lifting       (unload_lifting),
    .unload_ready  (unload_ready),
    .unload_buffer (unload_buffer),
    .info_columns  (unload_info_columns),
    .unload_take   (unload_take),
    .unload_done   (unload_done),
    .rd_req        (unload_rd_req),
    .rd_row        (unload_rd_row),
    .rd_grant      (unload_rd_grant),
    .rd_signs      (unload_rd_signs),
    .hd_valid      (hd_valid),
    .hd_ready      (hd_ready),
    .hd_data       (hd_data),
    .hd_last       (hd_last)
  );

  // POSTERIOR STORE
  // Port 1 goes to the issue stage whenever it reads and to the unloader otherwise. Port 0 goes to
  // the write-back whenever it writes and to the loader otherwise. The issue decision is registered
  // a cycle ahead, so the read enables and the port 1 select reach the macros straight from flip-flops.
  logic         post_rd_en;
  logic [7:0]   post_rd_row;
  logic [191:0] post_rd_data;
  logic         post_wr_en;
  logic [7:0]   post_wr_row;
  logic [188:0] post_wr_data;
  logic [188:0] wb_post;
  logic [188:0] wb_post_rotated;
  logic [2:0]   unused_post_pad;

  assign post_rd_en = rd_issue || unload_rd_req;
  assign post_rd_row = rd_issue ? rd_row : unload_rd_row;
  assign unload_rd_grant = unload_rd_req && !rd_issue;
  assign post_wr_en = fl_write || load_wr_req;
  assign post_wr_row = fl_write ? fl_row : load_wr_row;
  assign post_wr_data = fl_write ? wb_post_rotated : load_wr_data;
  assign load_wr_grant = load_wr_req && !fl_write;
  assign unused_post_pad = post_rd_data[191:189];

  ldpc_post_store u_post_store (
    .clk     (dec_clk),
    .rd_en   (post_rd_en),
    .rd_row  (post_rd_row),
    .rd_data (post_rd_data),
    .wr_en   (post_wr_en),
    .wr_row  (post_wr_row),
    .wr_data (post_wr_data)
  );

  for (genvar l = 0; l < 27; l++) begin : g_sign
    assign unload_rd_signs[l] = post_rd_data[7*l + 6];
  end

  // MESSAGE STORE
  logic [107:0] msg_rd_data;
  logic [107:0] wb_msg;

  ldpc_msg_store u_msg_store (
    .clk     (dec_clk),
    .rd_en   (rd_msg_en),
    .rd_row  (rd_msg_row),
    .rd_data (msg_rd_data),
    .wr_en   (fl_write),
    .wr_row  (fl_msg_row),
    .wr_data (wb_msg)
  );

  // ROTATORS
  logic [188:0] post_rotated;

  ldpc_rotator #(.INVERSE(1'b0)) u_rotator (
    .data_in  (post_rd_data[188:0]),
    .amount   (rot_amount),
    .data_out (post_rotated)
  );

  ldpc_rotator #(.INVERSE(1'b1)) u_inverse_rotator (
    .data_in  (wb_post),
    .amount   (fl_rotation),
    .data_out (wb_post_rotated)
  );

  // LANE INPUT REGISTERS
  // Placed at the lanes: the rotated posterior and the check messages, zero in the first iteration.
  logic [188:0] lane_post;
  logic [107:0] lane_msg;

  always_ff @(posedge dec_clk) begin
    if (rot_valid) begin
      lane_post <= post_rotated;
      lane_msg <= rot_zero ? 108'd0 : msg_rd_data;
    end
  end

  // LANES
  ldpc_lanes #(.RF_DEPTH(RF_DEPTH)) u_lanes (
    .clk        (dec_clk),
    .rst_n      (dec_reset_n),
    .scan_en    (scan_en),
    .offset     (wb_offset),
    .acc_valid  (acc_valid),
    .acc_entry  (acc_entry),
    .acc_subrow (acc_subrow),
    .acc_first  (acc_first),
    .acc_set    (acc_set),
    .acc_post   (lane_post),
    .acc_msg    (lane_msg),
    .wb_valid   (wb_valid),
    .wb_entry   (wb_entry),
    .wb_select  (wb_select),
    .wb_subrow  (wb_subrow),
    .wb_set     (wb_set),
    .wb_post    (wb_post),
    .wb_msg     (wb_msg),
    .wb_changed (wb_changed),
    .wb_odd     (wb_odd)
  );

endmodule
