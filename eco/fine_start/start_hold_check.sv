// Fine start hold checker

`ifndef START_HOLD_CYCLES
`define START_HOLD_CYCLES 4
`endif

module start_hold_check #(
  parameter int HOLD = 4
) (
  input logic               clk,
  input logic               rst_n,
  input logic               arm_accepted,
  input logic [2:0]         index_section,
  input logic [2:0]         table_section,
  input logic [14:0]        arm_peak_bin,
  input logic [11:0]        arm_peak_fraction,
  input logic signed [15:0] start0_re,
  input logic signed [15:0] start0_im,
  input logic signed [15:0] start1_re,
  input logic signed [15:0] start1_im,
  input logic signed [15:0] start2_re,
  input logic signed [15:0] start2_im
);

  logic        started = 1'b0;
  logic [3:0]  settled = '0;
  logic [26:0] history [HOLD];
  logic signed [15:0] want_re [3];
  logic signed [15:0] want_im [3];

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count cycles out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else if (settled != 4'd15) begin
      settled <= settled + 4'd1;
    end
  end

  // Keep the peak inputs of the last cycles
  always_ff @(posedge clk) begin
    history[0] <= {arm_peak_bin, arm_peak_fraction};
    for (int i = 1; i < HOLD; i++) begin
      history[i] <= history[i - 1];
    end
  end

  // Assume the detector's hold before arm
  // The detector arms at least 14 cycles after its last change, and only out of reset.
  always_comb begin
    if (arm_accepted) begin
      assume (rst_n);
      assume (settled > 4'(HOLD));
      for (int i = 0; i < HOLD; i++) begin
        assume (history[i] == {arm_peak_bin, arm_peak_fraction});
      end
    end
  end

  // Look up the start of every peak
  for (genvar s = 0; s < 3; s++) begin : g_want
    rx_notch_rom u_table (
      .bin           (arm_peak_bin[5 * s +: 5]),
      .fraction      (arm_peak_fraction[4 * s +: 4]),
      .edge_index    (6'd0),
      .coefficient_re(want_re[s]),
      .coefficient_im(want_im[s]),
      .edge_value    ()
    );
  end

  // Check that one section is indexed at a time
  always_comb begin
    if (rst_n) begin
      assert (index_section == 3'b001 || index_section == 3'b010 || index_section == 3'b100);
      assert (table_section == '0 || table_section == {index_section[0], index_section[2:1]});
    end
  end

  // Check every start register at arm
  always_comb begin
    if (arm_accepted) begin
      assert (start0_re == want_re[0] && start0_im == want_im[0]);
      assert (start1_re == want_re[1] && start1_im == want_im[1]);
      assert (start2_re == want_re[2] && start2_im == want_im[2]);
    end
  end

endmodule

bind rx_notch_bank start_hold_check #(
  .HOLD (`START_HOLD_CYCLES)
) u_start_hold_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .arm_accepted     (arm_accepted),
  .index_section    (index_section),
  .table_section    (table_section),
  .arm_peak_bin     (arm_peak_bin),
  .arm_peak_fraction(arm_peak_fraction),
  .start0_re        (start_re[0]),
  .start0_im        (start_im[0]),
  .start1_re        (start_re[1]),
  .start1_im        (start_im[1]),
  .start2_re        (start_re[2]),
  .start2_im        (start_im[2])
);
