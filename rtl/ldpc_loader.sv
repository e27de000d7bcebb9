// Stages LLR beats by block column and writes each column's rows into the load buffer.
module ldpc_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lifting,
  input  logic [2:0]   offset,
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [55:0]  llr_data,
  input  logic         load_free,
  input  logic         load_buffer,
  output logic         load_take,
  output logic         load_done,
  output logic [1:0]   load_lifting,        // CONFIG in force when the codeword's first beat was offered
  output logic [2:0]   load_offset,
  output logic         wr_req,
  output logic [7:0]   wr_row,
  output logic [188:0] wr_data,
  input  logic         wr_grant
);

  localparam int LANES = 27;
  localparam int BEAT = 8;
  localparam int STAGE = 88;           // one column of 81 values and the overflow of a straddling beat

  // CODEWORD STATE
  logic       active;
  logic       buffer;
  logic [1:0] sub_rows;                // S, 1 to 3
  logic [7:0] beats_taken;
  logic       beats_done;
  logic [6:0] column_size;
  logic [6:0] fill_limit;
  logic [7:0] last_beat;
  logic [6:0] final_row;

  // BEAT REGISTER
  logic        beat_valid;
  logic [55:0] beat_data;
  logic [6:0]  beat_value [BEAT];
  logic [6:0]  rotated [BEAT];

  // STAGE
  logic [6:0] stage [STAGE];
  logic [6:0] fill;
  logic       full;
  logic [6:0] carry [BEAT - 1];
  logic       in_window [STAGE];

  // ROW OUTPUT
  logic [1:0]   row_in_column;
  logic [6:0]   row_count;
  logic         last_out;
  logic [188:0] row_value;

  // CONFIG OF THE OFFERED CODEWORD
  logic       offered;
  logic [1:0] offered_lifting;
  logic [2:0] offered_offset;
  logic [1:0] take_lifting;
  logic [2:0] take_offset;

  // HANDSHAKES
  logic take;
  logic accept;
  logic drain;
  logic load_row;
  logic column_end;
  logic finish;

  // NEXT STATE
  logic       active_next;
  logic       beats_done_next;
  logic       beat_valid_next;
  logic       full_next;
  logic       ready_next;

  // SIZES OF THE CODEWORD
  always_comb begin
    case (sub_rows)
      2'd1: begin
        column_size = 7'd27;
        fill_limit = 7'd19;
        last_beat = 8'd80;
        final_row = 7'd23;
      end
      2'd2: begin
        column_size = 7'd54;
        fill_limit = 7'd46;
        last_beat = 8'd161;
        final_row = 7'd47;
      end
      default: begin
        column_size = 7'd81;
        fill_limit = 7'd73;
        last_beat = 8'd242;
        final_row = 7'd71;
      end
    endcase
  end

  // A first beat that waits for a free buffer keeps the CONFIG of the cycle in which it was first
  // offered, because firmware may write CONFIG for the next codeword as soon as the beat is out.
  assign take = !active && !load_done && load_free && llr_valid;
  assign take_lifting = offered ? offered_lifting : lifting;
  assign take_offset = offered ? offered_offset : offset;
  assign accept = llr_valid && llr_ready;
  assign drain = beat_valid && !full;
  assign load_row = full && (!wr_req || wr_grant);
  assign column_end = load_row && (row_in_column == sub_rows - 2'd1);
  assign finish = wr_grant && last_out;

  // BEAT ALIGNMENT
  // The beat is rotated by the fill phase, so stage position p always takes rotated value p mod 8.
  always_comb begin
    for (int i = 0; i < BEAT; i++) begin
      beat_value[i] = beat_data[7*i +: 7];
      if (beat_data[7*i +: 7] == 7'h40) begin
        beat_value[i] = 7'h41;
      end
    end
    for (int m = 0; m < BEAT; m++) begin
      rotated[m] = beat_value[3'(m) - fill[2:0]];
    end
  end

  // STAGE WINDOW
  always_comb begin
    for (int p = 0; p < STAGE; p++) begin
      in_window[p] = ((fill[6:3] == 4'(p / BEAT)) && (3'(p % BEAT) >= fill[2:0]))
                  || ((fill[6:3] + 4'd1 == 4'(p / BEAT)) && (3'(p % BEAT) < fill[2:0]));
    end
  end

  // OVERFLOW OF THE NEXT COLUMN
  always_comb begin
    for (int p = 0; p < BEAT - 1; p++) begin
      case (sub_rows)
        2'd1: carry[p] = stage[27 + p];
        2'd2: carry[p] = stage[54 + p];
        default: carry[p] = stage[81 + p];
      endcase
    end
  end

  // ROW SELECTION
  // Lane l of row r holds value l*S + r of the column.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (sub_rows)
        2'd1: row_value[7*lane +: 7] = stage[lane];
        2'd2: row_value[7*lane +: 7] = row_in_column[0] ? stage[2*lane + 1] : stage[2*lane];
        default: begin
          case (row_in_column)
            2'd1: row_value[7*lane +: 7] = stage[3*lane + 1];
            2'd2: row_value[7*lane +: 7] = stage[3*lane + 2];
            default: row_value[7*lane +: 7] = stage[3*lane];
          endcase
        end
      endcase
    end
  end

  // NEXT STATE
  always_comb begin
    active_next = active;
    if (take) begin
      active_next = 1'b1;
    end else if (finish) begin
      active_next = 1'b0;
    end

    beats_done_next = beats_done;
    if (take) begin
      beats_done_next = 1'b0;
    end else if (accept && (beats_taken == last_beat)) begin
      beats_done_next = 1'b1;
    end

    beat_valid_next = beat_valid;
    if (accept) begin
      beat_valid_next = 1'b1;
    end else if (drain) begin
      beat_valid_next = 1'b0;
    end

    // A drain fills the column when at most eight values were missing, and the overflow
    // left after the last row never fills the next one.
    full_next = full;
    if (drain) begin
      full_next = fill >= fill_limit;
    end else if (column_end) begin
      full_next = 1'b0;
    end

    // Ready for the next cycle only if a beat taken then finds the beat register free or draining.
    ready_next = active_next && !beats_done_next && (!beat_valid_next || !full_next);
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      buffer <= 1'b0;
      sub_rows <= 2'd3;
      beats_taken <= 8'd0;
      beats_done <= 1'b0;
      beat_valid <= 1'b0;
      full <= 1'b0;
      fill <= 7'd0;
      row_in_column <= 2'd0;
      row_count <= 7'd0;
      last_out <= 1'b0;
      wr_req <= 1'b0;
      load_take <= 1'b0;
      load_done <= 1'b0;
      load_lifting <= 2'd2;
      load_offset <= 3'd0;
      llr_ready <= 1'b0;
      offered <= 1'b0;
    end else begin
      active <= active_next;
      beats_done <= beats_done_next;
      beat_valid <= beat_valid_next;
      full <= full_next;
      llr_ready <= ready_next;
      load_take <= take;
      load_done <= finish;

      if (take) begin
        offered <= 1'b0;
      end else if (llr_valid && (!active || beats_done)) begin
        offered <= 1'b1;
      end

      if (take) begin
        buffer <= load_buffer;
        load_lifting <= take_lifting;
        load_offset <= take_offset;
        case (take_lifting)
          2'd0: sub_rows <= 2'd1;
          2'd1: sub_rows <= 2'd2;
          default: sub_rows <= 2'd3;
        endcase
      end

      if (take) begin
        beats_taken <= 8'd0;
      end else if (accept) begin
        beats_taken <= beats_taken + 8'd1;
      end

      if (drain) begin
        fill <= fill + 7'd8;
      end else if (column_end) begin
        fill <= fill - column_size;
      end

      if (column_end) begin
        row_in_column <= 2'd0;
      end else if (load_row) begin
        row_in_column <= row_in_column + 2'd1;
      end

      if (take) begin
        row_count <= 7'd0;
      end else if (load_row) begin
        row_count <= row_count + 7'd1;
      end

      if (load_row) begin
        wr_req <= 1'b1;
        last_out <= row_count == final_row;
      end else if (wr_grant) begin
        wr_req <= 1'b0;
        last_out <= 1'b0;
      end
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge clk) begin
    if (!offered) begin
      offered_lifting <= lifting;
      offered_offset <= offset;
    end

    if (accept) begin
      beat_data <= llr_data;
    end

    for (int p = 0; p < STAGE; p++) begin
      if (column_end && (p < BEAT - 1)) begin
        stage[p] <= carry[p % (BEAT - 1)];
      end else if (drain && in_window[p]) begin
        stage[p] <= rotated[p % BEAT];
      end
    end

    if (load_row) begin
      wr_row <= {buffer, row_count};
      wr_data <= row_value;
    end
  end

endmodule
