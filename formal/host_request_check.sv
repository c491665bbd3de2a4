// Host read request checker

module host_request_check (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic        hreadyout,
  input logic        core_rst_n,
  input logic        read_request,
  input logic [8:0]  read_address
);

  logic       started = 1'b0;
  logic       address_phase;
  logic       outside;
  logic       refused;
  logic       reset_held;
  logic       refused_held;
  logic       read_held;
  logic [8:0] word_held;
  logic       request_held;

  // Start from a host reset
  always_ff @(posedge hclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!hresetn);
    end
  end

  // Decode the refusal from the interface rules, apart from the RTL decode
  assign address_phase = hreadyout && hready && hsel && htrans[1];
  assign outside = haddr > 12'h0FF && (haddr < 12'h400 || haddr > 12'h7FF);
  assign refused = hsize != 3'd2
                || haddr[1:0] != 2'd0
                || outside
                || (haddr >= 12'h400 && hwrite)
                || !core_rst_n;

  // Remember the last address phase
  always_ff @(posedge hclk) begin
    reset_held   <= hresetn;
    refused_held <= address_phase && refused;
    read_held    <= address_phase && !refused && !hwrite;
    word_held    <= haddr[10:2];
    request_held <= read_request;
  end

  // Request exactly the accepted reads, one cycle each
  always_comb begin
    if (started) begin
      if (refused_held) begin
        assert (!read_request);
      end
      if (reset_held && read_held) begin
        assert (read_request && read_address == word_held);
      end
      if (read_request) begin
        assert (reset_held && read_held && !request_held);
      end
    end
  end

endmodule

bind rx_host host_request_check u_request_check (
  .hclk         (hclk),
  .hresetn      (hresetn),
  .hsel         (hsel),
  .haddr        (haddr),
  .htrans       (htrans),
  .hwrite       (hwrite),
  .hsize        (hsize),
  .hready       (hready),
  .hreadyout    (hreadyout),
  .core_rst_n   (core_rst_n),
  .read_request (read_request),
  .read_address (read_address)
);
