// Front-end strobe spacing checker

`ifndef FRONT_END_TOGGLE_LOCKED
`define FRONT_END_TOGGLE_LOCKED 1
`endif

`ifndef FRONT_END_STROBE_SPACING
`define FRONT_END_STROBE_SPACING 18
`endif

module front_end_spacing_check #(
  parameter bit TOGGLE_LOCKED = 1'b1,
  parameter int STROBE_SPACING = 18
) (
  input logic clk,
  input logic rst_n,
  input logic adc_toggle,
  input logic fe_valid
);

  localparam int ADC_RATIO = 6;

  logic       started = 1'b0;
  logic [2:0] adc_phase;
  logic [2:0] since_change = '1;
  logic       toggle_held;
  logic [5:0] since_strobe = '1;

  // Start from a core reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count core cycles of the ADC period
  // The phase starts at any value, which covers every alignment of the two clocks.
  always_ff @(posedge clk) begin
    adc_phase <= adc_phase == 3'(ADC_RATIO - 1) ? 3'd0 : adc_phase + 3'd1;
    toggle_held <= adc_toggle;
    if (adc_toggle != toggle_held) begin
      since_change <= 3'd1;
    end else if (since_change != '1) begin
      since_change <= since_change + 3'd1;
    end
  end

  // Move the toggle only at an ADC edge, or at most once in six core cycles
  always_comb begin
    assume (adc_phase < 3'(ADC_RATIO));
    if (started && TOGGLE_LOCKED) begin
      assume (adc_phase == 3'd0 || adc_toggle == toggle_held);
    end
    if (started && !TOGGLE_LOCKED) begin
      assume (adc_toggle == toggle_held || since_change >= 3'(ADC_RATIO));
    end
  end

  // Count cycles since the last strobe, across core resets too
  always_ff @(posedge clk) begin
    if (fe_valid) begin
      since_strobe <= 6'd1;
    end else if (since_strobe != '1) begin
      since_strobe <= since_strobe + 6'd1;
    end
  end

  // Space the strobes
  always_comb begin
    if (fe_valid) begin
      assert (since_strobe >= 6'(STROBE_SPACING));
    end
  end

  // Reach a strobe, and one after the shortest spacing
  always_comb begin
    cover (fe_valid && since_strobe == 6'(STROBE_SPACING));
  end

endmodule

bind rx_front_end front_end_spacing_check #(
  .TOGGLE_LOCKED  (`FRONT_END_TOGGLE_LOCKED),
  .STROBE_SPACING (`FRONT_END_STROBE_SPACING)
) u_spacing_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .adc_toggle (adc_toggle),
  .fe_valid   (fe_valid)
);
