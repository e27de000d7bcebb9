module loader_drain_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  lifting,
  input logic [2:0]  offset,
  input logic        llr_valid,
  input logic [55:0] llr_data,
  input logic        load_free,
  input logic        load_buffer,
  input logic        wr_grant
);

  localparam int STAGE = 88;

  // BOTH LOADERS
  logic         gold_llr_ready, mutant_llr_ready;
  logic         gold_load_take, mutant_load_take;
  logic         gold_load_done, mutant_load_done;
  logic [1:0]   gold_load_lifting, mutant_load_lifting;
  logic [2:0]   gold_load_offset, mutant_load_offset;
  logic         gold_wr_req, mutant_wr_req;
  logic [7:0]   gold_wr_row, mutant_wr_row;
  logic [188:0] gold_wr_data, mutant_wr_data;

  ldpc_loader u_gold (
    .clk (clk), .rst_n (rst_n), .lifting (lifting), .offset (offset), .llr_valid (llr_valid), .llr_ready (gold_llr_ready),
    .llr_data (llr_data), .load_free (load_free), .load_buffer (load_buffer), .load_take (gold_load_take),
    .load_done (gold_load_done), .load_lifting (gold_load_lifting), .load_offset (gold_load_offset), .wr_req (gold_wr_req),
    .wr_row (gold_wr_row), .wr_data (gold_wr_data), .wr_grant (wr_grant)
  );

  ldpc_loader_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .lifting (lifting), .offset (offset), .llr_valid (llr_valid), .llr_ready (mutant_llr_ready),
    .llr_data (llr_data), .load_free (load_free), .load_buffer (load_buffer), .load_take (mutant_load_take),
    .load_done (mutant_load_done), .load_lifting (mutant_load_lifting), .load_offset (mutant_load_offset), .wr_req (mutant_wr_req),
    .wr_row (mutant_wr_row), .wr_data (mutant_wr_data), .wr_grant (wr_grant)
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // CODEWORD ACCOUNTING OF THE GOLDEN COPY
  // Values drained into the stage equal the fill plus the values of every finished column.
  logic [11:0] sub_rows;
  logic [11:0] drained;
  logic [11:0] columns_out;
  logic [11:0] row_phase;

  assign sub_rows = 12'(u_gold.sub_rows);
  assign drained = 12'd8 * (12'(u_gold.beats_taken) - 12'(u_gold.beat_valid));
  assign columns_out = 12'd27 * (12'(u_gold.row_count) - 12'(u_gold.row_in_column));
  assign row_phase = 12'(u_gold.row_count) % sub_rows;

  always_comb begin
    assert (u_gold.sub_rows != 2'd0);
    assert (gold_llr_ready == (u_gold.active && !u_gold.beats_done && (!u_gold.beat_valid || !u_gold.full)));
    assert (12'(u_gold.beats_taken) <= 12'd81 * sub_rows);
    assert (u_gold.beats_done == (12'(u_gold.beats_taken) == 12'd81 * sub_rows));
    assert (!u_gold.beat_valid || u_gold.beats_taken != 8'd0);
    assert (12'(u_gold.row_in_column) == row_phase);
    assert (drained == 12'(u_gold.fill) + columns_out);
    assert (u_gold.full == (u_gold.fill >= u_gold.column_size));
    assert (u_gold.fill <= u_gold.column_size + 7'd7);
    assert (12'(u_gold.row_count) <= 12'd24 * sub_rows);
    assert (!u_gold.last_out || 12'(u_gold.row_count) == 12'd24 * sub_rows);
    assert (u_gold.active || (u_gold.fill == 7'd0 && !u_gold.beat_valid && u_gold.row_in_column == 2'd0
                              && !u_gold.last_out));
  end

  // COPIES IN STEP
  // Every register but the stage is equal, and so is every stage position below the fill.
  always_comb begin
    assert (u_gold.active == u_mutant.active);
    assert (u_gold.buffer == u_mutant.buffer);
    assert (u_gold.sub_rows == u_mutant.sub_rows);
    assert (u_gold.beats_taken == u_mutant.beats_taken);
    assert (u_gold.beats_done == u_mutant.beats_done);
    assert (u_gold.beat_valid == u_mutant.beat_valid);
    assert (u_gold.beat_data == u_mutant.beat_data);
    assert (u_gold.full == u_mutant.full);
    assert (u_gold.fill == u_mutant.fill);
    assert (u_gold.row_in_column == u_mutant.row_in_column);
    assert (u_gold.row_count == u_mutant.row_count);
    assert (u_gold.last_out == u_mutant.last_out);
    assert (u_gold.offered == u_mutant.offered);
    assert (!u_gold.offered || u_gold.offered_lifting == u_mutant.offered_lifting);
    assert (!u_gold.offered || u_gold.offered_offset == u_mutant.offered_offset);
    for (int p = 0; p < STAGE; p++) begin
      assert (7'(p) >= u_gold.fill || u_gold.stage[p] == u_mutant.stage[p]);
    end
  end

  // PORTS
  always_comb begin
    assert (gold_llr_ready == mutant_llr_ready);
    assert (gold_load_take == mutant_load_take);
    assert (gold_load_done == mutant_load_done);
    assert (gold_load_lifting == mutant_load_lifting);
    assert (gold_load_offset == mutant_load_offset);
    assert (gold_wr_req == mutant_wr_req);
    assert (gold_wr_row == mutant_wr_row);
    assert (gold_wr_data == mutant_wr_data);
  end

endmodule
