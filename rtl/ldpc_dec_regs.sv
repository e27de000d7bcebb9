// Registers on dec_clk, reached from the AHB slave through a four-phase handshake.
module ldpc_dec_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peer_in_reset,
  output logic        offline,
  input  logic        offline_seen,
  input  logic        req,
  input  logic        req_write,
  input  logic [2:0]  req_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,      // only the CONFIG fields are stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic [1:0]  lifting,
  output logic [2:0]  offset,
  input  logic [2:0]  buffer0_state,
  input  logic [2:0]  buffer1_state,
  input  logic        codeword_open,
  input  logic        result_waiting,
  input  logic        result_event,
  input  logic [31:0] result_word
);

  localparam logic [2:0] CONFIG = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] DECODED = 3'd3;
  localparam logic [2:0] FAILED = 3'd4;
  localparam logic [2:0] LAST_RESULT = 3'd5;

  // HANDSHAKE
  logic        request_seen;
  logic        peer_down;
  logic        acknowledged;
  logic [2:0]  steady;                         // cycles with the acknowledgement high and no request
  logic        serve;
  logic [31:0] read_value;

  // COUNTERS
  logic [31:0] decoded_count;
  logic [31:0] failed_count;
  logic [31:0] last_result;

  ldpc_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (request_seen)
  );

  ldpc_sync2 u_offline_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (offline_seen),
    .q     (acknowledged)
  );

  ldpc_sync2 u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_in_reset),
    .q     (peer_down)
  );

  assign serve = !offline && request_seen && !ack && !peer_down;

  // READ SELECTION
  always_comb begin
    case (req_index)
      CONFIG: read_value = {25'd0, offset, 2'd0, lifting};
      STATUS: read_value = {22'd0, result_waiting, codeword_open, 1'b0, buffer1_state, 1'b0, buffer0_state};
      DECODED: read_value = decoded_count;
      FAILED: read_value = failed_count;
      LAST_RESULT: read_value = last_result;
      default: read_value = 32'd0;
    endcase
  end

  // HANDSHAKE REGISTERS
  // After a reset the side stays offline until the hclk side has seen that and holds no request.
  // The acknowledgement must stay high for eight cycles, which is longer than the hclk side
  // takes to drop one left over from an earlier reset (three hclk cycles and the synchronizer),
  // so only an acknowledgement of this reset brings the side online. A request left high across
  // the reset is never served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steady <= 3'd0;
      offline <= 1'b1;
      ack <= 1'b0;
    end else begin
      if (!acknowledged || request_seen) begin
        steady <= 3'd0;
      end else if (steady != 3'd7) begin
        steady <= steady + 3'd1;
      end

      if (steady == 3'd7) begin
        offline <= 1'b0;
      end

      if (peer_down) begin
        ack <= 1'b0;
      end else if (serve) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // HELD READ DATA
  always_ff @(posedge clk) begin
    if (serve) begin
      ack_rdata <= read_value;
    end
  end

  // CONFIG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lifting <= 2'd2;
      offset <= 3'd0;
    end else if (serve && req_write && (req_index == CONFIG)) begin
      lifting <= req_wdata[1:0];
      offset <= req_wdata[6:4];
    end
  end

  // RESULT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_count <= 32'd0;
      failed_count <= 32'd0;
      last_result <= 32'd0;
    end else if (result_event) begin
      last_result <= result_word;
      if (result_word[31]) begin
        decoded_count <= decoded_count + 32'd1;
      end
      if (!result_word[31] && !result_word[30]) begin
        failed_count <= failed_count + 32'd1;
      end
    end
  end

endmodule
