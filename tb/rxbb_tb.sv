// Receive baseband top-level testbench

`timescale 1ns/1ps

module rxbb_tb;

  // Register map
  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CTRL            = 12'h004;
  localparam logic [11:0] STATUS          = 12'h008;
  localparam logic [11:0] FLAGS           = 12'h00C;
  localparam logic [11:0] WINDOW          = 12'h010;
  localparam logic [11:0] WINDOW_SAMPLE   = 12'h014;
  localparam logic [11:0] SAMPLE_COUNT    = 12'h018;
  localparam logic [11:0] SYNC_WORD_LO    = 12'h020;
  localparam logic [11:0] SYNC_WORD_HI    = 12'h024;
  localparam logic [11:0] DEMOD_CONFIG    = 12'h028;
  localparam logic [11:0] FRONT_END_CONFIG = 12'h02C;
  localparam logic [11:0] DETECTOR_CONFIG = 12'h030;
  localparam logic [11:0] NOTCH_CONFIG    = 12'h034;
  localparam logic [11:0] ARM_CYCLES      = 12'h038;
  localparam logic [11:0] SAMPLE_BUSY_MAX = 12'h03C;
  localparam logic [11:0] PEAKS           = 12'h040;
  localparam logic [11:0] PAYLOAD_BITS    = 12'h044;
  localparam logic [11:0] NOTCH_COEF0     = 12'h050;
  localparam logic [11:0] PAYLOAD         = 12'h400;

  localparam int ARM_LIMIT = 1400;
  localparam int SLOT_LIMIT = 18;

  // Clocks, resets and ports
  logic        clk_core = 1;
  logic        hclk = 1;
  logic        clk_adc = 1;
  logic        scan_clk = 0;
  logic        rst_core_n = 1;
  logic        rst_adc_n = 1;
  logic        hresetn = 1;
  logic [11:0] adc_i = 0;
  logic [11:0] adc_q = 0;
  logic        lc_rx_start = 0;
  logic        lc_rx_stop = 0;
  logic [6:0]  lc_channel = 0;
  logic [1:0]  lc_payload_mod = 0;
  logic        lc_payload_mod_valid = 0;
  logic        lc_sym_ready = 1;
  logic        lc_sym_valid;
  logic [2:0]  lc_sym_data;
  logic [1:0]  lc_sym_kind;
  logic        lc_sync_found;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  rxbb dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_adc              (clk_adc),
    .rst_adc_n            (rst_adc_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .adc_i                (adc_i),
    .adc_q                (adc_q),
    .lc_rx_start          (lc_rx_start),
    .lc_rx_stop           (lc_rx_stop),
    .lc_channel           (lc_channel),
    .lc_payload_mod       (lc_payload_mod),
    .lc_payload_mod_valid (lc_payload_mod_valid),
    .lc_sym_ready         (lc_sym_ready),
    .lc_sym_valid         (lc_sym_valid),
    .lc_sym_data          (lc_sym_data),
    .lc_sym_kind          (lc_sym_kind),
    .lc_sync_found        (lc_sync_found),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Bench state
  string  test_name;
  string  case_folder;
  real    period_ns;
  longint core_cycle = 0;
  longint watchdog_cycles;
  int     failures = 0;
  bit     bench_armed = 0;
  bit     stopping = 0;
  int     arm_cycles_max = 0;
  int     sample_cycles_max = 0;
  bit     arm_cycles_seen = 0;
  bit     sample_cycles_seen = 0;

  // Report failures and keep running, so that the figures and later checks still come out
  task automatic bench_fail(input string message);
    if (stopping)
      return;
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, core_cycle, message);
    else if (failures == 41)
      $display("BENCH FAIL %s: further failures are counted but not printed", test_name);
  endtask

  `include "rxbb_tb_host.svh"
  `include "rxbb_tb_link.svh"
  `include "rxbb_tb_script.svh"
  `include "rxbb_tb_directed.svh"
  `include "rxbb_tb_window_end.svh"

  // Generate the three clocks in one process so that their edges share a time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.944;
    forever begin
      #(period_ns / 2.0);
      if (clk_core == 1'b0) begin
        core_cycle = core_cycle + 1;
        clk_core = 1;
        hclk = (core_cycle % 2 == 0);
        clk_adc = (core_cycle % 6 < 3);
      end else begin
        clk_core = 0;
      end
    end
  end

  // Stop a run that hangs
  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles && !stopping) begin
      stopping = 1;
      $display("BENCH FAIL %s: watchdog expired after %0d cycles", test_name, core_cycle);
      $finish;
    end
  end

  // Assert every reset and release it, judging outputs only after the release
  task automatic reset_all();
    longint release_cycle;
    bench_armed = 0;

    // give the synchronizers a falling edge, so that asynchronous resets act in simulation too
    while (core_cycle < 5)
      @(negedge clk_core);
    rst_core_n = 0;
    adc_pin(0);
    hresetn = 0;
    release_cycle = core_cycle + 24;
    while (core_cycle < release_cycle)
      @(negedge clk_core);
    adc_pin(1);
    rst_core_n = 1;
    host_step();
    hresetn = 1;
    repeat (8)
      @(negedge clk_core);
    bench_armed = 1;
  endtask

  task automatic finish_run();
    if (arm_cycles_seen)
      $display("FIGURE arm_cycles %0d", arm_cycles_max);
    if (sample_cycles_seen)
      $display("FIGURE sample_cycles %0d", sample_cycles_max);
    $display("bench: %s done at cycle %0d, %0d host transfers, %0d symbols", test_name, core_cycle,
             host_transfers, received_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  initial begin
    watchdog_cycles = 64'd2_000_000;
    host_core_reset_expected = 0;
    host_lenient = 0;
    host_transfers = 0;
    adc_random = 0;
    received_count = 0;
    window_first_symbol = 0;
    window_symbols = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_low_until = 0;
    payload_mod_value = 0;
    payload_mod_delay = 0;
    payload_mod_countdown = 0;
    sync_found_count = 0;
    sync_found_seen = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "missing";
      bench_fail("no +test=NAME given");
      finish_run();
    end
    case_folder = {"tests/cases/", test_name};
    $display("bench: test %s, clk_core period %0.3f ns", test_name, period_ns);

    case (test_name)
      "registers":
        run_registers();
      "resets":
        run_resets();
      "reset_crossings":
        run_reset_crossings();
      "windows": begin
        run_script();
        run_window_end();
      end
      default:
        run_script();
    endcase
    finish_run();
  end

endmodule
