// AHB-Lite slave on hclk that requests dec_clk register accesses through a four-phase handshake.
module ldpc_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peer_offline,
  output logic        offline_seen,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,         // bit 0 (sequential) changes nothing
  input  logic        hwrite,
  input  logic [2:0]  hsize,          // word transfers only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic        req_write,
  output logic [2:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C445043;

  logic        pending;
  logic        address_phase;
  logic [2:0]  index;
  logic [31:0] local_value;
  logic        ack_seen;
  logic [2:0]  settle;
  logic        ack_idle;
  logic        peer_down;
  logic        bridge;
  logic [2:0]  access_index;
  logic        access_write;
  logic [31:0] read_data;

  ldpc_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  ldpc_sync2 u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_offline),
    .q     (peer_down)
  );

  assign hresp = 1'b0;
  assign address_phase = hsel && hready && htrans[1];

  // After a reset the acknowledge is trusted only from the third edge on. By then an acknowledge
  // that dec_clk raised for the abandoned access has reached the synchronizer, so no new request
  // can be completed by it, even after a short hresetn pulse.
  assign ack_idle = settle[2] && !ack_seen;

  assign hrdata = read_data;

  // BRIDGE and the admission of an access both follow offline_seen, so an access while BRIDGE
  // reads 1 completes at once. In the first three cycles after hresetn offline_seen still holds
  // its reset value, and an access is taken and then served or abandoned on the synchronizer.
  assign bridge = offline_seen;

  // ADDRESS DECODE
  always_comb begin
    index = 3'd0;
    local_value = 32'd0;
    case (haddr)
      12'h000: local_value = IDENTIFICATION;
      12'h004: index = 3'd1;
      12'h008: index = 3'd2;
      12'h00C: index = 3'd3;
      12'h010: index = 3'd4;
      12'h014: index = 3'd5;
      12'h018: local_value = {31'd0, bridge};
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // TRANSFER CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      req <= 1'b0;
      hreadyout <= 1'b1;
      read_data <= 32'd0;
      access_index <= 3'd0;
      access_write <= 1'b0;
    end else if (!pending) begin
      if (address_phase) begin
        if ((index != 3'd0) && !(settle[2] && offline_seen)) begin
          pending <= 1'b1;
          hreadyout <= 1'b0;
          access_index <= index;
          access_write <= hwrite;
        end else begin
          read_data <= local_value;
        end
      end
    end else if (peer_down) begin
      pending <= 1'b0;
      req <= 1'b0;
      hreadyout <= 1'b1;
      read_data <= 32'd0;
    end else if (!req) begin
      req <= ack_idle;
    end else if (ack_seen) begin
      pending <= 1'b0;
      req <= 1'b0;
      hreadyout <= 1'b1;
      read_data <= ack_rdata;
    end
  end

  // RESET HANDSHAKE
  // offline_seen rises at the edge that abandons an open access, and stays high while the peer is
  // offline, so no request is open while it is high. The dec_clk side waits for it before it
  // serves again, so a request raised before this side saw the reset is never served after it.
  // It resets high, because hresetn also clears the request, and follows the synchronizer only
  // once that passes real samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offline_seen <= 1'b1;
    end else if (settle[1]) begin
      offline_seen <= peer_down;
    end
  end

  // HELD REQUEST DATA
  // Loaded only while an access waits with the request low, and never reset, so a reset of
  // either domain cannot change what the other side samples.
  always_ff @(posedge clk) begin
    if (pending && !req) begin
      req_index <= access_index;
      req_write <= access_write;
      req_wdata <= hwdata;
    end
  end

endmodule
