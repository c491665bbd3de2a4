// Notch split add checker

`ifndef NOTCH_STROBE_SPACING
`define NOTCH_STROBE_SPACING 18
`endif

`ifndef NOTCH_SPACE_EVERY_STROBE
`define NOTCH_SPACE_EVERY_STROBE 1
`endif

`ifndef NOTCH_ARM_WITH_STROBE
`define NOTCH_ARM_WITH_STROBE 1
`endif

module notch_split_add_check #(
  parameter int STROBE_SPACING = 18,
  parameter bit SPACE_EVERY_STROBE = 1'b1,
  parameter bit ARM_WITH_STROBE = 1'b1
) (
  input logic               clk,
  input logic               rst_n,
  input logic               fe_valid,
  input logic               arm,
  input logic               arm_accepted,
  input logic [4:0]         read_tag,
  input logic signed [25:0] read_re,
  input logic signed [25:0] read_im,
  input logic [2:0]         split_write,
  input logic signed [25:0] accumulator_re [3],
  input logic signed [25:0] accumulator_im [3]
);

  logic               started = 1'b0;
  logic [5:0]         since_strobe = '1;
  logic [1:0]         read_section;
  logic signed [25:0] word_read_re;
  logic signed [25:0] word_read_im;

  // Start from reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count cycles since the last strobe
  // The count restarts at a reset because the whole bank restarts with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_strobe <= '1;
    end else if (fe_valid) begin
      since_strobe <= 6'd1;
    end else if (since_strobe != '1) begin
      since_strobe <= since_strobe + 6'd1;
    end
  end

  // Space the strobes and tie the arm to a strobe
  always_comb begin
    if (rst_n && fe_valid && (SPACE_EVERY_STROBE || arm)) begin
      assume (since_strobe >= 6'(STROBE_SPACING));
    end
    if (ARM_WITH_STROBE) begin
      assume (!arm || fe_valid);
    end
  end

  // Keep what the split add read
  always_ff @(posedge clk) begin
    read_section <= read_tag[1:0];
    word_read_re <= read_re;
    word_read_im <= read_im;
  end

  // Match the landed write against its read
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if (rst_n && split_write[s] && !arm_accepted) begin
        assert (read_section == 2'(s));
        assert (accumulator_re[s] == word_read_re);
        assert (accumulator_im[s] == word_read_im);
      end
    end
  end

  // Reach a landed split write
  always_comb begin
    cover (rst_n && |split_write && !arm_accepted);
  end

endmodule

bind rx_notch_bank notch_split_add_check #(
  .STROBE_SPACING     (`NOTCH_STROBE_SPACING),
  .SPACE_EVERY_STROBE (`NOTCH_SPACE_EVERY_STROBE),
  .ARM_WITH_STROBE    (`NOTCH_ARM_WITH_STROBE)
) u_split_add_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .fe_valid      (fe_valid),
  .arm           (arm),
  .arm_accepted  (arm_accepted),
  .read_tag      (g_unit[0].result),
  .read_re       (g_unit[0].g_split_add.selected_re),
  .read_im       (g_unit[0].g_split_add.selected_im),
  .split_write   (update_write[0]),
  .accumulator_re(accumulator_re),
  .accumulator_im(accumulator_im)
);
