// Notch armed-sample count checker

module notch_armed_count_check (
  input logic       clk,
  input logic       rst_n,
  input logic       fe_valid,
  input logic       arm_accepted,
  input logic [7:0] samples_armed
);

  logic       started = 1'b0;
  logic       reset_held;
  logic       strobe_held;
  logic       arm_held;
  logic [7:0] count_held;

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Remember the last cycle
  always_ff @(posedge clk) begin
    reset_held  <= rst_n;
    strobe_held <= fe_valid;
    arm_held    <= arm_accepted;
    count_held  <= samples_armed;
  end

  // Clear in reset and on an arm, then count strobes up to 255
  // The reset is asynchronous, so the count reads 0 in every cycle with rst_n low.
  always_comb begin
    if (started && (!rst_n || !reset_held)) begin
      assert (samples_armed == 8'd0);
    end
    if (started && rst_n && reset_held && arm_held) begin
      assert (samples_armed == 8'd0);
    end
    if (started && rst_n && reset_held && !arm_held && strobe_held && count_held != 8'd255) begin
      assert (samples_armed == count_held + 8'd1);
    end
    if (started && rst_n && reset_held && !arm_held && (!strobe_held || count_held == 8'd255)) begin
      assert (samples_armed == count_held);
    end
  end

endmodule

bind rx_notch_bank notch_armed_count_check u_armed_count_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .fe_valid      (fe_valid),
  .arm_accepted  (arm_accepted),
  .samples_armed (samples_armed)
);
