// Detector arm checker

`ifndef DETECTOR_ARM_REVERSED
`define DETECTOR_ARM_REVERSED 0
`endif

module detector_arm_check #(
  parameter bit REVERSED = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic fe_valid,
  input logic arm
);

  logic started = 1'b0;

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Arm only with a strobe
  // The reversed form claims a strobe always arms, which must fail.
  always_comb begin
    if (REVERSED) begin
      assert (!fe_valid || arm);
    end else begin
      assert (!arm || fe_valid);
    end
  end

endmodule

bind rx_detector detector_arm_check #(
  .REVERSED (`DETECTOR_ARM_REVERSED)
) u_arm_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .fe_valid (fe_valid),
  .arm      (arm)
);
