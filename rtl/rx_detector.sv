// Interference detector

module rx_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  input  logic        window_start,
  input  logic        window_open,
  input  logic        window_end,
  input  logic [6:0]  window_channel,
  input  logic        notch_enable,
  input  logic [31:0] configuration,
  output logic        fft0_a_enable,
  output logic        fft0_a_write,
  output logic [7:0]  fft0_a_address,
  output logic [31:0] fft0_a_write_data,
  input  logic [31:0] fft0_a_read_data,
  output logic        fft0_b_enable,
  output logic        fft0_b_write,
  output logic [7:0]  fft0_b_address,
  output logic [31:0] fft0_b_write_data,
  input  logic [31:0] fft0_b_read_data,
  output logic        fft1_a_enable,
  output logic        fft1_a_write,
  output logic [7:0]  fft1_a_address,
  output logic [31:0] fft1_a_write_data,
  input  logic [31:0] fft1_a_read_data,
  output logic        fft1_b_enable,
  output logic        fft1_b_write,
  output logic [7:0]  fft1_b_address,
  output logic [31:0] fft1_b_write_data,
  input  logic [31:0] fft1_b_read_data,
  output logic        spec0_enable,
  output logic        spec0_write,
  output logic [7:0]  spec0_address,
  output logic [63:0] spec0_write_data,
  input  logic [63:0] spec0_read_data,
  output logic        spec1_enable,
  output logic        spec1_write,
  output logic [7:0]  spec1_address,
  output logic [63:0] spec1_write_data,
  input  logic [63:0] spec1_read_data,
  output logic        arm,
  output logic [2:0]  arm_peak_valid,
  output logic [14:0] arm_peak_bin,
  output logic [11:0] arm_peak_fraction,
  output logic [15:0] arm_cycles,
  output logic        arm_cycles_load,
  output logic        arm_missed,
  output logic        detector_idle,
  output logic [31:0] status
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] FFT = 3'd2;
  localparam logic [2:0] HISTORY = 3'd3;
  localparam logic [2:0] PEAK = 3'd4;
  localparam logic [2:0] ARMING = 3'd5;
  localparam int TAGS = 6;
  localparam int CHANNELS = 80;

  logic [2:0]  state;
  logic        abort;
  logic        capture_write;
  logic        last_capture;
  logic [7:0]  sample_index;
  logic [2:0]  stage;
  logic [7:0]  slot;
  logic [5:0]  count;
  logic [6:0]  strobe_count;
  logic [15:0] cycle_count;
  logic        window_notch_enable;
  logic [7:0]  windows_armed;

  logic        fft_issue;
  logic        bin_issue;
  logic [7:0]  read_top;
  logic [7:0]  read_bottom;
  logic [6:0]  twiddle_index;
  logic [7:0]  span;
  logic [7:0]  span_mask;

  logic [TAGS-1:0]      tag_valid;
  logic [TAGS-1:0]      tag_bins;
  logic [TAGS-1:0]      tag_bank;
  logic [TAGS-1:0][2:0] tag_stage;
  logic [TAGS-1:0][7:0] tag_top;
  logic [1:0][6:0]      tag_twiddle;

  logic        late_read;
  logic        late_bank;
  logic [7:0]  late_top;
  logic [7:0]  write_bottom;
  logic        fft_write;
  logic        write_bank;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;
  logic [7:0]  capture_address;
  logic [15:0] capture_i;
  logic [15:0] capture_q;

  logic signed [11:0] twiddle_re;
  logic signed [11:0] twiddle_im;
  logic signed [11:0] twiddle_im_negated;
  logic [31:0] top;
  logic [31:0] bottom;

  logic [CHANNELS-1:0] history_valid;
  logic        spec_read_half0;
  logic        spec_read_half1;
  logic        spec_write_half0;
  logic        spec_write_half1;
  logic        scan_read;
  logic [5:0]  scan_word;
  logic        spec_half;
  logic        spec_issue;
  logic [7:0]  spec_address;
  logic        spec_write;
  logic [12:0] sum;
  logic [31:0] reaches_floor;
  logic        bins_streaming;
  logic [2:0]  peak_valid;
  logic [7:0]  mean;
  logic [4:0]  candidates;

  // Window end stops every step, and a start that meets it is dropped
  assign abort = window_end && (state != IDLE || window_start);

  // Capture
  assign capture_write = fe_valid && !window_end && ((state == IDLE && window_start) || state == CAPTURE);
  assign last_capture = capture_write && sample_index == 8'd255;

  // Step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (window_start) state <= CAPTURE;
        CAPTURE: if (last_capture) state <= FFT;
        FFT:     if (stage == 3'd7 && slot == 8'd133) state <= HISTORY;
        HISTORY: if (count == 6'd23) state <= PEAK;
        PEAK:    if (count == 6'd59) state <= ARMING;
        ARMING:  if (arm) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // Count the captured samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      window_notch_enable <= 1'b0;
    end else begin
      if (abort || (state != CAPTURE && !capture_write)) begin
        sample_index <= '0;
      end else if (capture_write) begin
        sample_index <= sample_index + 8'd1;
      end
      if (state == IDLE && window_start) begin
        window_notch_enable <= notch_enable;
      end
    end
  end

  // Store sample n at the bit-reversed address
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      capture_address[i] = sample_index[7 - i];
    end
  end

  // Halve the samples so that no FFT stage can overflow. Ties go to even,
  // because rounding them up left a DC bias that showed as a line in bin 16.
  assign capture_i = 16'(($signed({fe_i[15], fe_i}) + $signed({16'd0, fe_i[1]})) >>> 1);
  assign capture_q = 16'(($signed({fe_q[15], fe_q}) + $signed({16'd0, fe_q[1]})) >>> 1);

  // Butterfly slots, 128 per stage plus 6 to drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      slot <= '0;
    end else if (state != FFT || abort) begin
      stage <= '0;
      slot <= '0;
    end else if (slot == 8'd133) begin
      stage <= stage + 3'd1;
      slot <= '0;
    end else begin
      slot <= slot + 8'd1;
    end
  end

  // Steps after the FFT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if ((state == HISTORY || state == PEAK) && !abort) begin
      count <= count + 6'd1;
    end else begin
      count <= '0;
    end
  end

  // Strobes and cycles since the last captured sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
      cycle_count <= '0;
    end else if (last_capture) begin
      strobe_count <= '0;
      cycle_count <= 16'd1;
    end else if (state >= FFT) begin
      if (fe_valid && strobe_count != 7'd127) begin
        strobe_count <= strobe_count + 7'd1;
      end
      if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

  // Addresses of a butterfly
  assign span = 8'd1 << stage;
  assign span_mask = span - 8'd1;
  assign fft_issue = state == FFT && slot < 8'd128 && !abort;
  assign bin_issue = state == HISTORY && count < 6'd16 && !abort;
  assign read_top = ((slot & ~span_mask) << 1) | (slot & span_mask);
  assign read_bottom = read_top | span;
  assign twiddle_index = 7'((slot & span_mask) << (3'd7 - stage));

  // Carry each operation down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bins <= '0;
      tag_bank <= '0;
      tag_stage <= '0;
      tag_top <= '0;
      tag_twiddle <= '0;
    end else begin
      tag_valid <= abort ? '0 : {tag_valid[TAGS-2:0], fft_issue || bin_issue};
      tag_bins <= {tag_bins[TAGS-2:0], bin_issue};
      tag_bank <= {tag_bank[TAGS-2:0], stage[0] && !bin_issue};
      tag_stage <= {tag_stage[TAGS-2:0], stage};
      tag_top <= {tag_top[TAGS-2:0], bin_issue ? {4'h0, count[3:0]} : read_top};
      tag_twiddle <= {tag_twiddle[0], twiddle_index};
    end
  end

  rx_detector_twiddle u_twiddle (
    .clk                (clk),
    .rst_n              (rst_n),
    .index              (tag_twiddle[1]),
    .twiddle_re         (twiddle_re),
    .twiddle_im         (twiddle_im),
    .twiddle_im_negated (twiddle_im_negated)
  );

  rx_detector_butterfly u_butterfly (
    .clk                (clk),
    .rst_n              (rst_n),
    .bottom_bank        (tag_bank[2]),
    .top_bank           (tag_bank[4]),
    .bank0_a_data       (fft0_a_read_data),
    .bank0_b_data       (fft0_b_read_data),
    .bank1_a_data       (fft1_a_read_data),
    .bank1_b_data       (fft1_b_read_data),
    .twiddle_re         (twiddle_re),
    .twiddle_im         (twiddle_im),
    .twiddle_im_negated (twiddle_im_negated),
    .top                (top),
    .bottom             (bottom)
  );

  // Results go to the bank that the stage did not read
  assign fft_write = tag_valid[5] && !tag_bins[5] && !abort;
  assign write_bank = !tag_bank[5];
  assign write_bottom = tag_top[5] | (8'd1 << tag_stage[5]);

  // Port A reads two cycles after port B, so the top operand needs no delay line
  assign late_read = tag_valid[1] && !abort;
  assign late_bank = tag_bank[1];
  assign late_top = tag_bins[1] ? {4'hF, tag_top[1][3:0]} : tag_top[1];

  // Load the write words every cycle, since a word is only used in the cycle after it is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_a <= '0;
      write_data_b <= '0;
    end else begin
      write_data_a <= capture_write ? {capture_i, capture_q} : top;
      write_data_b <= bottom;
    end
  end

  assign fft0_a_write_data = write_data_a;
  assign fft1_a_write_data = write_data_a;
  assign fft0_b_write_data = write_data_b;
  assign fft1_b_write_data = write_data_b;

  // FFT bank ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft0_a_enable <= 1'b0;
      fft0_a_write <= 1'b0;
      fft0_a_address <= '0;
      fft0_b_enable <= 1'b0;
      fft0_b_write <= 1'b0;
      fft0_b_address <= '0;
      fft1_a_enable <= 1'b0;
      fft1_a_write <= 1'b0;
      fft1_a_address <= '0;
      fft1_b_enable <= 1'b0;
      fft1_b_write <= 1'b0;
      fft1_b_address <= '0;
    end else begin
      fft0_a_write <= 1'b0;
      fft0_b_write <= 1'b0;
      fft1_a_write <= 1'b0;
      fft1_b_write <= 1'b0;

      // Bank 0 port A
      if (capture_write && !abort) begin
        fft0_a_enable <= 1'b1;
        fft0_a_write <= 1'b1;
        fft0_a_address <= capture_address;
      end else if (fft_write && !write_bank) begin
        fft0_a_enable <= 1'b1;
        fft0_a_write <= 1'b1;
        fft0_a_address <= tag_top[5];
      end else begin
        fft0_a_enable <= late_read && !late_bank;
        fft0_a_address <= late_top;
      end

      // Bank 0 port B
      if (fft_write && !write_bank) begin
        fft0_b_enable <= 1'b1;
        fft0_b_write <= 1'b1;
        fft0_b_address <= write_bottom;
      end else if (fft_issue && !stage[0]) begin
        fft0_b_enable <= 1'b1;
        fft0_b_address <= read_bottom;
      end else begin
        fft0_b_enable <= late_read && tag_bins[1];
        fft0_b_address <= tag_top[1];
      end

      // Bank 1 port A
      if (fft_write && write_bank) begin
        fft1_a_enable <= 1'b1;
        fft1_a_write <= 1'b1;
        fft1_a_address <= tag_top[5];
      end else begin
        fft1_a_enable <= late_read && late_bank;
        fft1_a_address <= late_top;
      end

      // Bank 1 port B
      if (fft_write && write_bank) begin
        fft1_b_enable <= 1'b1;
        fft1_b_write <= 1'b1;
        fft1_b_address <= write_bottom;
      end else begin
        fft1_b_enable <= fft_issue && stage[0];
        fft1_b_address <= read_bottom;
      end
    end
  end

  // Spectrum history schedule, counted from the first bin read
  assign spec_read_half0 = state == HISTORY && count == 6'd0;
  assign spec_read_half1 = state == HISTORY && count == 6'd12;
  assign spec_write_half0 = state == HISTORY && count == 6'd15;
  assign spec_write_half1 = state == HISTORY && count == 6'd23;
  assign scan_word = count - 6'd24;
  assign scan_read = state == PEAK && scan_word[2:0] == 3'd0 && count < 6'd56;
  assign spec_half = scan_read ? scan_word[3] : spec_read_half1 || spec_write_half1;
  assign spec_issue = !abort && (spec_read_half0 || spec_read_half1 || spec_write_half0 || spec_write_half1 || scan_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec0_enable <= 1'b0;
      spec1_enable <= 1'b0;
      spec_write <= 1'b0;
      spec_address <= '0;
    end else begin
      spec0_enable <= spec_issue && !(scan_read && scan_word[4]);
      spec1_enable <= spec_issue && !(scan_read && !scan_word[4]);
      spec_write <= spec_write_half0 || spec_write_half1;
      spec_address <= {window_channel, spec_half};
    end
  end

  assign spec0_write = spec_write;
  assign spec1_write = spec_write;
  assign spec0_address = spec_address;
  assign spec1_address = spec_address;

  // History valid flags, one per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (spec_write_half1 && !abort) begin
      history_valid[window_channel] <= 1'b1;
    end else if (abort && state == HISTORY && count >= 6'd16) begin
      history_valid[window_channel] <= 1'b0;
    end
  end

  rx_detector_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (abort),
    .clear_sum     (spec_read_half0),
    .bins_valid    (tag_valid[4] && tag_bins[4]),
    .bins_byte     (tag_top[4][2:0]),
    .bin_a         (fft0_a_read_data),
    .bin_b         (fft0_b_read_data),
    .first_visit   (!history_valid[window_channel]),
    .average_shift (configuration[2:0]),
    .floor         (configuration[23:16]),
    .drain         (bins_streaming),
    .old_word_a    (spec0_read_data),
    .old_word_b    (spec1_read_data),
    .new_word_a    (spec0_write_data),
    .new_word_b    (spec1_write_data),
    .sum           (sum),
    .reaches_floor (reaches_floor)
  );

  rx_detector_peak u_peak (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (abort),
    .start             (state == PEAK && count == 6'd26),
    .sum               (sum),
    .threshold         (configuration[15:8]),
    .floor             (configuration[23:16]),
    .bin_reaches_floor (reaches_floor[0]),
    .word_a            (spec0_read_data),
    .word_b            (spec1_read_data),
    .peak_valid        (peak_valid),
    .peak_bin          (arm_peak_bin),
    .peak_fraction     (arm_peak_fraction),
    .mean              (mean),
    .candidates        (candidates),
    .streaming         (bins_streaming)
  );

  assign arm_peak_valid = window_notch_enable ? peak_valid : 3'b000;

  // Arm at the 64th strobe after the last captured sample
  assign arm = state == ARMING && fe_valid && strobe_count >= 7'd63 && !window_end;
  assign arm_cycles = cycle_count;
  assign arm_cycles_load = arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_missed <= 1'b0;
      windows_armed <= '0;
    end else begin
      arm_missed <= abort;
      if (arm) begin
        windows_armed <= windows_armed + 8'd1;
      end
    end
  end

  // Report idle only once no port request or pulse is left behind the clock gate
  assign detector_idle = state == IDLE && !arm_missed && tag_valid == '0
                       && !fft0_a_enable && !fft0_b_enable && !fft1_a_enable && !fft1_b_enable
                       && !spec0_enable && !spec1_enable;

  assign status = {windows_armed, 3'b000, candidates, mean, 5'b00000, state};

endmodule
