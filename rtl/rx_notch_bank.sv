// Adaptive notch bank

module rx_notch_bank #(
  parameter int NOTCH_MULTIPLIERS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  input  logic        window_start,
  input  logic        window_end,
  input  logic [6:0]  window_channel,
  input  logic        arm,
  input  logic [2:0]  arm_peak_valid,
  input  logic [14:0] arm_peak_bin,
  input  logic [11:0] arm_peak_fraction,
  input  logic [31:0] configuration,
  input  logic        sync_found,
  output logic        notch_state_enable,
  output logic        notch_state_write,
  output logic [7:0]  notch_state_address,
  output logic [63:0] notch_state_write_data,
  input  logic [63:0] notch_state_read_data,
  output logic        nb_valid,
  output logic [15:0] nb_i,
  output logic [15:0] nb_q,
  output logic [7:0]  busy_cycles,
  output logic        busy_load,
  output logic [2:0]  armed,
  output logic [31:0] coefficient0,
  output logic [31:0] coefficient1,
  output logic [31:0] coefficient2,
  output logic        notch_idle,
  output logic [31:0] status
);

  localparam int UNITS = NOTCH_MULTIPLIERS;
  localparam int NORMALIZE_UNIT = UNITS - 1;

  localparam logic [1:0] KIND_P = 2'd0;
  localparam logic [1:0] KIND_N = 2'd1;
  localparam logic [1:0] KIND_G = 2'd2;
  localparam logic [1:0] KIND_C = 2'd3;

  localparam logic signed [33:0] ACCUMULATOR_MIN = -34'sd33553408;
  localparam logic signed [33:0] ACCUMULATOR_MAX = 34'sd33554431;
  localparam logic signed [33:0] POWER_ONE = 34'sd268435456;

  localparam logic [4:0] SLOT_IDLE = 5'd31;
  localparam logic [4:0] SLOT_LAST = 5'd17;
  localparam logic [3:0] PREFETCH_LAST = 4'd10;

  localparam int ACTIVE = 4;

  // Saturate to the symmetric 16-bit range. Overflow is read from the top
  // bits rather than from comparators to keep the update path short.
  function automatic logic signed [15:0] saturate_sample(input logic signed [19:0] value);
    if (!value[19] && value[18:15] != 4'h0) begin
      return 16'sd32767;
    end else if (value[19] && (value[18:15] != 4'hF || value[14:0] == 15'd0)) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  // Saturate the accumulator so that its top 16 bits stay above -32768.
  // The add covers only the low 26 bits of the term. The term bits above them
  // are classed a cycle earlier as above, below or negative, and that class and
  // the top two bits of the low sum decide the overflow.
  function automatic logic signed [25:0] saturate_accumulator(input logic [26:0] low_sum, input logic above,
                                                              input logic below, input logic negative);
    logic past_range;
    past_range = low_sum[26] ^ low_sum[25];
    if (above || (!negative && past_range)) begin
      return ACCUMULATOR_MAX[25:0];
    end else if (below || (negative && !past_range) || low_sum[25:10] == 16'h8000) begin
      return ACCUMULATOR_MIN[25:0];
    end else begin
      return low_sum[25:0];
    end
  endfunction

  // Product issued by a multiplier in a slot cycle, as {active, kind, section}
  function automatic logic [4:0] schedule(input int unit, input logic [4:0] cycle);
    logic [4:0] entry;
    logic [4:0] offset;
    entry = '0;
    if (UNITS == 1) begin
      if (cycle >= 5'd1 && cycle <= 5'd12) begin
        offset = cycle - 5'd1;
        entry = {1'b1, offset / 5'd3 == 5'd0 ? KIND_P : offset / 5'd3 == 5'd1 ? KIND_N : offset / 5'd3 == 5'd2 ? KIND_G : KIND_C,
                 offset % 5'd3 == 5'd0 ? 2'd0 : offset % 5'd3 == 5'd1 ? 2'd1 : 2'd2};
      end
    end else if (unit == 0) begin
      if (cycle >= 5'd1 && cycle <= 5'd3) begin
        offset = cycle - 5'd1;
        entry = {1'b1, KIND_P, offset[1:0]};
      end else if (cycle >= 5'd7 && cycle <= 5'd9) begin
        offset = cycle - 5'd7;
        entry = {1'b1, KIND_G, offset[1:0]};
      end
    end else begin
      if (cycle >= 5'd1 && cycle <= 5'd3) begin
        offset = cycle - 5'd1;
        entry = {1'b1, KIND_N, offset[1:0]};
      end else if (cycle >= 5'd8 && cycle <= 5'd10) begin
        offset = cycle - 5'd8;
        entry = {1'b1, KIND_C, offset[1:0]};
      end
    end
    return entry;
  endfunction

  logic [4:0]  slot_cycle;

  logic signed [25:0] accumulator_re [3];
  logic signed [25:0] accumulator_im [3];
  logic signed [15:0] coefficient_re [3];
  logic signed [15:0] coefficient_im [3];
  logic signed [15:0] v_re [3];
  logic signed [15:0] v_im [3];
  logic signed [15:0] y_re [3];
  logic signed [15:0] y_im [3];
  logic signed [15:0] error [3];
  logic [1:0]  source [3];

  logic [3:0]  pole_shift;
  logic [3:0]  mu_shift;
  logic        normalize_enable;
  logic [3:0]  acquisition_shift;
  logic [3:0]  acquisition_length;
  logic [7:0]  samples_armed;
  logic [3:0]  gradient_shift;
  logic [1:0]  payload_pole_step;
  logic [1:0]  payload_mu_step;
  logic        payload;
  logic [4:0]  payload_pole_sum;
  logic [4:0]  payload_mu_sum;
  logic [3:0]  section_pole_shift;

  logic [7:0]  state_base;
  logic [239:0] state_valid;

  logic        prefetch_active;
  logic [1:0]  prefetch_word;
  logic [3:0]  prefetch_step;
  logic        prefetch_read;
  logic        prefetch_capture;
  logic        word_checked;
  logic [2:0]  sar_step;
  logic [4:0]  sar_found;
  logic        sar_in_band;

  logic signed [25:0] stored_re [3];
  logic signed [25:0] stored_im [3];
  logic [2:0]  stored_checked;
  logic [2:0]  stored_usable;
  logic [2:0]  check_failed;
  logic [4:0]  stored_bin [3];

  logic        writeback_start;
  logic        writeback_active;
  logic [1:0]  writeback_index;
  logic [2:0]  save_mask;

  logic [4:0]  last_write_cycle;
  logic        sample_written;

  logic [4:0]  next_cycle;
  logic [4:0]  planned [UNITS];
  logic [4:0]  issue [UNITS];
  logic [4:0]  tag [UNITS][3];
  logic signed [32:0] product_re [UNITS];
  logic signed [32:0] product_im [UNITS];
  logic        update_enable [UNITS];
  logic [2:0]  update_planned [UNITS];
  logic [2:0]  update_write [UNITS];
  logic signed [25:0] update_re [UNITS];
  logic signed [25:0] update_im [UNITS];

  logic [2:0]  armed_next;
  logic [2:0]  y_write;
  logic [2:0]  y_product;
  logic signed [15:0] y_minuend_re;
  logic signed [15:0] y_minuend_im;
  logic signed [15:0] y_next_re;
  logic signed [15:0] y_next_im;
  logic [2:0]  v_stage;
  logic        v_sum;
  logic signed [16:0] v_difference_re;
  logic signed [16:0] v_difference_im;
  logic signed [15:0] v_shifted_re;
  logic signed [15:0] v_shifted_im;
  logic [2:0]  v_write;
  logic signed [15:0] v_input_re;
  logic signed [15:0] v_input_im;
  logic signed [15:0] v_output_re;
  logic signed [15:0] v_output_im;
  logic signed [15:0] v_staged_re;
  logic signed [15:0] v_staged_im;

  logic        arm_accepted;
  logic [4:0]  peak_bin [3];
  logic signed [15:0] bin_re [3];
  logic signed [15:0] bin_im [3];
  logic [2:0]  match [3];
  logic [1:0]  choice [3];
  logic        chosen [3];
  logic [3:0]  peak_fraction [3];
  logic        coarse_start;
  logic [2:0]  fine_start;
  logic [2:1]  fine_waiting;
  logic [1:0]  start_step;
  logic [4:0]  start_bin;
  logic [3:0]  start_fraction;
  logic signed [15:0] start_re;
  logic signed [15:0] start_im;

  logic [5:0]  edge_index;
  logic signed [15:0] edge_value;
  logic signed [15:0] sar_im;
  logic signed [15:0] sar_re;
  logic        sar_above;

  // Count cycles from the sample strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= SLOT_IDLE;
    end else if (fe_valid) begin
      slot_cycle <= 5'd1;
    end else if (slot_cycle != SLOT_IDLE) begin
      slot_cycle <= slot_cycle + 5'd1;
    end
  end

  assign next_cycle = fe_valid ? 5'd1 : slot_cycle == SLOT_IDLE ? SLOT_IDLE : slot_cycle + 5'd1;

  // Take the 16-bit coefficients
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      coefficient_re[s] = accumulator_re[s][25:10];
      coefficient_im[s] = accumulator_im[s][25:10];
    end
  end

  // Shared multipliers
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [4:0]  entry;
    logic [2:0]  a_coefficient;
    logic        a_output;
    logic [2:0]  b_state;
    logic [2:0]  b_coefficient;
    logic [2:0]  b_error;
    logic        operand_conjugate;
    logic        operand_negate;
    logic        operand_round;
    logic signed [15:0] operand_a_re;
    logic signed [15:0] operand_a_im;
    logic signed [15:0] operand_b_re;
    logic signed [15:0] operand_b_im;
    logic [3:0]  term_shift;
    logic signed [32:0] term_re;
    logic signed [32:0] term_im;
    logic        term_above_re;
    logic        term_above_im;
    logic        term_below_re;
    logic        term_below_im;
    logic        term_negative_re;
    logic        term_negative_im;
    logic [2:0]  term_write;
    logic [26:0] low_sum_re;
    logic [26:0] low_sum_im;
    logic [4:0]  result;

    assign entry = schedule(u, next_cycle);

    // Decode the next slot cycle and its operand selects a cycle ahead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        planned[u] <= '0;
        a_coefficient <= '0;
        a_output <= 1'b0;
        b_state <= '0;
        b_coefficient <= '0;
        b_error <= '0;
        operand_conjugate <= 1'b0;
        operand_negate <= 1'b0;
        operand_round <= 1'b0;
      end else begin
        planned[u] <= entry;
        for (int s = 0; s < 3; s++) begin
          a_coefficient[s] <= entry[ACTIVE] && entry[3:2] != KIND_G && entry[1:0] == 2'(s);
          b_state[s] <= entry[ACTIVE] && (entry[3:2] == KIND_P || entry[3:2] == KIND_G) && entry[1:0] == 2'(s);
          b_coefficient[s] <= entry[ACTIVE] && entry[3:2] == KIND_N && entry[1:0] == 2'(s);
          b_error[s] <= entry[ACTIVE] && entry[3:2] == KIND_C && entry[1:0] == 2'(s);
        end
        a_output <= entry[ACTIVE] && entry[3:2] == KIND_G;
        operand_conjugate <= entry[ACTIVE] && (entry[3:2] == KIND_N || entry[3:2] == KIND_G);
        operand_negate <= entry[ACTIVE] && entry[3:2] == KIND_G;
        operand_round <= entry[ACTIVE] && entry[3:2] == KIND_P;
      end
    end

    // Keep only products of armed sections. The operands below follow the
    // plan alone to keep the section check off the path into the
    // multiplier, and a product without a valid tag is ignored.
    always_comb begin
      issue[u] = planned[u];
      if (!armed[issue[u][1:0]]) begin
        issue[u][ACTIVE] = 1'b0;
      end
      if ((issue[u][3:2] == KIND_N || issue[u][3:2] == KIND_C) && !normalize_enable) begin
        issue[u][ACTIVE] = 1'b0;
      end
    end

    // Select operands
    always_comb begin
      operand_a_re = {16{a_output}} & y_re[2];
      operand_a_im = {16{a_output}} & y_im[2];
      operand_b_re = '0;
      operand_b_im = '0;
      for (int s = 0; s < 3; s++) begin
        operand_a_re = operand_a_re | ({16{a_coefficient[s]}} & coefficient_re[s]);
        operand_a_im = operand_a_im | ({16{a_coefficient[s]}} & coefficient_im[s]);
        operand_b_re = operand_b_re | ({16{b_state[s]}} & v_re[s]) | ({16{b_coefficient[s]}} & coefficient_re[s])
                       | ({16{b_error[s]}} & error[s]);
        operand_b_im = operand_b_im | ({16{b_state[s]}} & v_im[s]) | ({16{b_coefficient[s]}} & coefficient_im[s]);
      end
    end

    rx_notch_multiplier u_multiplier (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_re      (operand_a_re),
      .a_im      (operand_a_im),
      .b_re      (operand_b_re),
      .b_im      (operand_b_im),
      .conjugate_a(operand_conjugate),
      .negate_im (operand_negate),
      .round     (operand_round),
      .product_re(product_re[u]),
      .product_im(product_im[u])
    );

    // Carry the product kind alongside the multiplier, and decode the
    // coefficient write a cycle before the result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag[u][0] <= '0;
        tag[u][1] <= '0;
        tag[u][2] <= '0;
        update_planned[u] <= '0;
      end else begin
        tag[u][0] <= issue[u];
        tag[u][1] <= tag[u][0];
        tag[u][2] <= tag[u][1];
        for (int s = 0; s < 3; s++) begin
          update_planned[u][s] <= tag[u][1][ACTIVE] && (tag[u][1][3:2] == KIND_G || tag[u][1][3:2] == KIND_C)
                                  && tag[u][1][1:0] == 2'(s) && armed_next[s];
        end
      end
    end

    // Choose the update shift. With two multipliers each one issues a
    // single update kind, so its shift needs no decode.
    if (UNITS == 1) begin : g_shared_shift
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          term_shift <= '0;
        end else begin
          term_shift <= tag[u][1][3:2] == KIND_G ? gradient_shift : 4'd2;
        end
      end
    end else if (u == 0) begin : g_gradient_shift
      assign term_shift = gradient_shift;
    end else begin : g_normalize_shift
      assign term_shift = 4'd2;
    end

    assign result = tag[u][2];

    // Scale the gradient by mu and the normalization by one half
    assign term_re = (product_re[u] >>> 2) >>> term_shift;
    assign term_im = (product_im[u] >>> 2) >>> term_shift;

    // Hold the scaled update for a cycle
    // The shift and the accumulator add do not fit one core cycle together, so every coefficient
    // write lands one cycle after its product.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_above_re <= 1'b0;
        term_above_im <= 1'b0;
        term_below_re <= 1'b0;
        term_below_im <= 1'b0;
        term_negative_re <= 1'b0;
        term_negative_im <= 1'b0;
        term_write <= '0;
      end else begin
        term_above_re <= !term_re[32] && term_re[31:26] != 6'h00;
        term_above_im <= !term_im[32] && term_im[31:26] != 6'h00;
        term_below_re <= term_re[32] && term_re[31:26] != 6'h3F;
        term_below_im <= term_im[32] && term_im[31:26] != 6'h3F;
        term_negative_re <= term_re[32];
        term_negative_im <= term_im[32];
        term_write <= update_planned[u] & {3{!window_end}};
      end
    end

    // Add the first multiplier's update a cycle early, in two halves
    // This reads the section a cycle before its write, which holds because no other write to the
    // section lands in between. A unit never writes one section in adjacent cycles, the second of
    // two multipliers never writes the section that the first one adds next, and an arm only comes
    // with a strobe.
    if (u == 0) begin : g_split_add
      logic signed [25:0] selected_re;
      logic signed [25:0] selected_im;
      logic [13:0] low_part_re;
      logic [13:0] low_part_im;
      logic [13:0] low_held_re;
      logic [13:0] low_held_im;
      logic [13:0] high_held_re [2];
      logic [13:0] high_held_im [2];

      assign selected_re = accumulator_re[result[1:0]];
      assign selected_im = accumulator_im[result[1:0]];
      assign low_part_re = {1'b0, selected_re[12:0]} + {1'b0, term_re[12:0]};
      assign low_part_im = {1'b0, selected_im[12:0]} + {1'b0, term_im[12:0]};

      // Add the high 13 bits for either carry, so that only a select is left for the next cycle
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          low_held_re <= '0;
          low_held_im <= '0;
          for (int c = 0; c < 2; c++) begin
            high_held_re[c] <= '0;
            high_held_im[c] <= '0;
          end
        end else begin
          low_held_re <= low_part_re;
          low_held_im <= low_part_im;
          for (int c = 0; c < 2; c++) begin
            high_held_re[c] <= {selected_re[25], selected_re[25:13]} + {1'b0, term_re[25:13]} + 14'(c);
            high_held_im[c] <= {selected_im[25], selected_im[25:13]} + {1'b0, term_im[25:13]} + 14'(c);
          end
        end
      end

      // Pick the high half with the carry out of the low half
      assign low_sum_re = {high_held_re[low_held_re[13]], low_held_re[12:0]};
      assign low_sum_im = {high_held_im[low_held_im[13]], low_held_im[12:0]};
    end else begin : g_forwarded_add
      logic signed [25:0] word_re;
      logic signed [25:0] word_im;
      logic [25:0] term_low_re;
      logic [25:0] term_low_im;

      // Take the word of the section, or the write of the first multiplier to it in this cycle.
      // That write is the gradient update of the same section, one cycle before this
      // normalization update, so the whole add waits for the next cycle here.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_re <= '0;
          word_im <= '0;
          term_low_re <= '0;
          term_low_im <= '0;
        end else begin
          term_low_re <= term_re[25:0];
          term_low_im <= term_im[25:0];
          if (update_write[0][result[1:0]]) begin
            word_re <= update_re[0];
            word_im <= update_im[0];
          end else begin
            word_re <= accumulator_re[result[1:0]];
            word_im <= accumulator_im[result[1:0]];
          end
        end
      end

      assign low_sum_re = {word_re[25], word_re} + {1'b0, term_low_re};
      assign low_sum_im = {word_im[25], word_im} + {1'b0, term_low_im};
    end

    assign update_re[u] = saturate_accumulator(low_sum_re, term_above_re, term_below_re, term_negative_re);
    assign update_im[u] = saturate_accumulator(low_sum_im, term_above_im, term_below_im, term_negative_im);
    assign update_write[u] = term_write;
    assign update_enable[u] = |update_write[u];
  end

  // Hold the normalization error of each section
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        error[s] <= '0;
      end
    end else if (tag[NORMALIZE_UNIT][2][ACTIVE] && tag[NORMALIZE_UNIT][2][3:2] == KIND_N) begin
      error[tag[NORMALIZE_UNIT][2][1:0]] <= saturate_sample(20'((POWER_ONE - 34'(product_re[NORMALIZE_UNIT])) >>> 15));
    end
  end

  // Arming state after this cycle
  always_comb begin
    armed_next = armed;
    if (arm_accepted) begin
      armed_next = arm_peak_valid;
    end else if (window_end) begin
      armed_next = '0;
    end
  end

  // Decode the section steps a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_write <= '0;
      y_product <= '0;
      v_stage <= '0;
      v_write <= '0;
      v_sum <= 1'b0;
    end else begin
      v_sum <= next_cycle >= 5'd6 && next_cycle <= 5'd8;
      for (int s = 0; s < 3; s++) begin
        y_write[s] <= next_cycle == 5'(4 + s);
        y_product[s] <= next_cycle == 5'(4 + s) && tag[0][1][ACTIVE] && tag[0][1][3:2] == KIND_P
                        && armed_next[s];
        v_stage[s] <= next_cycle == 5'(5 + s);
        v_write[s] <= next_cycle == 5'(7 + s);
      end
    end
  end

  // Subtract the products from the cascade, or pass the sample
  assign y_minuend_re = ({16{y_write[0]}} & fe_i) | ({16{y_write[1]}} & y_re[0]) | ({16{y_write[2]}} & y_re[1]);
  assign y_minuend_im = ({16{y_write[0]}} & fe_q) | ({16{y_write[1]}} & y_im[0]) | ({16{y_write[2]}} & y_im[1]);
  assign y_next_re = saturate_sample(20'(y_minuend_re) - 20'(product_re[0] >>> 14));
  assign y_next_im = saturate_sample(20'(y_minuend_im) - 20'(product_im[0] >>> 14));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        y_re[s] <= '0;
        y_im[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (y_write[s]) begin
          y_re[s] <= y_product[s] && !window_end ? y_next_re : y_minuend_re;
          y_im[s] <= y_product[s] && !window_end ? y_next_im : y_minuend_im;
        end
      end
    end
  end

  // Stage the next section state over the two cycles before its write
  assign v_input_re = ({16{v_stage[0]}} & fe_i) | ({16{v_stage[1]}} & y_re[0]) | ({16{v_stage[2]}} & y_re[1]);
  assign v_input_im = ({16{v_stage[0]}} & fe_q) | ({16{v_stage[1]}} & y_im[0]) | ({16{v_stage[2]}} & y_im[1]);
  assign v_output_re = ({16{v_stage[0]}} & y_re[0]) | ({16{v_stage[1]}} & y_re[1]) | ({16{v_stage[2]}} & y_re[2]);
  assign v_output_im = ({16{v_stage[0]}} & y_im[0]) | ({16{v_stage[1]}} & y_im[1]) | ({16{v_stage[2]}} & y_im[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_difference_re <= '0;
      v_difference_im <= '0;
      v_shifted_re <= '0;
      v_shifted_im <= '0;
    end else if (|v_stage) begin
      v_difference_re <= 17'(v_input_re) - 17'(v_output_re);
      v_difference_im <= 17'(v_input_im) - 17'(v_output_im);
      v_shifted_re <= v_output_re >>> section_pole_shift;
      v_shifted_im <= v_output_im >>> section_pole_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_staged_re <= '0;
      v_staged_im <= '0;
    end else if (v_sum) begin
      v_staged_re <= saturate_sample(20'(v_difference_re) + 20'(v_shifted_re));
      v_staged_im <= saturate_sample(20'(v_difference_im) + 20'(v_shifted_im));
    end
  end

  // Advance the section state once the gradient has taken the old v
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        v_re[s] <= '0;
        v_im[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (v_write[s]) begin
          v_re[s] <= armed[s] && !window_end ? v_staged_re : '0;
          v_im[s] <= armed[s] && !window_end ? v_staged_im : '0;
        end
      end
    end
  end

  // Present the output sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_valid <= 1'b0;
    end else begin
      nb_valid <= slot_cycle == 5'd6;
    end
  end

  assign nb_i = y_re[2];
  assign nb_q = y_im[2];

  // Look up the bin coefficient of each peak
  for (genvar s = 0; s < 3; s++) begin : g_peak
    assign peak_bin[s] = arm_peak_bin[5 * s +: 5];
    assign peak_fraction[s] = arm_peak_fraction[4 * s +: 4];

    if (s == 0) begin : g_table_edge
      rx_notch_rom u_table (
        .bin           (peak_bin[s]),
        .fraction      (4'd0),
        .edge_index    (edge_index),
        .coefficient_re(bin_re[s]),
        .coefficient_im(bin_im[s]),
        .edge_value    (edge_value)
      );
    end else begin : g_table
      rx_notch_rom u_table (
        .bin           (peak_bin[s]),
        .fraction      (4'd0),
        .edge_index    (6'd0),
        .coefficient_re(bin_re[s]),
        .coefficient_im(bin_im[s]),
        .edge_value    ()
      );
    end

    // Match the peak against every stored word within one bin
    for (genvar k = 0; k < 3; k++) begin : g_match
      logic signed [5:0] distance;
      assign distance = $signed({1'b0, stored_bin[k]}) - $signed({1'b0, peak_bin[s]});
      assign match[s][k] = stored_usable[k] && configuration[9] && distance >= -6'sd1 && distance <= 6'sd1;
    end
  end

  // Give each peak the first matching word that an earlier peak did not take
  always_comb begin
    logic [2:0] taken;
    taken = '0;
    for (int s = 0; s < 3; s++) begin
      chosen[s] = 1'b0;
      choice[s] = 2'd0;
      for (int k = 2; k >= 0; k--) begin
        if (match[s][k] && !taken[k]) begin
          chosen[s] = 1'b1;
          choice[s] = 2'(k);
        end
      end
      if (chosen[s] && arm_peak_valid[s]) begin
        taken[choice[s]] = 1'b1;
      end
    end
  end

  assign arm_accepted = arm && !window_end;

  // Start every fresh section between bins, unless coarse_start asks for the bin centre
  assign coarse_start = configuration[22];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      fine_start[s] = arm_peak_valid[s] && !chosen[s] && !coarse_start;
    end
  end

  // Present peak 0 to the start table until arming, then peaks 1 and 2 in the two cycles after.
  // Section s takes its first product in cycle s + 1 after the arming strobe, so each start is
  // loaded just in time and one table serves all three.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_step <= '0;
      start_bin <= '0;
      start_fraction <= '0;
      fine_waiting <= '0;
    end else if (arm_accepted) begin
      start_step <= 2'd1;
      start_bin <= peak_bin[1];
      start_fraction <= peak_fraction[1];
      fine_waiting <= fine_start[2:1];
    end else if (start_step == 2'd1) begin
      start_step <= 2'd2;
      start_bin <= peak_bin[2];
      start_fraction <= peak_fraction[2];
    end else begin
      start_step <= 2'd0;
      start_bin <= peak_bin[0];
      start_fraction <= peak_fraction[0];
    end
  end

  rx_notch_rom u_start_table (
    .bin           (start_bin),
    .fraction      (start_fraction),
    .edge_index    (6'd0),
    .coefficient_re(start_re),
    .coefficient_im(start_im),
    .edge_value    ()
  );

  // Arm, update and disarm the sections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        accumulator_re[s] <= '0;
        accumulator_im[s] <= '0;
        source[s] <= '0;
      end
      armed <= '0;
      pole_shift <= 4'd6;
      mu_shift <= 4'd12;
      normalize_enable <= 1'b1;
      acquisition_shift <= 4'd10;
      acquisition_length <= 4'd8;
      payload_pole_step <= 2'd2;
      payload_mu_step <= 2'd2;
    end else if (arm_accepted) begin
      for (int s = 0; s < 3; s++) begin
        source[s] <= '0;
        if (!arm_peak_valid[s]) begin
          accumulator_re[s] <= '0;
          accumulator_im[s] <= '0;
        end else if (chosen[s]) begin
          accumulator_re[s] <= stored_re[choice[s]];
          accumulator_im[s] <= stored_im[choice[s]];
          source[s] <= choice[s] + 2'd1;
        end else if (s == 0 && fine_start[0]) begin
          accumulator_re[s] <= {start_re, 10'd0};
          accumulator_im[s] <= {start_im, 10'd0};
        end else begin
          accumulator_re[s] <= {bin_re[s], 10'd0};
          accumulator_im[s] <= {bin_im[s], 10'd0};
        end
      end
      armed <= arm_peak_valid;
      pole_shift <= configuration[3:0];
      mu_shift <= configuration[7:4];
      normalize_enable <= configuration[8];
      acquisition_shift <= configuration[13:10];
      acquisition_length <= configuration[17:14];
      payload_pole_step <= configuration[19:18];
      payload_mu_step <= configuration[21:20];
    end else begin
      if (start_step == 2'd1 && fine_waiting[1]) begin
        accumulator_re[1] <= {start_re, 10'd0};
        accumulator_im[1] <= {start_im, 10'd0};
      end
      if (start_step == 2'd2 && fine_waiting[2]) begin
        accumulator_re[2] <= {start_re, 10'd0};
        accumulator_im[2] <= {start_im, 10'd0};
      end
      for (int u = 0; u < UNITS; u++) begin
        for (int s = 0; s < 3; s++) begin
          if (update_write[u][s]) begin
            accumulator_re[s] <= update_re[u];
            accumulator_im[s] <= update_im[u];
          end
        end
      end
      if (window_end) begin
        armed <= '0;
      end
    end
  end

  // Count samples since arming for the acquisition step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_armed <= '0;
    end else if (arm_accepted) begin
      samples_armed <= '0;
    end else if (fe_valid && samples_armed != 8'd255) begin
      samples_armed <= samples_armed + 8'd1;
    end
  end

  // Take the sync flag with each sample strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= 1'b0;
    end else if (fe_valid) begin
      payload <= sync_found;
    end
  end

  assign payload_pole_sum = {1'b0, pole_shift} + {3'd0, payload_pole_step};
  assign payload_mu_sum = {1'b0, mu_shift} + {3'd0, payload_mu_step};

  // Choose the pole and the step a cycle ahead. The flag and the counter
  // only move at a strobe, and neither shift is used before cycle 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section_pole_shift <= 4'd6;
      gradient_shift <= 4'd10;
    end else begin
      if (!payload) begin
        section_pole_shift <= pole_shift;
      end else if (payload_pole_sum[4]) begin
        section_pole_shift <= 4'd15;
      end else begin
        section_pole_shift <= payload_pole_sum[3:0];
      end
      if (samples_armed < {acquisition_length, 4'd0}) begin
        gradient_shift <= acquisition_shift;
      end else if (!payload) begin
        gradient_shift <= mu_shift;
      end else if (payload_mu_sum[4]) begin
        gradient_shift <= 4'd15;
      end else begin
        gradient_shift <= payload_mu_sum[3:0];
      end
    end
  end

  // Measure the loop from the strobe to the last coefficient write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_cycle <= '0;
      sample_written <= 1'b0;
      busy_load <= 1'b0;
      busy_cycles <= '0;
    end else begin
      busy_load <= 1'b0;
      if (update_enable[0] || update_enable[UNITS - 1]) begin
        last_write_cycle <= slot_cycle + 5'd1;
        sample_written <= 1'b1;
      end
      if (slot_cycle == SLOT_LAST) begin
        busy_load <= sample_written;
        busy_cycles <= 8'(last_write_cycle);
        sample_written <= 1'b0;
      end
    end
  end

  // Address of the channel's first state word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_base <= '0;
    end else begin
      state_base <= {1'b0, window_channel} + {window_channel, 1'b0};
    end
  end

  // Read, check and place each of the channel's three words after the window opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_word <= '0;
      prefetch_step <= '0;
    end else if (window_end) begin
      prefetch_active <= 1'b0;
    end else if (window_start) begin
      prefetch_active <= 1'b1;
      prefetch_word <= '0;
      prefetch_step <= '0;
    end else if (prefetch_active) begin
      if (prefetch_step == PREFETCH_LAST) begin
        prefetch_step <= '0;
        prefetch_word <= prefetch_word + 2'd1;
        prefetch_active <= prefetch_word != 2'd2;
      end else begin
        prefetch_step <= prefetch_step + 4'd1;
      end
    end
  end

  assign prefetch_read = prefetch_active && prefetch_step == 4'd0 && !window_end && !window_start;
  assign prefetch_capture = prefetch_active && prefetch_step == 4'd3;
  assign sar_step = 3'(prefetch_step - 4'd4);
  assign word_checked = state_valid[notch_state_address]
    && notch_state_read_data[11:5] == window_channel
    && notch_state_read_data[4:3] == prefetch_word
    && notch_state_read_data[2] == ^notch_state_read_data[63:38]
    && notch_state_read_data[1] == ^notch_state_read_data[37:12]
    && notch_state_read_data[0] == ^notch_state_read_data[11:3];

  // Keep the word and its check result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        stored_re[k] <= '0;
        stored_im[k] <= '0;
      end
      stored_checked <= '0;
      check_failed <= '0;
    end else if (window_start) begin
      stored_checked <= '0;
      check_failed <= '0;
    end else if (prefetch_capture) begin
      stored_re[prefetch_word] <= notch_state_read_data[63:38];
      stored_im[prefetch_word] <= notch_state_read_data[37:12];
      stored_checked[prefetch_word] <= word_checked;
      check_failed[prefetch_word] <= state_valid[notch_state_address] && !word_checked;
    end
  end

  // Find the bin of the stored coefficient by successive approximation
  assign sar_im = stored_im[prefetch_word][25:10];
  assign sar_re = stored_re[prefetch_word][25:10];
  assign sar_above = sar_im >= edge_value;

  always_comb begin
    case (sar_step)
      3'd0: edge_index = 6'd32;
      3'd1: edge_index = 6'd0;
      default: edge_index = {1'b0, sar_found | (5'd16 >> (sar_step - 3'd2))};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sar_found <= '0;
      sar_in_band <= 1'b0;
      stored_usable <= '0;
      for (int k = 0; k < 3; k++) begin
        stored_bin[k] <= '0;
      end
    end else if (window_start) begin
      stored_usable <= '0;
    end else if (prefetch_active && prefetch_step >= 4'd4) begin
      case (sar_step)
        3'd0: begin
          sar_found <= '0;
          sar_in_band <= !sar_above && sar_re > 16'sd0;
        end
        3'd1: sar_in_band <= sar_in_band && sar_above;
        default: begin
          if (sar_above) begin
            sar_found <= edge_index[4:0];
          end
        end
      endcase
      if (sar_step == 3'd6) begin
        stored_bin[prefetch_word] <= sar_above ? edge_index[4:0] : sar_found;
        stored_usable[prefetch_word] <= sar_in_band && stored_checked[prefetch_word] && !window_end;
      end
    end
  end

  // Write back every section armed in the window
  // The write-back starts a cycle after the window end, so that an update still held in the
  // multiplier's output stage lands before its section is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_start <= 1'b0;
      writeback_active <= 1'b0;
      writeback_index <= '0;
      save_mask <= '0;
    end else begin
      writeback_start <= window_end && |armed;
      if (window_end) begin
        save_mask <= armed;
      end
      if (writeback_start) begin
        writeback_active <= 1'b1;
        writeback_index <= '0;
      end else if (writeback_active) begin
        writeback_index <= writeback_index + 2'd1;
        if (writeback_index == 2'd2) begin
          writeback_active <= 1'b0;
        end
      end
    end
  end

  // Drive the state RAM from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_state_enable <= 1'b0;
      notch_state_write <= 1'b0;
      notch_state_address <= '0;
      notch_state_write_data <= '0;
    end else begin
      notch_state_enable <= 1'b0;
      notch_state_write <= 1'b0;
      if (writeback_active && save_mask[writeback_index]) begin
        notch_state_enable <= 1'b1;
        notch_state_write <= 1'b1;
        notch_state_address <= state_base + 8'(writeback_index);
        notch_state_write_data <= {accumulator_re[writeback_index], accumulator_im[writeback_index],
                                   window_channel, writeback_index,
                                   ^accumulator_re[writeback_index], ^accumulator_im[writeback_index],
                                   ^{window_channel, writeback_index}};
      end else if (prefetch_read) begin
        notch_state_enable <= 1'b1;
        notch_state_address <= state_base + 8'(prefetch_word);
      end
    end
  end

  // Mark a word valid once its write is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= '0;
    end else if (notch_state_enable && notch_state_write) begin
      state_valid[notch_state_address] <= 1'b1;
    end
  end

  assign notch_idle = !(writeback_start || writeback_active || prefetch_active || notch_state_enable);

  // Report coefficients and status
  assign coefficient0 = {coefficient_re[0], coefficient_im[0]};
  assign coefficient1 = {coefficient_re[1], coefficient_im[1]};
  assign coefficient2 = {coefficient_re[2], coefficient_im[2]};
  assign status = {16'd0, !notch_idle, check_failed, stored_usable, source[2], source[1], source[0], armed};

endmodule
