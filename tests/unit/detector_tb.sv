// Detector unit testbench

`timescale 1ns / 1ps

module detector_tb;

  localparam int WINDOWS_MAX = 64;
  localparam int STRIDE = 268;
  localparam int END_NONE = 0;
  localparam int END_CAPTURE = 1;
  localparam int END_CYCLE = 2;
  localparam int ARM_CYCLES = 1152;
  localparam int SAMPLE_CYCLES = 18;
  localparam int PEAKS_READY = 1133;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic [15:0] fe_i = '0;
  logic [15:0] fe_q = '0;
  logic        window_start = 1'b0;
  logic        window_open = 1'b0;
  logic        window_end = 1'b0;
  logic [6:0]  window_channel = '0;
  logic        notch_enable = 1'b0;
  logic [31:0] configuration = 32'h0000_1802;

  logic        fft0_a_enable;
  logic        fft0_a_write;
  logic [7:0]  fft0_a_address;
  logic [31:0] fft0_a_write_data;
  logic [31:0] fft0_a_read_data;
  logic        fft0_b_enable;
  logic        fft0_b_write;
  logic [7:0]  fft0_b_address;
  logic [31:0] fft0_b_write_data;
  logic [31:0] fft0_b_read_data;
  logic        fft1_a_enable;
  logic        fft1_a_write;
  logic [7:0]  fft1_a_address;
  logic [31:0] fft1_a_write_data;
  logic [31:0] fft1_a_read_data;
  logic        fft1_b_enable;
  logic        fft1_b_write;
  logic [7:0]  fft1_b_address;
  logic [31:0] fft1_b_write_data;
  logic [31:0] fft1_b_read_data;
  logic        spec0_enable;
  logic        spec0_write;
  logic [7:0]  spec0_address;
  logic [63:0] spec0_write_data;
  logic [63:0] spec0_read_data;
  logic        spec1_enable;
  logic        spec1_write;
  logic [7:0]  spec1_address;
  logic [63:0] spec1_write_data;
  logic [63:0] spec1_read_data;
  logic        arm;
  logic [2:0]  arm_peak_valid;
  logic [14:0] arm_peak_bin;
  logic [11:0] arm_peak_fraction;
  logic [15:0] arm_cycles;
  logic        arm_cycles_load;
  logic        arm_missed;
  logic        detector_idle;
  logic [31:0] status;

  logic [31:0] commands [4*WINDOWS_MAX];
  logic [31:0] samples [256*WINDOWS_MAX];
  logic [31:0] expected [STRIDE*WINDOWS_MAX];

  int cycle = 0;
  int phase = 17;
  int feed_base = -1;
  int feed_count = 0;
  int start_pending = 0;
  int start_cycle = -1;
  int end_at_cycle = -1;
  int arm_count = 0;
  int arm_cycle = -1;
  int missed_count = 0;
  int errors = 0;
  logic [2:0]  seen_peak_valid;
  logic [14:0] seen_peak_bin;
  logic [11:0] seen_peak_fraction;
  logic [15:0] seen_arm_cycles;
  logic [2:0]  ready_peak_valid;
  logic [14:0] ready_peak_bin;

  always #3.472 clk = ~clk;

  rx_detector dut (.*);

  rx_sram_2p_256x32 u_fft0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_enable    (fft0_a_enable),
    .a_write     (fft0_a_write),
    .a_address   (fft0_a_address),
    .a_write_data(fft0_a_write_data),
    .a_read_data (fft0_a_read_data),
    .b_enable    (fft0_b_enable),
    .b_write     (fft0_b_write),
    .b_address   (fft0_b_address),
    .b_write_data(fft0_b_write_data),
    .b_read_data (fft0_b_read_data)
  );

  rx_sram_2p_256x32 u_fft1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_enable    (fft1_a_enable),
    .a_write     (fft1_a_write),
    .a_address   (fft1_a_address),
    .a_write_data(fft1_a_write_data),
    .a_read_data (fft1_a_read_data),
    .b_enable    (fft1_b_enable),
    .b_write     (fft1_b_write),
    .b_address   (fft1_b_address),
    .b_write_data(fft1_b_write_data),
    .b_read_data (fft1_b_read_data)
  );

  rx_sram_1p_256x64 u_spec0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (spec0_enable),
    .write     (spec0_write),
    .address   (spec0_address),
    .write_data(spec0_write_data),
    .read_data (spec0_read_data)
  );

  rx_sram_1p_256x64 u_spec1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (spec1_enable),
    .write     (spec1_write),
    .address   (spec1_address),
    .write_data(spec1_write_data),
    .read_data (spec1_read_data)
  );

  // Advance one cycle and drive the sample stream
  task automatic tick();
    @(negedge clk);
    cycle++;
    phase = (phase == SAMPLE_CYCLES - 1) ? 0 : phase + 1;
    fe_valid = phase == 0;
    window_start = 1'b0;
    window_end = cycle == end_at_cycle;
    if (fe_valid) begin
      if (start_pending != 0) begin
        start_pending = 0;
        window_start = 1'b1;
        window_open = 1'b1;
        start_cycle = cycle;
        feed_count = 0;
      end
      if (feed_base >= 0 && feed_count < 256 && start_pending == 0 && start_cycle >= 0) begin
        fe_i = samples[feed_base + feed_count][31:16];
        fe_q = samples[feed_base + feed_count][15:0];
        feed_count++;
      end else begin
        fe_i = 16'($urandom);
        fe_q = 16'($urandom);
      end
    end
    if (window_end) begin
      window_open = 1'b0;
    end
  endtask

  // Record the outputs
  always @(posedge clk) begin
    if (rst_n && arm) begin
      arm_count <= arm_count + 1;
      arm_cycle <= cycle;
      seen_peak_valid <= arm_peak_valid;
      seen_peak_bin <= arm_peak_bin;
      seen_peak_fraction <= arm_peak_fraction;
      seen_arm_cycles <= arm_cycles;
      if (!arm_cycles_load) begin
        $display("ERROR cycle %0d: arm without arm_cycles_load", cycle);
        errors <= errors + 1;
      end
      if (!fe_valid) begin
        $display("ERROR cycle %0d: arm away from a sample strobe", cycle);
        errors <= errors + 1;
      end
    end
    if (rst_n && start_cycle >= 0 && cycle == start_cycle + SAMPLE_CYCLES * 255 + PEAKS_READY) begin
      ready_peak_valid <= arm_peak_valid;
      ready_peak_bin <= arm_peak_bin;
    end
    if (rst_n && arm && (arm_peak_valid != ready_peak_valid || arm_peak_bin != ready_peak_bin)) begin
      $display("ERROR cycle %0d: peaks changed after they were ready", cycle);
      errors <= errors + 1;
    end
    if (rst_n && arm_missed) begin
      missed_count <= missed_count + 1;
    end
    if (rst_n && fft0_a_enable && fft0_b_enable && fft0_a_address == fft0_b_address && (fft0_a_write != fft0_b_write)) begin
      $display("ERROR cycle %0d: read and write of one FFT bank 0 word", cycle);
      errors <= errors + 1;
    end
    if (rst_n && fft1_a_enable && fft1_b_enable && fft1_a_address == fft1_b_address && (fft1_a_write != fft1_b_write)) begin
      $display("ERROR cycle %0d: read and write of one FFT bank 1 word", cycle);
      errors <= errors + 1;
    end
  end

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] want);
    if (seen !== want) begin
      $display("ERROR %s: got %h, expected %h", what, seen, want);
      errors++;
    end
  endtask

  task automatic run_window(input int window);
    logic [31:0] command;
    logic [31:0] flags;
    int end_kind;
    int end_value;
    int base;
    int wait_cycles;
    int errors_before;
    bit quick;
    logic [63:0] word;

    errors_before = errors;
    command = commands[4*window];
    base = STRIDE * window;
    flags = expected[base];
    end_kind = int'(commands[4*window+2][31:28]);
    end_value = int'(commands[4*window+2][27:0]);
    quick = commands[4*window+3] == 0;

    // Apply a core reset between windows
    if (command[16]) begin
      rst_n = 1'b0;
      repeat (3) tick();
      rst_n = 1'b1;
      repeat (2) tick();
    end

    window_channel = command[6:0];
    notch_enable = command[8];
    configuration = commands[4*window+1];
    feed_base = 256 * window;
    arm_count = 0;
    missed_count = 0;
    arm_cycle = -1;
    start_cycle = -1;
    end_at_cycle = -1;
    start_pending = 1;
    while (start_pending != 0) tick();

    // Place the window end
    case (end_kind)
      END_CAPTURE: end_at_cycle = start_cycle + SAMPLE_CYCLES * end_value + 5;
      END_CYCLE:   end_at_cycle = start_cycle + SAMPLE_CYCLES * 255 + end_value;
      default:     end_at_cycle = start_cycle + SAMPLE_CYCLES * 255 + ARM_CYCLES + 40;
    endcase
    while (cycle < end_at_cycle) tick();

    // Wait for the unit to go idle
    wait_cycles = 0;
    do begin
      tick();
      wait_cycles++;
    end while (!detector_idle && wait_cycles < 100);
    if (wait_cycles > 3) begin
      $display("ERROR idle %0d cycles after the window end", wait_cycles);
      errors++;
    end
    if (!quick) begin
      repeat (4) tick();
    end

    // Compare with the model
    check("arm count", 64'(arm_count), 64'(flags[0]));
    check("arm_missed count", 64'(missed_count), 64'(flags[1]));
    if (flags[0]) begin
      check("arm cycle", 64'(arm_cycle - (start_cycle + SAMPLE_CYCLES * 255)), 64'(expected[base+2]));
      check("arm_cycles", 64'(seen_arm_cycles), 64'(expected[base+2]));
      check("peak valid", 64'(seen_peak_valid), 64'(expected[base+1][18:16]));
      // the list shows with notch_enable low too, so bins and fractions are compared whatever the valid bits
      check("peak bins", 64'(seen_peak_bin), 64'(expected[base+1][14:0]));
      check("peak fractions", 64'(seen_peak_fraction), 64'(expected[base+1][31:20]));
    end
    if (expected[base+3][31]) begin
      check("mean", 64'(status[15:8]), 64'(expected[base+3][15:8]));
      check("candidates", 64'(status[20:16]), 64'(expected[base+3][20:16]));
    end
    for (int w = 0; w < 4; w++) begin
      if (flags[4+w]) begin
        if (w < 2) begin
          word = u_spec0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{window_channel, w[0]}];
        end else begin
          word = u_spec1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{window_channel, w[0]}];
        end
        check($sformatf("history word %0d", w), word, {expected[base+5+2*w], expected[base+4+2*w]});
      end
    end
    if (flags[2]) begin
      for (int n = 0; n < 256; n++) begin
        check($sformatf("fft bin %0d", n), 64'(u_fft0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n]), 64'(expected[base+12+n]));
      end
    end
    $display("window %0d channel %0d: arm %0d missed %0d peaks %b %h fractions %h, %s", window, window_channel,
             arm_count, missed_count, seen_peak_valid, seen_peak_bin, seen_peak_fraction,
             errors == errors_before ? "ok" : "MISMATCH");
  endtask

  initial begin
    string directory;
    int windows;
    if (!$value$plusargs("cases=%s", directory)) directory = "build/detector/unit";
    if (!$value$plusargs("windows=%d", windows)) windows = 0;
    $readmemh({directory, "/commands.hex"}, commands);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/expected.hex"}, expected);
    $display("running %0d windows from %s", windows, directory);
    if (windows == 0) begin
      $display("DETECTOR FAIL: no windows");
      $finish;
    end

    repeat (5) tick();
    rst_n = 1'b1;
    repeat (3) tick();
    if (!detector_idle) begin
      $display("ERROR detector not idle after reset");
      errors++;
    end

    for (int w = 0; w < windows; w++) begin
      run_window(w);
    end

    if (errors == 0) begin
      $display("DETECTOR PASS: %0d windows", windows);
    end else begin
      $display("DETECTOR FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("DETECTOR FAIL: watchdog");
    $finish;
  end

endmodule
