// Issue stage with the instruction queue, the scoreboard, the pass rules and the result port.
module ldpc_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  buffer_liftings,      // lifting of each buffer's codeword, buffer 1 in the upper half

  // ISSUE AND RESULT PORTS
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [31:0] iss_instr,
  input  logic [31:0] iss_opa,
  input  logic [31:0] iss_opb,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        result_event,         // the result word is produced at the edge ending this cycle
  output logic [31:0] result_word,
  output logic        codeword_open,

  // CODEWORD BUFFERS
  input  logic        decode_full,
  input  logic        decode_buffer,
  output logic        decode_start,
  output logic [4:0]  start_info_columns,
  output logic [5:0]  start_passes,
  output logic        decode_finish,
  output logic        finish_buffer,

  // EARLY STOP
  input  logic [1:0]  stopped,
  input  logic [31:0] pass_counts,          // buffer 1 in the upper half

  // ROW-CYCLE IN CYCLE 0
  output logic        rd_issue,
  output logic [7:0]  rd_row,
  output logic        rd_msg_en,
  output logic [8:0]  rd_msg_row,
  output logic [4:0]  rd_rotation,
  output logic [4:0]  rd_entry,
  output logic [1:0]  rd_subrow,
  output logic        rd_first,
  output logic        rd_set,
  output logic        rd_pass_last,
  output logic        rd_zero,

  // WRITE-BACK EVENTS
  input  logic        clear_valid,          // the write of clear_row is captured at the edge ending this cycle
  input  logic [7:0]  clear_row,
  input  logic        pass_written,         // last write of a pass captured at the edge ending this cycle
  input  logic        pass_written_buffer
);

  localparam logic [2:0] FUNCT_EDGE = 3'd0;
  localparam logic [2:0] FUNCT_START = 3'd1;
  localparam logic [2:0] FUNCT_FINISH = 3'd2;

  typedef struct packed {
    logic [2:0]  funct;
    logic [8:0]  msg_base;
    logic [13:0] operand;
    logic        zero;
    logic        pass_last;
    logic [1:0]  first_subrow;
    logic [2:0]  mask;
  } instr_t;

  typedef struct packed {
    logic [7:0] row;
    logic [8:0] msg_row;
    logic [4:0] rotation;
    logic [1:0] subrow;
    logic [4:0] entry;
    logic       first;
    logic       set;
    logic       pass_first;
    logic       pass_last;
    logic       zero;
  } row_cycle_t;

  // INSTRUCTION QUEUE
  instr_t [1:0] queue;
  instr_t [1:0] queue_next;
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic [1:0] queue_count_next;
  instr_t     incoming;
  instr_t     head;
  logic       room;
  logic       start_ahead;
  logic       p_valid;
  logic [2:0] p_funct;
  logic       d_valid;
  logic [2:0] d_funct;

  logic [28:0] unused_instr;
  logic [33:0] unused_operands;

  assign incoming.funct = iss_instr[14:12];
  assign incoming.msg_base = iss_opa[24:16];
  assign incoming.operand = iss_opa[13:0];
  assign incoming.zero = iss_opb[9];
  assign incoming.pass_last = iss_opb[8];
  assign incoming.first_subrow = iss_opb[5:4];
  assign incoming.mask = iss_opb[2:0];
  assign unused_instr = {iss_instr[31:15], iss_instr[11:0]};
  assign unused_operands = {iss_opa[31:25], iss_opa[15:14], iss_opb[31:10], iss_opb[7:6], iss_opb[3]};

  // iss_ready comes from a flip-flop, so the port has no path from an input to an output. START and
  // FINISH wait behind it, in the issue stage.
  assign iss_ready = room;
  assign queue_push = iss_valid && iss_ready;
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  assign head = queue[0];

  // The head stays in entry 0 so that decoding starts from flip-flops.
  always_comb begin
    queue_next = queue;
    if (queue_pop) begin
      queue_next[0] = queue[1];
    end
    if (queue_push) begin
      queue_next[queue_count[1] || (queue_count[0] && !queue_pop)] = incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      room <= queue_count_next != 2'd2;
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  // EDGE DECODE
  // Split over two registers: the shift is divided into lanes and sub-row in the first, and rows
  // and rotations are formed in the second.
  logic [1:0] lifting;
  logic [1:0] sub_rows;
  logic [6:0] shift;
  logic [6:0] column;
  logic [2:0] edge_mask;
  logic [4:0] shift_lanes;
  logic [1:0] shift_rest;
  logic [6:0] column_base;
  logic [1:0] first_subrow;
  logic [2:0] decoded_mask;
  logic [2:0][1:0] decoded_subrow;

  assign shift = head.operand[6:0];
  assign column = 7'(head.operand[12:8]);
  assign edge_mask = head.mask;

  always_comb begin
    case (lifting)
      2'd0: begin
        sub_rows = 2'd1;
        column_base = column;
        shift_lanes = shift[4:0];
        shift_rest = 2'd0;
        first_subrow = 2'd0;
      end
      2'd1: begin
        sub_rows = 2'd2;
        column_base = column << 1;
        shift_lanes = shift[5:1];
        shift_rest = {1'b0, shift[0]};
        first_subrow = {1'b0, head.first_subrow[0]};
      end
      default: begin
        sub_rows = 2'd3;
        column_base = column + (column << 1);
        shift_lanes = 5'(shift / 7'd3);
        shift_rest = 2'(shift % 7'd3);
        first_subrow = (head.first_subrow == 2'd3) ? 2'd0 : head.first_subrow;
      end
    endcase
  end

  // Sub-rows are taken from the first one upwards, wrapping at the lifting's sub-row count.
  always_comb begin
    logic [2:0] position;
    for (int k = 0; k < 3; k++) begin
      position = 3'(first_subrow) + 3'(k);
      if (position >= 3'(sub_rows)) begin
        position = position - 3'(sub_rows);
      end
      decoded_subrow[k] = position[1:0];
      decoded_mask[k] = (k < int'(sub_rows)) && edge_mask[position[1:0]];
    end
  end

  logic            p_load;
  logic            d_load;
  logic [2:0]      p_mask;
  logic [2:0][1:0] p_subrow;
  logic [4:0]      p_lanes;
  logic [1:0]      p_rest;
  logic [6:0]      p_column_base;
  logic [8:0]      p_msg_base;
  logic            p_pass_last;
  logic            p_zero;
  logic [4:0]      p_info_columns;
  logic [5:0]      p_passes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (p_load) begin
      p_valid <= 1'b1;
    end else if (d_load) begin
      p_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p_load) begin
      p_funct <= head.funct;
      p_mask <= decoded_mask;
      p_subrow <= decoded_subrow;
      p_lanes <= shift_lanes;
      p_rest <= shift_rest;
      p_column_base <= column_base;
      p_msg_base <= head.msg_base;
      p_pass_last <= head.pass_last;
      p_zero <= head.zero;
      p_info_columns <= head.operand[4:0];
      p_passes <= head.operand[13:8];
    end
  end

  // ROWS AND ROTATIONS
  logic [2:0][6:0] decoded_row;
  logic [2:0][4:0] decoded_rotation;
  logic [2:0][8:0] decoded_msg_row;

  always_comb begin
    logic [2:0] sum;
    logic       wrap;
    logic [5:0] rotation;
    for (int k = 0; k < 3; k++) begin
      sum = 3'(p_subrow[k]) + 3'(p_rest);
      wrap = sum >= 3'(sub_rows);
      if (wrap) begin
        sum = sum - 3'(sub_rows);
      end
      decoded_row[k] = p_column_base + 7'(sum);
      rotation = 6'(p_lanes) + 6'(wrap);
      decoded_rotation[k] = (rotation == 6'd27) ? 5'd0 : rotation[4:0];
      decoded_msg_row[k] = p_msg_base + 9'(p_subrow[k]);
    end
  end

  // DECODED INSTRUCTION
  logic [2:0] d_mask;
  logic [2:0][6:0] d_row;
  logic [2:0][4:0] d_rotation;
  logic [2:0][1:0] d_subrow;
  logic [2:0][8:0] d_msg_row;
  logic       d_pass_last;
  logic       d_zero;
  logic [4:0] d_info_columns;
  logic [5:0] d_passes;
  logic       d_done;
  logic [1:0] slot;
  logic [2:0] remaining;
  logic       last_slot;

  // An instruction behind a START is decoded only once the START has executed, because it takes
  // the lifting factor of the buffer that the START opens.
  assign start_ahead = (p_valid && p_funct == FUNCT_START) || (d_valid && d_funct == FUNCT_START);
  assign p_load = (queue_count != 2'd0) && (!p_valid || d_load) && !start_ahead;
  assign queue_pop = p_load;
  assign d_load = p_valid && (!d_valid || d_done);

  always_comb begin
    if (d_mask[0]) begin
      slot = 2'd0;
    end else if (d_mask[1]) begin
      slot = 2'd1;
    end else begin
      slot = 2'd2;
    end
  end

  assign remaining = d_mask & ~(3'b001 << slot);
  assign last_slot = remaining == 3'b000;

  // CODEWORD CONTROL
  logic       cw_open;
  logic       cw_buffer;
  logic       pass_open;
  logic       finish_pending;
  logic       x_push;
  logic       n_free;
  logic       exec_start;
  logic       exec_finish;
  logic       orphan_finish;
  logic       produce_result;
  logic       result_free;
  logic [1:0][1:0] outstanding;
  logic       h_valid;
  logic       n_valid;

  always_comb begin
    d_done = 1'b0;
    x_push = 1'b0;
    exec_start = 1'b0;
    exec_finish = 1'b0;
    orphan_finish = 1'b0;
    if (d_valid) begin
      case (d_funct)
        // After an early stop EDGEs are dropped only between passes, so a pass already begun
        // still reaches its write-back and clears its pending bits.
        FUNCT_EDGE: begin
          if (!cw_open || (stopped[cw_buffer] && !pass_open) || d_mask == 3'b000) begin
            d_done = 1'b1;
          end else if (n_free) begin
            x_push = 1'b1;
            d_done = last_slot;
          end
        end
        FUNCT_START: begin
          if (cw_open) begin
            d_done = 1'b1;
          end else if (decode_full) begin
            d_done = 1'b1;
            exec_start = 1'b1;
          end
        end
        // FINISH closes the codeword once its last row-cycle has issued, and the result follows its
        // write-backs. It waits while an earlier FINISH's result is still to be produced, and a
        // FINISH without a codeword also while the result register holds an untaken result.
        FUNCT_FINISH: begin
          if (finish_pending) begin
            d_done = 1'b0;
          end else if (!cw_open) begin
            if (result_free) begin
              d_done = 1'b1;
              orphan_finish = 1'b1;
            end
          end else if (!h_valid && !n_valid) begin
            d_done = 1'b1;
            exec_finish = 1'b1;
          end
        end
        default: begin
          d_done = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_mask <= 3'b000;
    end else if (d_load) begin
      d_valid <= 1'b1;
      d_mask <= p_mask;
    end else if (d_done) begin
      d_valid <= 1'b0;
      d_mask <= 3'b000;
    end else if (x_push) begin
      d_mask <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (d_load) begin
      d_funct <= p_funct;
      d_row <= decoded_row;
      d_rotation <= decoded_rotation;
      d_subrow <= p_subrow;
      d_msg_row <= decoded_msg_row;
      d_pass_last <= p_pass_last;
      d_zero <= p_zero;
      d_info_columns <= p_info_columns;
      d_passes <= p_passes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_open <= 1'b0;
      cw_buffer <= 1'b0;
      finish_pending <= 1'b0;
      finish_buffer <= 1'b0;
    end else begin
      if (exec_start) begin
        cw_open <= 1'b1;
        cw_buffer <= decode_buffer;
      end
      if (exec_finish) begin
        cw_open <= 1'b0;
        finish_pending <= 1'b1;
        finish_buffer <= cw_buffer;
      end else if (produce_result) begin
        finish_pending <= 1'b0;
      end
    end
  end

  assign codeword_open = cw_open;
  assign lifting = cw_buffer ? buffer_liftings[3:2] : buffer_liftings[1:0];
  assign decode_start = exec_start;
  assign start_info_columns = d_info_columns;
  assign start_passes = d_passes;

  // RESULT
  // res_ready is left out so that the port input reaches no counter or buffer state in the same
  // cycle, at the cost of one cycle between back-to-back results.
  assign result_free = !res_valid;
  assign produce_result = finish_pending && (outstanding[finish_buffer] == 2'd0) && result_free;
  assign decode_finish = produce_result;
  assign result_event = produce_result || orphan_finish;

  always_comb begin
    if (orphan_finish) begin
      result_word = 32'h4000_0000;
    end else begin
      result_word = {stopped[finish_buffer], 14'd0, finish_buffer, pass_counts[16*finish_buffer +: 16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (result_event) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_event) begin
      res_data <= result_word;
    end
  end

  // PASS EXPANSION
  logic [4:0] x_entry;
  logic [2:0] x_seen;
  logic       x_set;
  row_cycle_t x_cycle;

  assign x_cycle.row = {cw_buffer, d_row[slot]};
  assign x_cycle.msg_row = d_msg_row[slot];
  assign x_cycle.rotation = d_rotation[slot];
  assign x_cycle.subrow = d_subrow[slot];
  assign x_cycle.entry = x_entry;
  assign x_cycle.first = !x_seen[d_subrow[slot]];
  assign x_cycle.set = x_set;
  assign x_cycle.pass_first = !pass_open;
  assign x_cycle.pass_last = d_pass_last && last_slot;
  assign x_cycle.zero = d_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      x_entry <= 5'd0;
      x_seen <= 3'b000;
      x_set <= 1'b0;
    end else if (x_push) begin
      if (x_cycle.pass_last) begin
        pass_open <= 1'b0;
        x_entry <= 5'd0;
        x_seen <= 3'b000;
        x_set <= !x_set;
      end else begin
        pass_open <= 1'b1;
        x_entry <= x_entry + 5'd1;
        x_seen[d_subrow[slot]] <= 1'b1;
      end
    end
  end

  // SCOREBOARD
  // The pending bit of each queued row-cycle is kept current with this edge's set and clear, so the
  // issue decision for the next cycle is registered and cycle 0 drives the macros from flip-flops.
  logic [255:0] pending;
  logic [255:0] pending_set;
  logic [255:0] pending_clear;
  logic         issue_q;
  logic         msg_read_q;
  row_cycle_t   h_cycle;
  row_cycle_t   n_cycle;
  logic         h_pending;
  logic         n_pending;
  logic         h_take;
  logic         x_pending;
  logic         h_pending_held;
  logic         n_pending_held;
  logic         h_valid_next;
  logic         h_pass_first_next;
  logic         h_pass_last_next;
  logic         h_zero_next;
  logic         h_pending_next;
  logic         n_valid_next;
  logic         n_pending_next;

  assign pending_set = issue_q ? (256'd1 << h_cycle.row) : 256'd0;
  assign pending_clear = clear_valid ? (256'd1 << clear_row) : 256'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 256'd0;
    end else begin
      pending <= (pending | pending_set) & ~pending_clear;
    end
  end

  assign x_pending = (pending[x_cycle.row] || (issue_q && h_cycle.row == x_cycle.row)) && !(clear_valid && clear_row == x_cycle.row);
  assign n_pending_held = (n_pending || (issue_q && h_cycle.row == n_cycle.row)) && !(clear_valid && clear_row == n_cycle.row);
  assign h_pending_held = h_pending && !(clear_valid && clear_row == h_cycle.row);

  // HEAD AND NEXT ROW-CYCLE
  logic n_take;

  assign h_take = issue_q || !h_valid;
  assign n_take = h_take || !n_valid;
  assign n_free = n_take;
  assign h_valid_next = h_take ? n_valid : 1'b1;
  assign h_pass_first_next = h_take ? n_cycle.pass_first : h_cycle.pass_first;
  assign h_pass_last_next = h_take ? n_cycle.pass_last : h_cycle.pass_last;
  assign h_zero_next = h_take ? n_cycle.zero : h_cycle.zero;
  assign h_pending_next = h_take ? n_pending_held : h_pending_held;
  assign n_valid_next = n_take ? x_push : 1'b1;
  assign n_pending_next = n_take ? x_pending : n_pending_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      n_valid <= 1'b0;
      h_pending <= 1'b0;
      n_pending <= 1'b0;
    end else begin
      h_valid <= h_valid_next;
      n_valid <= n_valid_next;
      h_pending <= h_pending_next;
      n_pending <= n_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (h_take) begin
      h_cycle <= n_cycle;
    end
    if (n_take) begin
      n_cycle <= x_cycle;
    end
  end

  // PASS RULES
  logic [4:0] spacing;
  logic [4:0] spacing_next;
  logic [1:0][1:0] outstanding_next;
  logic [2:0] outstanding_total;
  logic       pass_closing;
  logic       issue_next;

  assign pass_closing = issue_q && h_cycle.pass_last;

  always_comb begin
    if (pass_closing) begin
      spacing_next = h_cycle.entry;
    end else if (spacing != 5'd0) begin
      spacing_next = spacing - 5'd1;
    end else begin
      spacing_next = 5'd0;
    end
    for (int b = 0; b < 2; b++) begin
      outstanding_next[b] = outstanding[b];
      if (pass_closing && h_cycle.row[7] == 1'(b)) begin
        outstanding_next[b] = outstanding_next[b] + 2'd1;
      end
      if (pass_written && pass_written_buffer == 1'(b)) begin
        outstanding_next[b] = outstanding_next[b] - 2'd1;
      end
    end
  end

  assign outstanding_total = 3'(outstanding_next[0]) + 3'(outstanding_next[1]);
  assign issue_next = h_valid_next && !h_pending_next && !(h_pass_last_next && spacing_next != 5'd0) && !(h_pass_first_next && outstanding_total >= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 5'd0;
      outstanding <= '0;
      issue_q <= 1'b0;
      msg_read_q <= 1'b0;
    end else begin
      spacing <= spacing_next;
      outstanding <= outstanding_next;
      issue_q <= issue_next;
      msg_read_q <= issue_next && !h_zero_next;
    end
  end

  // CYCLE 0 OUTPUTS
  assign rd_issue = issue_q;
  assign rd_row = h_cycle.row;
  assign rd_msg_en = msg_read_q;
  assign rd_msg_row = h_cycle.msg_row;
  assign rd_rotation = h_cycle.rotation;
  assign rd_entry = h_cycle.entry;
  assign rd_subrow = h_cycle.subrow;
  assign rd_first = h_cycle.first;
  assign rd_set = h_cycle.set;
  assign rd_pass_last = h_cycle.pass_last;
  assign rd_zero = h_cycle.zero;

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(result_event && res_valid && !res_ready)) else $error("result produced over an untaken result");
    assert (!(exec_finish && finish_pending)) else $error("FINISH executed with an earlier result still to be produced");
    assert (!issue_q || (h_valid && !h_pending && !pending[h_cycle.row])) else $error("row-cycle issued on pending posterior row %0d", h_cycle.row);
    assert (!h_valid || h_pending == pending[h_cycle.row]) else $error("head pending bit out of step for row %0d", h_cycle.row);
    assert (!n_valid || n_pending == pending[n_cycle.row]) else $error("queued pending bit out of step for row %0d", n_cycle.row);
    assert (!(pass_written && outstanding[pass_written_buffer] == 2'd0)) else $error("pass write-back ended with no pass outstanding");
    assert (!produce_result || pending[{finish_buffer, 7'd0} +: 128] == 128'd0) else $error("result of buffer %0d produced with rows still pending", finish_buffer);
  end

endmodule
