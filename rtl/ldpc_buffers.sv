// States of the two codeword buffers and the order in which loader, decoder and unloader take them.
module ldpc_buffers (
  input  logic       clk,
  input  logic       rst_n,

  // LOADER
  output logic       load_free,
  output logic       load_buffer,
  input  logic       load_take,
  input  logic       load_done,
  input  logic [1:0] load_lifting,
  input  logic [2:0] load_offset,

  // DECODER
  output logic       decode_full,
  output logic       decode_buffer,
  input  logic       decode_start,
  input  logic [4:0] start_info_columns,
  input  logic       decode_finish,
  input  logic       finish_buffer,

  // UNLOADER
  output logic       unload_ready,
  output logic       unload_buffer,
  output logic [4:0] unload_info_columns,
  output logic [1:0] unload_lifting,
  output logic [3:0] buffer_liftings,     // buffer 1 in the upper half
  output logic [5:0] buffer_offsets,      // buffer 1 in the upper half
  input  logic       unload_take,
  input  logic       unload_done,

  output logic [2:0] buffer0_state,
  output logic [2:0] buffer1_state
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] FULL = 3'd2;
  localparam logic [2:0] DECODING = 3'd3;
  localparam logic [2:0] DECODED = 3'd4;
  localparam logic [2:0] UNLOADING = 3'd5;

  logic [2:0] state [2];
  logic [4:0] info_columns [2];
  logic [1:0] lifting [2];
  logic [2:0] offset [2];

  // The loader and unloader indices advance when their codeword is complete, so each index
  // names the buffer in use for the whole load or unload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      load_buffer <= 1'b0;
      decode_buffer <= 1'b0;
      unload_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load_take && load_buffer == 1'(b)) begin
          state[b] <= LOADING;
        end
        if (load_done && load_buffer == 1'(b)) begin
          state[b] <= FULL;
        end
        if (decode_start && decode_buffer == 1'(b)) begin
          state[b] <= DECODING;
        end
        if (decode_finish && finish_buffer == 1'(b)) begin
          state[b] <= DECODED;
        end
        if (unload_take && unload_buffer == 1'(b)) begin
          state[b] <= UNLOADING;
        end
        if (unload_done && unload_buffer == 1'(b)) begin
          state[b] <= FREE;
        end
      end
      if (load_done) begin
        load_buffer <= !load_buffer;
      end
      if (decode_start) begin
        decode_buffer <= !decode_buffer;
      end
      if (unload_done) begin
        unload_buffer <= !unload_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_start) begin
      info_columns[decode_buffer] <= start_info_columns;
    end
  end

  // Each buffer keeps the CONFIG that its codeword was loaded with, for decoding and unloading,
  // so CONFIG can be changed for the next codeword while this one is in use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lifting[0] <= 2'd2;
      lifting[1] <= 2'd2;
      offset[0] <= 3'd0;
      offset[1] <= 3'd0;
    end else if (load_done) begin
      lifting[load_buffer] <= load_lifting;
      offset[load_buffer] <= load_offset;
    end
  end

  assign load_free = state[load_buffer] == FREE;
  assign decode_full = state[decode_buffer] == FULL;
  assign unload_ready = state[unload_buffer] == DECODED;
  assign unload_info_columns = info_columns[unload_buffer];
  assign unload_lifting = lifting[unload_buffer];
  assign buffer_liftings = {lifting[1], lifting[0]};
  assign buffer_offsets = {offset[1], offset[0]};
  assign buffer0_state = state[0];
  assign buffer1_state = state[1];

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!load_take || state[load_buffer] == FREE) else $error("loader took buffer %0d that is not free", load_buffer);
    assert (!load_done || state[load_buffer] == LOADING) else $error("loader completed buffer %0d that is not loading", load_buffer);
    assert (!decode_start || state[decode_buffer] == FULL) else $error("codeword started in buffer %0d that is not full", decode_buffer);
    assert (!decode_finish || state[finish_buffer] == DECODING) else $error("result for buffer %0d that is not decoding", finish_buffer);
    assert (!unload_take || state[unload_buffer] == DECODED) else $error("unloader took buffer %0d that is not decoded", unload_buffer);
    assert (!unload_done || state[unload_buffer] == UNLOADING) else $error("unloader completed buffer %0d that is not unloading", unload_buffer);
  end

endmodule
