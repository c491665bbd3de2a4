// Payload wrapper read checker

module payload_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        write,
  input logic [31:0] read_data,
  input logic [31:0] macro_read_data,
  input logic        macro_enable,
  input logic        macro_write,
  input logic        macro_bist
);

  logic        started = 1'b0;
  logic        primed = 1'b0;
  logic        reset_held;
  logic        read_taken;
  logic        issued_held;
  logic [31:0] data_held;
  logic [31:0] word_held;

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    primed  <= started;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Track reads taken by the macro
  // A read taken at one edge is loaded from the macro output at the next.
  always_ff @(posedge clk) begin
    reset_held  <= rst_n;
    read_taken  <= rst_n && enable && !write;
    issued_held <= read_taken;
    data_held   <= read_data;
    word_held   <= macro_read_data;
  end

  // Load only after a read, hold otherwise
  always_comb begin
    if (primed && !reset_held) begin
      assert (read_data == '0);
    end
    if (primed && reset_held && issued_held) begin
      assert (read_data == word_held);
    end
    if (primed && reset_held && !issued_held) begin
      assert (read_data == data_held);
    end
  end

  // Enable the macro only for a request on its functional port
  always_comb begin
    assert (macro_enable == enable);
    assert (macro_write == write);
    assert (!macro_bist);
  end

endmodule

bind rx_sram_1p_256x32 payload_read_check u_read_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .enable          (enable),
  .write           (write),
  .read_data       (read_data),
  .macro_read_data (macro_read_data),
  .macro_enable    (u_macro.A_MEN),
  .macro_write     (u_macro.A_WEN),
  .macro_bist      (u_macro.A_BIST_EN)
);
