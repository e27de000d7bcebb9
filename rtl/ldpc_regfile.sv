// Soft-value register file of the check-node lanes, clock-gated per entry and lane group.
module ldpc_regfile #(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [4:0]   write_entry,
  input  logic [242:0] write_data,
  input  logic [DEPTH-1:0] read_select,
  output logic [242:0] read_data
);

  localparam int LANES = 27;
  localparam int WIDTH = 9;
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 8;

  logic [DEPTH-1:0] entry_write;
  wire  [DEPTH-1:0][LANES*WIDTH-1:0] entry_data;

  // WRITE ENABLES
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = write_valid && (write_entry == 5'(e));
    end
  end

  // STORAGE
  // Every lane group has its own gate per entry, so a gated clock net never leaves its group.
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    for (genvar g = 0; g < GROUPS; g++) begin : group
      localparam int FIRST = g * GROUP_LANES;
      localparam int COUNT = (g == GROUPS - 1) ? LANES - FIRST : GROUP_LANES;

      logic                   gated_clk;
      logic [COUNT*WIDTH-1:0] values;

      ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[e]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        values <= write_data[FIRST*WIDTH +: COUNT*WIDTH];
      end

      assign entry_data[e][FIRST*WIDTH +: COUNT*WIDTH] = values;
    end
  end

  // READ MUX
  // A one-hot AND-OR keeps the select load per entry line at one gate a bit.
  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (entry_data[e] & {(LANES * WIDTH){read_select[e]}});
    end
  end

endmodule
