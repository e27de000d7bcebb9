// Check-node lanes around the soft-value register file.
module ldpc_lanes #(
  parameter int RF_DEPTH = 22
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   offset,
  input  logic         acc_valid,
  input  logic [4:0]   acc_entry,
  input  logic [1:0]   acc_subrow,
  input  logic         acc_first,
  input  logic         acc_set,
  input  logic [188:0] acc_post,
  input  logic [107:0] acc_msg,
  input  logic         wb_valid,
  input  logic [4:0]   wb_entry,
  input  logic [RF_DEPTH-1:0] wb_select,
  input  logic [1:0]   wb_subrow,
  input  logic         wb_set,
  output logic [188:0] wb_post,
  output logic [107:0] wb_msg,
  output logic         wb_changed,
  output logic         wb_odd
);

  localparam int LANES = 27;
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 8;
  localparam int SLOTS = 6;

  logic [LANES*9-1:0] acc_value;
  logic [LANES*9-1:0] wb_value;
  logic [LANES*7-1:0] post_next;
  logic [LANES*4-1:0] msg_next;
  logic [LANES-1:0]   changed;
  logic [LANES-1:0]   odd;

  // CHECK-NODE STATE ENABLES
  logic [SLOTS-1:0] slot_write;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_write[k] = acc_valid && (acc_set == 1'(k / 3)) && (acc_subrow == 2'(k % 3));
    end
  end

  // LANE GROUPS
  // The check-node state is gated per slot and lane group, like the register file.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_LANES;
    localparam int COUNT = (g == GROUPS - 1) ? LANES - FIRST : GROUP_LANES;

    logic [SLOTS-1:0] slot_clk;

    for (genvar k = 0; k < SLOTS; k++) begin : slot
      ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[k]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[k])
      );
    end

    for (genvar l = FIRST; l < FIRST + COUNT; l++) begin : lane
      ldpc_lane u_lane (
        .slot_clk   (slot_clk),
        .offset     (offset),
        .acc_entry  (acc_entry),
        .acc_subrow (acc_subrow),
        .acc_first  (acc_first),
        .acc_set    (acc_set),
        .acc_post   (acc_post[7*l +: 7]),
        .acc_msg    (acc_msg[4*l +: 4]),
        .acc_value  (acc_value[9*l +: 9]),
        .wb_entry   (wb_entry),
        .wb_subrow  (wb_subrow),
        .wb_set     (wb_set),
        .wb_value   (wb_value[9*l +: 9]),
        .post_next  (post_next[7*l +: 7]),
        .msg_next   (msg_next[4*l +: 4]),
        .changed    (changed[l]),
        .odd        (odd[l])
      );
    end
  end

  // REGISTER FILE
  ldpc_regfile #(
    .DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (acc_valid),
    .write_entry (acc_entry),
    .write_data  (acc_value),
    .read_select (wb_select),
    .read_data   (wb_value)
  );

  // WRITE-BACK REGISTERS
  always_ff @(posedge clk) begin
    wb_post <= post_next;
    wb_msg <= msg_next;
  end

  // The changed flags are registered per lane and ORed after the register, because the OR over
  // the lanes ended the longest path of the write-back (run 012's placement).
  logic [LANES-1:0] changed_lanes;
  logic             changed_valid;

  always_ff @(posedge clk) begin
    changed_lanes <= changed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_valid <= 1'b0;
      wb_odd <= 1'b0;
    end else begin
      changed_valid <= wb_valid;
      wb_odd <= wb_valid && (|odd);
    end
  end

  assign wb_changed = changed_valid && (|changed_lanes);

  // REFILL ORDER CHECK
  // An entry is unread from its write until the write-back reads it out. The next
  // pass may write it in the cycle of that read, because the read sees the old value.
  logic [RF_DEPTH-1:0] unread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      for (int e = 0; e < RF_DEPTH; e++) begin
        if (acc_valid && acc_entry == 5'(e)) begin
          unread[e] <= 1'b1;
        end else if (wb_valid && wb_entry == 5'(e)) begin
          unread[e] <= 1'b0;
        end
      end
    end
  end

  refill_after_read: assert property (@(posedge clk)
      !(acc_valid && unread[acc_entry] && !(wb_valid && wb_entry == acc_entry)))
    else $error("register file entry %0d written before its write-back read", acc_entry);

  acc_entry_range: assert property (@(posedge clk) !acc_valid || int'(acc_entry) < RF_DEPTH)
    else $error("lane stage entry %0d out of range", acc_entry);

  wb_entry_range: assert property (@(posedge clk) !wb_valid || int'(wb_entry) < RF_DEPTH)
    else $error("write-back entry %0d out of range", wb_entry);

  wb_select_entry: assert property (@(posedge clk) !wb_valid || wb_select == RF_DEPTH'(1) << wb_entry)
    else $error("write-back select %b does not match entry %0d", wb_select, wb_entry);

  subrow_range: assert property (@(posedge clk) !(acc_valid && acc_subrow == 2'd3) && !(wb_valid && wb_subrow == 2'd3))
    else $error("sub-row 3 does not exist");

endmodule
