// Peak pick over the channel bins

module rx_detector_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        start,
  input  logic [12:0] sum,
  input  logic [7:0]  threshold,
  input  logic [7:0]  floor,
  input  logic        bin_reaches_floor,
  input  logic [63:0] word_a,
  input  logic [63:0] word_b,
  output logic [2:0]  peak_valid,
  output logic [14:0] peak_bin,
  output logic [11:0] peak_fraction,
  output logic [7:0]  mean,
  output logic [4:0]  candidates,
  output logic        streaming
);

  localparam int QUOTIENT_BITS = 4;

  logic [5:0] position;
  logic [7:0] next;
  logic [7:0] current;
  logic [7:0] previous;
  logic       current_reaches_floor;
  logic       testing;
  logic [4:0] current_bin;
  logic [8:0] threshold_level;
  logic       candidate;
  logic [7:0] peak_level [3];
  logic       above [3];
  logic [7:0] lower_step;
  logic [7:0] upper_step;
  logic [7:0] peak_lower_step [3];
  logic [7:0] peak_upper_step [3];
  logic       divide_load;
  logic       divide_step;

  // Count the bins as they stream out of the spectrum banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 6'd40;
    end else if (flush) begin
      position <= 6'd40;
    end else if (start) begin
      position <= '0;
    end else if (position != 6'd40) begin
      position <= position + 6'd1;
    end
  end

  assign streaming = position < 6'd32;
  assign next = !streaming ? 8'd0 : position[4] ? word_b[8*position[2:0] +: 8] : word_a[8*position[2:0] +: 8];
  assign testing = position >= 6'd1 && position <= 6'd32;

  assign current_bin = 5'(position - 6'd1);

  // Steps from each neighbour up to the bin under test
  assign lower_step = current - previous;
  assign upper_step = current - next;

  // Hold a window of three bins, the threshold over the mean, and whether
  // the bin reaches the floor in its history or in this window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_reaches_floor <= 1'b0;
      previous <= '0;
      mean <= '0;
      threshold_level <= '0;
    end else if (start) begin
      current <= '0;
      current_reaches_floor <= 1'b0;
      previous <= '0;
      mean <= sum[12:5];
      threshold_level <= {1'b0, sum[12:5]} + {1'b0, threshold};
    end else begin
      current <= next;
      current_reaches_floor <= next >= floor || bin_reaches_floor;
      previous <= current;
    end
  end

  assign candidate = testing && current > previous && current >= next && {1'b0, current} > threshold_level && current_reaches_floor;
  assign above[0] = !peak_valid[0] || current > peak_level[0];
  assign above[1] = !peak_valid[1] || current > peak_level[1];
  assign above[2] = !peak_valid[2] || current > peak_level[2];

  // Insert a candidate into the sorted list of three
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= '0;
      peak_bin <= '0;
      peak_level[0] <= '0;
      peak_level[1] <= '0;
      peak_level[2] <= '0;
      candidates <= '0;
    end else if (start) begin
      peak_valid <= '0;
      peak_bin <= '0;
      peak_level[0] <= '0;
      peak_level[1] <= '0;
      peak_level[2] <= '0;
      candidates <= '0;
    end else if (candidate && !flush) begin
      candidates <= candidates + 5'd1;
      if (above[0]) begin
        peak_valid <= {peak_valid[1:0], 1'b1};
        peak_bin <= {peak_bin[9:0], current_bin};
        peak_level[2] <= peak_level[1];
        peak_level[1] <= peak_level[0];
        peak_level[0] <= current;
      end else if (above[1]) begin
        peak_valid <= {peak_valid[1], 2'b11};
        peak_bin <= {peak_bin[9:5], current_bin, peak_bin[4:0]};
        peak_level[2] <= peak_level[1];
        peak_level[1] <= current;
      end else if (above[2]) begin
        peak_valid <= 3'b111;
        peak_bin <= {current_bin, peak_bin[9:0]};
        peak_level[2] <= current;
      end
    end
  end

  // Keep the neighbour steps of each listed peak in list order. A slot
  // without a peak keeps old steps, which its bin of 0 makes unused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        peak_lower_step[s] <= '0;
        peak_upper_step[s] <= '0;
      end
    end else if (candidate && !flush) begin
      if (above[0]) begin
        peak_lower_step[2] <= peak_lower_step[1];
        peak_upper_step[2] <= peak_upper_step[1];
        peak_lower_step[1] <= peak_lower_step[0];
        peak_upper_step[1] <= peak_upper_step[0];
        peak_lower_step[0] <= lower_step;
        peak_upper_step[0] <= upper_step;
      end else if (above[1]) begin
        peak_lower_step[2] <= peak_lower_step[1];
        peak_upper_step[2] <= peak_upper_step[1];
        peak_lower_step[1] <= lower_step;
        peak_upper_step[1] <= upper_step;
      end else if (above[2]) begin
        peak_lower_step[2] <= lower_step;
        peak_upper_step[2] <= upper_step;
      end
    end
  end

  // Divide once the list is final, one quotient bit a cycle
  assign divide_load = position == 6'd33;
  assign divide_step = position >= 6'd34 && position < 6'(34 + QUOTIENT_BITS);

  for (genvar s = 0; s < 3; s++) begin : g_fraction
    logic signed [8:0] difference;
    logic [7:0] dividend;
    logic [8:0] divisor;
    logic [9:0] doubled;
    logic signed [10:0] trial;
    logic [8:0] remainder;
    logic [QUOTIENT_BITS-1:0] quotient;
    logic negative;
    logic on_edge;
    logic [3:0] fraction;

    // Form |L+ - L-| over 2 L0 - L- - L+ from the two steps
    assign difference = $signed({1'b0, peak_lower_step[s]}) - $signed({1'b0, peak_upper_step[s]});
    assign negative = difference < 0;
    assign dividend = negative ? 8'(-difference) : 8'(difference);
    assign divisor = {1'b0, peak_lower_step[s]} + {1'b0, peak_upper_step[s]};
    assign doubled = {remainder, 1'b0};
    assign trial = $signed({1'b0, doubled}) - $signed({2'b00, divisor});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder <= '0;
        quotient <= '0;
      end else if (divide_load) begin
        remainder <= {1'b0, dividend};
      end else if (divide_step) begin
        remainder <= trial >= 0 ? 9'(trial) : 9'(doubled);
        quotient <= {quotient[QUOTIENT_BITS-2:0], trial >= 0};
      end
    end

    rx_detector_fraction u_table (
      .negative(negative),
      .quotient(quotient),
      .fraction(fraction)
    );

    // A peak on an edge bin lacks a neighbour and starts on its centre
    assign on_edge = peak_bin[5 * s +: 5] == 5'd0 || peak_bin[5 * s +: 5] == 5'd31;
    assign peak_fraction[4 * s +: 4] = on_edge ? 4'd0 : fraction;
  end

endmodule
