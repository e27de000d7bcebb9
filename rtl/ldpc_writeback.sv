// Control of each row-cycle from its read to its write-back.
module ldpc_writeback #(parameter int RF_DEPTH = 22) (
  input  logic       clk,
  input  logic       rst_n,

  // ROW-CYCLE IN CYCLE 0
  input  logic       rd_issue,
  input  logic [7:0] rd_row,
  input  logic [8:0] rd_msg_row,
  input  logic [4:0] rd_rotation,
  input  logic [4:0] rd_entry,
  input  logic [1:0] rd_subrow,
  input  logic       rd_first,
  input  logic       rd_set,
  input  logic       rd_pass_last,
  input  logic       rd_zero,

  // ROTATION IN CYCLE 2
  output logic       rot_valid,
  output logic [4:0] rot_amount,
  output logic       rot_zero,

  // LANE STAGE IN CYCLE 3
  output logic       acc_valid,
  output logic [4:0] acc_entry,
  output logic [1:0] acc_subrow,
  output logic       acc_first,
  output logic       acc_set,

  // WRITE-BACK READ-OUT
  output logic       wb_valid,
  output logic [4:0] wb_entry,
  output logic [RF_DEPTH-1:0] wb_select,  // wb_entry one-hot
  output logic [1:0] wb_subrow,
  output logic       wb_set,
  input  logic [5:0] buffer_offsets,      // buffer 1 in the upper half
  output logic [2:0] wb_offset,           // CONFIG offset of the pass's codeword

  // WRITE FLIGHT
  input  logic [1:0] stopped,
  output logic       fl_valid,
  output logic       fl_write,
  output logic [7:0] fl_row,
  output logic [8:0] fl_msg_row,
  output logic [4:0] fl_rotation,
  output logic       fl_first,
  output logic       fl_last,
  output logic       fl_buffer
);

  typedef struct packed {
    logic [7:0] row;
    logic [8:0] msg_row;
    logic [4:0] rotation;
    logic [4:0] entry;
    logic [1:0] subrow;
    logic       first;
    logic       set;
    logic       pass_last;
  } stage_t;

  // READ PIPELINE
  logic   stage1_valid;
  logic   stage2_valid;
  logic   stage3_valid;
  stage_t stage1;
  stage_t stage2;
  stage_t stage3;
  logic   stage1_zero;
  logic   stage2_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= rd_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1.row <= rd_row;
    stage1.msg_row <= rd_msg_row;
    stage1.rotation <= rd_rotation;
    stage1.entry <= rd_entry;
    stage1.subrow <= rd_subrow;
    stage1.first <= rd_first;
    stage1.set <= rd_set;
    stage1.pass_last <= rd_pass_last;
    stage1_zero <= rd_zero;
    stage2 <= stage1;
    stage2_zero <= stage1_zero;
    stage3 <= stage2;
  end

  assign rot_valid = stage2_valid;
  assign rot_amount = stage2.rotation;
  assign rot_zero = stage2_zero;

  assign acc_valid = stage3_valid;
  assign acc_entry = stage3.entry;
  assign acc_subrow = stage3.subrow;
  assign acc_first = stage3.first;
  assign acc_set = stage3.set;

  // ENTRY TABLE
  // Written with the register file in cycle 3, so the next pass refills an entry no earlier than
  // the write-back reads it out.
  logic [7:0] table_row [RF_DEPTH];
  logic [8:0] table_msg_row [RF_DEPTH];
  logic [4:0] table_rotation [RF_DEPTH];
  logic [1:0] table_subrow [RF_DEPTH];

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      table_row[stage3.entry] <= stage3.row;
      table_msg_row[stage3.entry] <= stage3.msg_row;
      table_rotation[stage3.entry] <= stage3.rotation;
      table_subrow[stage3.entry] <= stage3.subrow;
    end
  end

  // WRITE-BACK SEQUENCE
  logic       wb_start;
  logic       wb_more;
  logic [4:0] wb_last_entry;
  logic       wb_buffer;

  assign wb_start = stage3_valid && stage3.pass_last;
  assign wb_more = wb_valid && wb_entry != wb_last_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_start || wb_more;
    end
  end

  // A one-entry pass writes its only entry at the edge that starts the sequence, so its sub-row bypasses the table.
  // The register-file read takes the entry from a one-hot copy of the count, because decoding the count in front
  // of the read mux cost about 5 ns at the aged corner (run 011).
  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_entry <= 5'd0;
      wb_select <= RF_DEPTH'(1);
      wb_last_entry <= stage3.entry;
      wb_set <= stage3.set;
      wb_buffer <= stage3.row[7];
      wb_offset <= stage3.row[7] ? buffer_offsets[5:3] : buffer_offsets[2:0];
      wb_subrow <= (stage3.entry == 5'd0) ? stage3.subrow : table_subrow[0];
    end else if (wb_more) begin
      wb_entry <= wb_entry + 5'd1;
      wb_select <= wb_select << 1;
      wb_subrow <= table_subrow[wb_entry + 5'd1];
    end
  end

  // WRITE FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
    end else begin
      fl_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      fl_row <= table_row[wb_entry];
      fl_msg_row <= table_msg_row[wb_entry];
      fl_rotation <= table_rotation[wb_entry];
      fl_first <= wb_entry == 5'd0;
      fl_last <= wb_entry == wb_last_entry;
      fl_buffer <= wb_buffer;
    end
  end

  assign fl_write = fl_valid && !stopped[fl_buffer];

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(stage3_valid && int'(stage3.entry) >= RF_DEPTH)) else $error("pass longer than %0d row-cycles", RF_DEPTH);
    assert (!(wb_start && wb_more)) else $error("write-back of a pass started before the previous one ended");
    assert (!(acc_valid && wb_valid && acc_set == wb_set)) else $error("minima set %0d accumulated during its own write-back", acc_set);
    assert (!(fl_valid && fl_first) || $past(rd_issue && rd_pass_last, 5)) else $error("first write of a pass not captured 5 cycles after its last read");
  end

endmodule
