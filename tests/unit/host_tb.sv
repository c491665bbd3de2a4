// Host, register and window unit testbench
`timescale 1ns/1ps

module host_tb;

  localparam real CORE_HALF = 3.472;
  localparam logic [31:0] FRONT_END_CONFIG_RESET = 32'h0000_001A;
  localparam logic [31:0] DETECTOR_CONFIG_RESET  = 32'h1234_5678;
  localparam logic [31:0] NOTCH_CONFIG_RESET     = 32'h0BAD_F00D;
  localparam logic [31:0] DEMOD_CONFIG_RESET     = 32'h8000_0001;

  // Clocks with rising edges together at every multiple of 13.888 ns
  logic clk_core = 1'b1;
  logic hclk = 1'b1;
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(2 * CORE_HALF) hclk = ~hclk;

  // Pins
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        lc_rx_start = 1'b0;
  logic        lc_rx_stop = 1'b0;
  logic [6:0]  lc_channel = '0;

  // Unit outputs driven by the testbench
  logic        fe_valid = 1'b0;
  logic [15:0] fe_i = '0;
  logic [15:0] fe_q = '0;
  logic        adc_taken_valid = 1'b0;
  logic [11:0] adc_taken_i = '0;
  logic [11:0] adc_taken_q = '0;
  logic        nb_valid = 1'b0;
  logic [15:0] nb_i = '0;
  logic [15:0] nb_q = '0;
  logic        detector_idle = 1'b1;
  logic        notch_idle = 1'b1;
  logic        demod_idle = 1'b1;
  logic        arm = 1'b0;
  logic [2:0]  arm_peak_valid = '0;
  logic [14:0] arm_peak_bin = '0;
  logic [15:0] arm_cycles = '0;
  logic        arm_cycles_load = 1'b0;
  logic        arm_missed = 1'b0;
  logic [2:0]  armed = '0;
  logic [7:0]  notch_busy_cycles = '0;
  logic        notch_busy_load = 1'b0;
  logic        notch_clock_running = 1'b0;
  logic [7:0]  demod_busy_cycles = '0;
  logic        demod_busy_load = 1'b0;
  logic        sync_found = 1'b0;
  logic [13:0] payload_bits = '0;
  logic        payload_more = 1'b0;
  logic        fifo_overflow = 1'b0;
  logic        pay_write = 1'b0;
  logic [7:0]  pay_address = '0;
  logic [31:0] pay_data = '0;

  // Internal wires
  logic        core_rst_n;
  logic        request_phase;
  logic        read_request;
  logic [8:0]  read_address;
  logic        write_request;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] register_read_data;
  logic [31:0] payload_read_data;
  logic        payload_enable;
  logic        payload_write;
  logic [7:0]  payload_address;
  logic [31:0] payload_write_data;
  logic        buffer_write;
  logic [7:0]  buffer_address;
  logic [31:0] buffer_data;
  logic        rx_enable;
  logic        notch_enable;
  logic        capture_enable;
  logic [1:0]  capture_tap;
  logic [63:0] sync_word;
  logic [31:0] front_end_config;
  logic [31:0] detector_config;
  logic [31:0] notch_config;
  logic [31:0] demod_config;
  logic        window_start;
  logic        window_open;
  logic        window_end;
  logic        window_closing;
  logic [6:0]  window_channel;
  logic        nco_load;
  logic        detector_clock_enable;
  logic        notch_clock_enable;
  logic        demod_clock_enable;
  logic [23:0] sample_count;
  logic [23:0] window_sample;
  logic        start_refused;
  logic        channel_refused;

  // A single slave on the bus sees its own hreadyout as hready
  assign hready = hreadyout;

  rx_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (1'b0),
    .rst_n_sync(core_rst_n)
  );

  rx_host u_host (
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
    .hreadyout, .hresp, .hrdata,
    .core_rst_n, .request_phase, .read_request, .read_address, .write_request,
    .write_address, .write_data, .register_read_data, .payload_read_data
  );

  rx_registers #(
    .FRONT_END_CONFIG_RESET(FRONT_END_CONFIG_RESET),
    .DETECTOR_CONFIG_RESET (DETECTOR_CONFIG_RESET),
    .NOTCH_CONFIG_RESET    (NOTCH_CONFIG_RESET),
    .DEMOD_CONFIG_RESET    (DEMOD_CONFIG_RESET)
  ) u_registers (
    .clk(clk_core), .rst_n(core_rst_n),
    .request_phase, .read_request, .read_address, .write_request, .write_address,
    .write_data, .register_read_data,
    .payload_enable, .payload_write, .payload_address, .payload_write_data,
    .buffer_write, .buffer_address, .buffer_data,
    .rx_enable, .notch_enable, .capture_enable, .capture_tap, .sync_word,
    .front_end_config, .detector_config, .notch_config, .demod_config,
    .window_open, .window_closing, .window_channel, .window_sample, .sample_count,
    .start_refused, .channel_refused, .detector_idle, .arm, .arm_peak_valid,
    .arm_peak_bin, .arm_cycles, .arm_cycles_load, .arm_missed, .armed,
    .coefficient0(32'hC0EF_0000), .coefficient1(32'hC0EF_0001), .coefficient2(32'hC0EF_0002),
    .notch_busy_cycles, .notch_busy_load, .notch_clock_enable(notch_clock_running),
    .sync_found, .payload_bits, .payload_more,
    .fifo_overflow, .demod_busy_cycles, .demod_busy_load,
    .front_end_status(32'h5757_0070), .detector_status(32'h5757_0074),
    .notch_status(32'h5757_0078), .demod_status(32'h5757_007C)
  );

  rx_window u_window (
    .clk(clk_core), .rst_n(core_rst_n),
    .lc_rx_start, .lc_rx_stop, .lc_channel, .rx_enable, .fe_valid,
    .detector_idle, .notch_idle, .demod_idle,
    .window_start, .window_open, .window_end, .window_closing, .window_channel,
    .nco_load, .detector_clock_enable, .notch_clock_enable, .demod_clock_enable,
    .sample_count, .window_sample, .start_refused, .channel_refused
  );

  rx_capture u_capture (
    .clk(clk_core), .rst_n(core_rst_n),
    .capture_enable, .capture_tap, .window_start, .window_end,
    .adc_taken_valid, .adc_taken_i, .adc_taken_q, .fe_valid, .fe_i, .fe_q,
    .nb_valid, .nb_i, .nb_q, .pay_write, .pay_address, .pay_data,
    .buffer_write, .buffer_address, .buffer_data
  );

  rx_sram_1p_256x32 u_payload (
    .clk(clk_core), .rst_n(core_rst_n),
    .enable(payload_enable), .write(payload_write), .address(payload_address),
    .write_data(payload_write_data), .read_data(payload_read_data)
  );

  // Checking

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  task automatic check_word(input logic [31:0] seen, input logic [31:0] expected, input string what);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: read %h, expected %h (t=%0t)", what, seen, expected, $time);
    end
  endtask

  // Pipelined AHB-Lite master. A list of transfers is issued back to back:
  // each address phase overlaps the data phase of the one before it.

  localparam int MAX_TRANSFERS = 64;
  int          count;
  logic        list_write [MAX_TRANSFERS];
  logic [11:0] list_address [MAX_TRANSFERS];
  logic [2:0]  list_size [MAX_TRANSFERS];
  logic [1:0]  list_trans [MAX_TRANSFERS];
  logic [31:0] list_data [MAX_TRANSFERS];
  int          list_gap [MAX_TRANSFERS];
  logic        result_error [MAX_TRANSFERS];
  logic [31:0] result_data [MAX_TRANSFERS];
  int          result_waits [MAX_TRANSFERS];
  int          result_address_edge [MAX_TRANSFERS];

  // Index of the last core edge at or before now
  function automatic int core_index();
    return int'($floor(($realtime + 0.01) / (2.0 * CORE_HALF)));
  endfunction

  task automatic list_clear();
    count = 0;
  endtask

  task automatic list_add(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size = 3'b010, input int gap = 0, input logic [1:0] trans = 2'b10);
    list_write[count]   = write;
    list_address[count] = address;
    list_data[count]    = data;
    list_size[count]    = size;
    list_gap[count]     = gap;
    list_trans[count]   = trans;
    count++;
  endtask

  // Run the list. Address phases are driven 1 ns after an hclk edge.
  task automatic list_run();
    int issue;
    int in_data;
    int gap;
    issue = 0;
    in_data = -1;
    gap = list_gap[0];
    @(posedge hclk);
    #1;
    forever begin
      // drive the next address phase unless a gap is asked for
      if (issue < count && gap == 0) begin
        hsel   = 1'b1;
        htrans = list_trans[issue];
        haddr  = list_address[issue];
        hwrite = list_write[issue];
        hsize  = list_size[issue];
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = 12'hFFC;
        hwrite = 1'b0;
      end
      @(posedge hclk);
      if (in_data >= 0 && !hready) begin
        result_waits[in_data]++;
        #1;
        continue;
      end
      // the data phase in flight ends at this edge
      if (in_data >= 0) begin
        result_error[in_data] = hresp;
        result_data[in_data]  = hrdata;
      end
      in_data = -1;
      if (issue < count && gap == 0) begin
        result_address_edge[issue] = core_index();
        result_waits[issue] = 0;
        if (list_trans[issue][1]) begin
          in_data = issue;
        end else begin
          result_error[issue] = 1'b0;
        end
        issue++;
        if (issue < count) begin
          gap = list_gap[issue];
        end
      end else if (gap > 0) begin
        gap--;
      end
      #1;
      if (in_data >= 0) begin
        hwdata = list_write[in_data] ? list_data[in_data] : 32'hDEAD_BEEF;
      end
      if (in_data < 0 && issue >= count) begin
        hsel   = 1'b0;
        htrans = 2'b00;
        break;
      end
    end
  endtask

  // Check that the response of one transfer is an ERROR, or OKAY with the
  // given wait states
  task automatic expect_okay(input int index, input int waits, input string what);
    check(result_error[index] === 1'b0, {what, ": OKAY"});
    checks++;
    if (result_waits[index] != waits) begin
      errors++;
      $display("FAIL %s: %0d wait states, expected %0d", what, result_waits[index], waits);
    end
  endtask

  task automatic expect_error(input int index, input string what);
    check(result_error[index] === 1'b1, {what, ": ERROR"});
  endtask

  // Single transfers
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    list_clear();
    list_add(1'b1, address, data);
    list_run();
    check(result_error[0] === 1'b0, $sformatf("write %h OKAY", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    list_clear();
    list_add(1'b0, address, '0);
    list_run();
    check(result_error[0] === 1'b0, $sformatf("read %h OKAY", address));
    data = result_data[0];
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check_word(data, expected, what);
  endtask

  // ERROR protocol monitor: the first ERROR cycle has hreadyout low, the
  // second high, and hresp never rises together with hreadyout.

  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;
  int   protocol_errors = 0;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        protocol_errors++;
        $display("FAIL ERROR second cycle without a first cycle (t=%0t)", $time);
      end
      if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) begin
        protocol_errors++;
        $display("FAIL ERROR first cycle not followed by the second (t=%0t)", $time);
      end
    end
    previous_hresp <= hresp;
    previous_hreadyout <= hreadyout;
  end

  // Sample strobe: one fe_valid every 18 core cycles when running

  logic strobes_on = 1'b0;
  int   strobe_phase = 0;
  int   strobes = 0;

  always @(posedge clk_core) begin
    if (strobes_on) begin
      strobe_phase <= strobe_phase == 17 ? 0 : strobe_phase + 1;
      fe_valid <= strobe_phase == 17;
      if (strobe_phase == 17) begin
        fe_i <= fe_i + 16'd1;
        fe_q <= fe_q - 16'd1;
        strobes <= strobes + 1;
      end
    end else begin
      fe_valid <= 1'b0;
    end
  end

  // Notch output four cycles behind each strobe
  logic [3:0] nb_delay = '0;
  always @(posedge clk_core) begin
    nb_delay <= {nb_delay[2:0], fe_valid};
    nb_valid <= nb_delay[3];
    if (nb_delay[3]) begin
      nb_i <= fe_i ^ 16'h8000;
      nb_q <= fe_q ^ 16'h8000;
    end
  end

  // ADC strobe every six core cycles
  int adc_phase = 0;
  always @(posedge clk_core) begin
    adc_phase <= adc_phase == 5 ? 0 : adc_phase + 1;
    adc_taken_valid <= adc_phase == 5;
    if (adc_phase == 5) begin
      adc_taken_i <= adc_taken_i + 12'd3;
      adc_taken_q <= adc_taken_q - 12'd5;
    end
  end

  // Count core edges; blocks that read the count at an edge see the edge before
  int core_edges = 0;
  always @(posedge clk_core) core_edges <= core_edges + 1;

  // Wait for core edges, then step 0.5 ns past the last one
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.5;
  endtask

  // Resets

  task automatic reset_all();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (3) @(posedge hclk);
    #1;
  endtask

  // Tests

  task automatic test_reset_values();
    $display("host_tb: reset values");
    read_expect(12'h000, 32'h5258_4242, "ID");
    read_expect(12'h004, 32'h0, "CTRL reset");
    read_expect(12'h008, 32'h0, "STATUS reset");
    read_expect(12'h00C, 32'h0, "FLAGS reset");
    read_expect(12'h010, 32'h0, "WINDOW reset");
    read_expect(12'h014, 32'h0, "WINDOW_SAMPLE reset");
    read_expect(12'h020, 32'h0, "SYNC_WORD_LO reset");
    read_expect(12'h024, 32'h0, "SYNC_WORD_HI reset");
    read_expect(12'h028, DEMOD_CONFIG_RESET, "DEMOD_CONFIG reset");
    read_expect(12'h02C, FRONT_END_CONFIG_RESET, "FRONT_END_CONFIG reset");
    read_expect(12'h030, DETECTOR_CONFIG_RESET, "DETECTOR_CONFIG reset");
    read_expect(12'h034, NOTCH_CONFIG_RESET, "NOTCH_CONFIG reset");
    read_expect(12'h038, 32'h0, "ARM_CYCLES reset");
    read_expect(12'h03C, 32'h0, "SAMPLE_BUSY_MAX reset");
    read_expect(12'h040, 32'h0, "PEAKS reset");
    read_expect(12'h044, 32'h0, "PAYLOAD_BITS reset");
    read_expect(12'h050, 32'hC0EF_0000, "NOTCH_COEF0");
    read_expect(12'h054, 32'hC0EF_0001, "NOTCH_COEF1");
    read_expect(12'h058, 32'hC0EF_0002, "NOTCH_COEF2");
    read_expect(12'h070, 32'h5757_0070, "FRONT_END_STATUS");
    read_expect(12'h074, 32'h5757_0074, "DETECTOR_STATUS");
    read_expect(12'h078, 32'h5757_0078, "NOTCH_STATUS");
    read_expect(12'h07C, 32'h5757_007C, "DEMOD_STATUS");
  endtask

  task automatic test_wait_states();
    $display("host_tb: wait states and response kinds");
    list_clear();
    list_add(1'b1, 12'h020, 32'hA5A5_0001);
    list_add(1'b0, 12'h020, '0);
    list_add(1'b0, 12'h400, '0);
    list_add(1'b0, 12'h000, '0, 3'b010, 0, 2'b00);
    list_add(1'b0, 12'h000, '0, 3'b010, 0, 2'b01);
    list_add(1'b1, 12'h024, 32'hA5A5_0002);
    list_add(1'b0, 12'h0F0, '0);
    list_add(1'b1, 12'h0F0, 32'hFFFF_FFFF);
    list_add(1'b0, 12'h0F0, '0);
    list_run();
    expect_okay(0, 0, "register write");
    expect_okay(1, 1, "register read");
    check_word(result_data[1], 32'hA5A5_0001, "register read after write");
    expect_okay(2, 2, "payload read");
    check(result_waits[3] == 0 && result_error[3] == 1'b0, "IDLE gets OKAY without wait");
    check(result_waits[4] == 0 && result_error[4] == 1'b0, "BUSY gets OKAY without wait");
    expect_okay(5, 0, "second register write");
    expect_okay(6, 1, "unlisted register read");
    check_word(result_data[6], 32'h0, "unlisted register reads 0");
    expect_okay(7, 0, "unlisted register write");
    check_word(result_data[8], 32'h0, "unlisted register write ignored");
    read_expect(12'h024, 32'hA5A5_0002, "SYNC_WORD_HI");

    // a transfer without hsel is ignored
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h020;
    @(posedge hclk);
    #1;
    hwdata = 32'h0BAD_0BAD;
    htrans = 2'b00;
    @(posedge hclk);
    #1;
    read_expect(12'h020, 32'hA5A5_0001, "write without hsel ignored");
  endtask

  task automatic test_errors();
    $display("host_tb: ERROR responses");
    ahb_write(12'h004, 32'h0000_0000);
    list_clear();
    list_add(1'b1, 12'h020, 32'h1111_1111, 3'b000);
    list_add(1'b1, 12'h020, 32'h2222_2222, 3'b001);
    list_add(1'b0, 12'h020, '0, 3'b011);
    list_add(1'b1, 12'h022, 32'h3333_3333);
    list_add(1'b0, 12'h021, '0);
    list_add(1'b0, 12'h100, '0);
    list_add(1'b1, 12'h200, 32'h4444_4444);
    list_add(1'b0, 12'h800, '0);
    list_add(1'b0, 12'hFFC, '0);
    list_add(1'b1, 12'h400, 32'h5555_5555);
    list_add(1'b1, 12'h7FC, 32'h6666_6666);
    list_add(1'b0, 12'h020, '0);
    list_run();
    expect_error(0, "byte write");
    expect_error(1, "halfword write");
    expect_error(2, "doubleword read");
    expect_error(3, "unaligned write");
    expect_error(4, "unaligned read");
    expect_error(5, "read of 0x100");
    expect_error(6, "write to 0x200");
    expect_error(7, "read of 0x800");
    expect_error(8, "read of 0xFFC");
    expect_error(9, "payload write");
    expect_error(10, "payload write at the top");
    expect_okay(11, 1, "read after errors");
    check_word(result_data[11], 32'hA5A5_0001, "refused writes have no effect");
    check(protocol_errors == 0, "two-cycle ERROR responses");
  endtask

  task automatic test_back_to_back();
    logic [31:0] flags;
    $display("host_tb: back-to-back transfers");
    list_clear();
    list_add(1'b1, 12'h020, 32'h0000_1234);
    list_add(1'b0, 12'h020, '0);
    list_add(1'b1, 12'h024, 32'h0000_5678);
    list_add(1'b1, 12'h024, 32'h0000_9ABC);
    list_add(1'b0, 12'h024, '0);
    list_add(1'b1, 12'h028, 32'hFEED_0001);
    list_add(1'b0, 12'h028, '0);
    list_add(1'b1, 12'h02C, 32'hFEED_0002);
    list_add(1'b0, 12'h02C, '0);
    list_add(1'b1, 12'h030, 32'hFEED_0003);
    list_add(1'b0, 12'h030, '0);
    list_add(1'b1, 12'h034, 32'hFEED_0004);
    list_add(1'b0, 12'h034, '0);
    list_add(1'b1, 12'h004, 32'hFFFF_FFF6);
    list_add(1'b0, 12'h004, '0);
    list_add(1'b1, 12'h004, 32'h0000_0000);
    list_add(1'b0, 12'h400, '0);
    list_add(1'b1, 12'h020, 32'h0000_0042);
    list_add(1'b0, 12'h400, '0);
    list_add(1'b0, 12'h020, '0);
    list_run();
    for (int n = 0; n < count; n++) begin
      if (list_write[n]) expect_okay(n, 0, $sformatf("back-to-back write %0d", n));
    end
    check_word(result_data[1], 32'h0000_1234, "SYNC_WORD_LO write then read");
    check_word(result_data[4], 32'h0000_9ABC, "SYNC_WORD_HI two writes then read");
    check_word(result_data[6], 32'hFEED_0001, "DEMOD_CONFIG write then read");
    check_word(result_data[8], 32'hFEED_0002, "FRONT_END_CONFIG write then read");
    check_word(result_data[10], 32'hFEED_0003, "DETECTOR_CONFIG write then read");
    check_word(result_data[12], 32'hFEED_0004, "NOTCH_CONFIG write then read");
    check_word(result_data[14], 32'h0000_0036, "CTRL write then read keeps only its fields");
    check_word(result_data[19], 32'h0000_0042, "write, payload read, read");
    check(sync_word == 64'h0000_9ABC_0000_0042, "sync_word output");
    check(demod_config == 32'hFEED_0001 && front_end_config == 32'hFEED_0002, "config outputs");
    check(detector_config == 32'hFEED_0003 && notch_config == 32'hFEED_0004, "config outputs");

    // W1C in the cycle of the read behind it
    core_wait(1);
    fifo_overflow = 1'b1;
    arm_missed = 1'b1;
    core_wait(1);
    fifo_overflow = 1'b0;
    arm_missed = 1'b0;
    list_clear();
    list_add(1'b0, 12'h00C, '0);
    list_add(1'b1, 12'h00C, 32'h0000_0004);
    list_add(1'b0, 12'h00C, '0);
    list_add(1'b1, 12'h00C, 32'hFFFF_FFFF);
    list_add(1'b0, 12'h00C, '0);
    list_run();
    check_word(result_data[0], 32'h0000_0014, "FLAGS set by hardware");
    check_word(result_data[2], 32'h0000_0010, "FLAGS write 1 clears only that bit");
    check_word(result_data[4], 32'h0000_0000, "FLAGS all cleared");
  endtask

  // Set fifo_overflow in each core cycle around the one in which a clearing
  // write reaches the register file. The write's address edge is core edge
  // 2a, its data edge 2a+2, and the register file applies it at edge 2a+3.
  task automatic test_flag_race();
    $display("host_tb: hardware flag set around a clearing write");
    for (int delay = 2; delay <= 6; delay++) begin
      int set_edge;
      int clear_edge;
      ahb_write(12'h00C, 32'hFFFF_FFFF);
      list_clear();
      list_add(1'b1, 12'h00C, 32'h0000_0004);
      fork
        list_run();
        begin
          @(posedge hclk);
          repeat (delay) @(posedge clk_core);
          #0.5;
          fifo_overflow = 1'b1;
          set_edge = core_index() + 1;
          @(posedge clk_core);
          #0.5;
          fifo_overflow = 1'b0;
        end
      join
      clear_edge = result_address_edge[0] + 3;
      core_wait(4);
      read_expect(12'h00C, set_edge >= clear_edge ? 32'h4 : 32'h0,
                  $sformatf("flag set at core edge %0d, cleared at %0d", set_edge, clear_edge));
    end
    ahb_write(12'h00C, 32'hFFFF_FFFF);
  endtask

  task automatic test_busy_max();
    $display("host_tb: SAMPLE_BUSY_MAX");
    notch_clock_running = 1'b1;
    ahb_write(12'h03C, 32'h0);
    core_wait(1);
    notch_busy_cycles = 8'd11;
    notch_busy_load = 1'b1;
    core_wait(1);
    notch_busy_load = 1'b0;
    demod_busy_cycles = 8'd9;
    demod_busy_load = 1'b1;
    core_wait(1);
    demod_busy_load = 1'b0;
    read_expect(12'h03C, 32'd11, "busy max keeps the notch figure");
    demod_busy_cycles = 8'd14;
    notch_busy_cycles = 8'd12;
    demod_busy_load = 1'b1;
    notch_busy_load = 1'b1;
    core_wait(1);
    demod_busy_load = 1'b0;
    notch_busy_load = 1'b0;
    read_expect(12'h03C, 32'd14, "busy max takes the larger of two loads");
    notch_busy_cycles = 8'd3;
    notch_busy_load = 1'b1;
    core_wait(1);
    notch_busy_load = 1'b0;
    read_expect(12'h03C, 32'd14, "busy max ignores a smaller figure");
    ahb_write(12'h03C, 32'h1234);
    read_expect(12'h03C, 32'd0, "any write clears busy max");
    list_clear();
    list_add(1'b1, 12'h03C, 32'h0);
    list_add(1'b0, 12'h03C, '0);
    core_wait(1);
    notch_busy_cycles = 8'd5;
    notch_busy_load = 1'b1;
    core_wait(1);
    notch_busy_load = 1'b0;
    list_run();
    check_word(result_data[1], 32'd0, "clear then read back to back");

    // Hold a notch load high across the edge that stops the notch clock
    ahb_write(12'h03C, 32'h0);
    notch_busy_cycles = 8'd12;
    notch_busy_load = 1'b1;
    notch_clock_running = 1'b0;
    core_wait(3);
    read_expect(12'h03C, 32'd12, "the notch load of the last clock edge counts");
    ahb_write(12'h03C, 32'h0);
    core_wait(4);
    read_expect(12'h03C, 32'd0, "a load left high by the stopped notch clock is ignored");
    notch_busy_load = 1'b0;
  endtask

  task automatic test_arming_registers();
    $display("host_tb: ARM_CYCLES and PEAKS");
    core_wait(1);
    arm = 1'b1;
    arm_peak_valid = 3'b101;
    arm_peak_bin = {5'd31, 5'd7, 5'd17};
    arm_cycles = 16'd1183;
    arm_cycles_load = 1'b1;
    core_wait(1);
    arm = 1'b0;
    arm_cycles_load = 1'b0;
    read_expect(12'h038, 32'd1183, "ARM_CYCLES");
    read_expect(12'h040, {13'd0, 5'd31, 5'd7, 5'd17, 1'b0, 3'b101}, "PEAKS");
    arm_missed = 1'b1;
    core_wait(1);
    arm_missed = 1'b0;
    read_expect(12'h038, 32'h8000_049F, "ARM_CYCLES marks a missed window");
    read_expect(12'h00C, 32'h10, "FLAGS.arm_missed");
    ahb_write(12'h00C, 32'h10);
    payload_bits = 14'd8192;
    payload_more = 1'b1;
    core_wait(1);
    read_expect(12'h044, 32'h8000_2000, "PAYLOAD_BITS");
    payload_more = 1'b0;
    core_wait(1);
    ahb_write(12'h00C, 32'h8);
    read_expect(12'h00C, 32'h0, "payload_more flag cleared");
    sync_found = 1'b1;
    armed = 3'b110;
    detector_idle = 1'b0;
    core_wait(1);
    read_expect(12'h008, 32'h0000_003A, "STATUS fields");
    sync_found = 1'b0;
    armed = 3'b000;
    detector_idle = 1'b1;
  endtask

  // Payload buffer contents kept by the testbench
  logic [31:0] buffer_model [256];

  // Write one payload word from the demodulator side
  task automatic demod_write(input logic [7:0] address, input logic [31:0] data);
    #0.1;
    pay_write = 1'b1;
    pay_address = address;
    pay_data = data;
    @(posedge clk_core);
    #0.5;
    pay_write = 1'b0;
  endtask

  task automatic test_payload();
    $display("host_tb: payload buffer and collisions");
    for (int n = 0; n < 256; n++) begin
      buffer_model[n] = {$urandom} ^ n;
      demod_write(n[7:0], buffer_model[n]);
    end
    core_wait(2);
    for (int n = 0; n < 256; n += 17) begin
      read_expect(12'h400 + 12'(n * 4), buffer_model[n], $sformatf("payload word %0d", n));
    end
    read_expect(12'h7FC, buffer_model[255], "payload word 255");

    // A demodulator write to the word being read, in each core cycle around
    // the read. The read takes the port at core edge 2a+1 after its address
    // edge 2a; a write that reaches the port at that edge or later misses it.
    for (int delay = 0; delay <= 8; delay++) begin
      logic [31:0] old_word;
      logic [31:0] new_word;
      int write_edge;
      int read_edge;
      old_word = buffer_model[40];
      new_word = {$urandom};
      list_clear();
      list_add(1'b0, 12'h400 + 12'd160, '0);
      fork
        list_run();
        begin
          @(posedge hclk);
          repeat (delay) @(posedge clk_core);
          write_edge = core_index() + 1;
          demod_write(8'd40, new_word);
        end
      join
      read_edge = result_address_edge[0] + 1;
      buffer_model[40] = new_word;
      expect_okay(0, 2, "payload read with a colliding write");
      check_word(result_data[0], write_edge < read_edge ? new_word : old_word,
                 $sformatf("read at port edge %0d, write presented at %0d", read_edge, write_edge));
      core_wait(3);
      read_expect(12'h400 + 12'd160, new_word, $sformatf("held write lands (write at %0d)", write_edge - read_edge));
    end

    // a write to another word in the collision cycle is not lost either
    for (int delay = 1; delay <= 3; delay++) begin
      logic [31:0] word;
      word = {$urandom};
      list_clear();
      list_add(1'b0, 12'h400 + 12'd8, '0);
      fork
        list_run();
        begin
          @(posedge hclk);
          repeat (delay) @(posedge clk_core);
          demod_write(8'd77, word);
        end
      join
      buffer_model[77] = word;
      check_word(result_data[0], buffer_model[2], "read of word 2 beside a write");
      read_expect(12'h400 + 12'd308, word, "write beside a read lands");
    end
  endtask

  // Window control

  task automatic start_pulse(input logic [6:0] channel);
    @(posedge clk_core);
    #0.5;
    lc_rx_start = 1'b1;
    lc_channel = channel;
    @(posedge clk_core);
    #0.5;
    lc_rx_start = 1'b0;
  endtask

  task automatic stop_pulse();
    @(posedge clk_core);
    #0.5;
    lc_rx_stop = 1'b1;
    @(posedge clk_core);
    #0.5;
    lc_rx_stop = 1'b0;
  endtask

  int start_registered_edge;
  int window_start_edge;
  int window_start_count;
  int window_end_count;
  int strobe_edge;
  int nco_load_edge;

  always @(posedge clk_core) begin
    if (u_window.start_seen) start_registered_edge <= core_edges;
    if (window_start) begin
      window_start_edge <= core_edges;
      window_start_count <= window_start_count + 1;
      if (!fe_valid) begin
        errors++;
        $display("FAIL window_start without a strobe (t=%0t)", $time);
      end
    end
    if (window_end) window_end_count <= window_end_count + 1;
    if (fe_valid) strobe_edge <= core_edges;
    if (nco_load) nco_load_edge <= core_edges;
  end

  task automatic test_window();
    int starts;
    int ends;
    logic [23:0] first_count;
    $display("host_tb: window control");
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    strobes_on = 1'b1;

    // refused while disabled
    ahb_write(12'h004, 32'h0);
    start_pulse(7'd5);
    core_wait(3);
    read_expect(12'h00C, 32'h1, "start refused while disabled");
    check(!detector_clock_enable && !notch_clock_enable && !demod_clock_enable, "no clock enable after refusal");
    ahb_write(12'h00C, 32'h1);

    // channel 80 refused
    ahb_write(12'h004, 32'h1);
    start_pulse(7'd80);
    core_wait(3);
    read_expect(12'h00C, 32'h2, "channel 80 refused");
    start_pulse(7'd127);
    core_wait(3);
    read_expect(12'h00C, 32'h2, "channel 127 refused");
    read_expect(12'h008, 32'h0, "no window after refusals");
    ahb_write(12'h00C, 32'h3);

    // a stop with no window is ignored
    ends = window_end_count;
    stop_pulse();
    core_wait(3);
    check(window_end_count == ends, "stop without a window ignored");

    // accepted start on channel 79, sweeping the start against the strobe
    for (int shift = 0; shift < 18; shift++) begin
      starts = window_start_count;
      core_wait(shift);
      start_pulse(7'd79);
      core_wait(2);
      check(detector_clock_enable && notch_clock_enable && demod_clock_enable, "clock enables with the accepted start");
      check(nco_load_edge == start_registered_edge + 1, "nco_load in the cycle after the start is registered");
      check(window_channel == 7'd79, "window channel latched");
      wait (window_start_count == starts + 1);
      core_wait(1);
      checks++;
      if (window_start_edge - start_registered_edge < 2 + 180 || window_start_edge - start_registered_edge > 19 + 180) begin
        errors++;
        $display("FAIL window opened %0d cycles after the start", window_start_edge - start_registered_edge);
      end
      checks++;
      if (window_start_edge - start_registered_edge >= 2 + 180 + 18) begin
        errors++;
        $display("FAIL window skipped a strobe");
      end
      check(window_open, "window open");
      first_count = u_window.window_sample;
      check(first_count == sample_count - 24'd1, "WINDOW_SAMPLE holds the first sample's count");
      read_expect(12'h014, {8'd0, first_count}, "WINDOW_SAMPLE register");
      read_expect(12'h010, 32'd79, "WINDOW register");
      start_pulse(7'd3);
      core_wait(2);
      read_expect(12'h00C, 32'h1, "start during a window refused");
      ahb_write(12'h00C, 32'h1);
      check(window_channel == 7'd79, "refused start leaves the channel");

      // end by stop, units busy for a while
      ends = window_end_count;
      stop_pulse();
      core_wait(2);
      notch_idle = 1'b0;
      demod_idle = 1'b0;
      check(window_end_count == ends + 1, "window_end on stop");
      check(!window_open, "window closed");
      read_expect(12'h008, 32'h40, "STATUS shows the flush");
      start_pulse(7'd4);
      core_wait(2);
      read_expect(12'h00C, 32'h1, "start during the flush refused");
      ahb_write(12'h00C, 32'h1);
      check(notch_clock_enable && demod_clock_enable, "clocks run until idle");
      notch_idle = 1'b1;
      core_wait(3);
      check(!notch_clock_enable && demod_clock_enable, "notch clock stops when idle");
      demod_idle = 1'b1;
      core_wait(3);
      check(!demod_clock_enable && !detector_clock_enable, "all clocks stopped");
      read_expect(12'h008, 32'h0, "STATUS idle");
    end

    // end by clearing rx_enable
    start_pulse(7'd0);
    wait (window_open);
    ends = window_end_count;
    core_wait(5);
    ahb_write(12'h004, 32'h0);
    core_wait(3);
    check(window_end_count == ends + 1, "window_end on rx_enable cleared");
    check(!window_open, "window closed by rx_enable");
    core_wait(6);

    // a stop right after the start is kept and ends the window once open
    ahb_write(12'h004, 32'h1);
    ends = window_end_count;
    start_pulse(7'd12);
    stop_pulse();
    wait (window_open);
    core_wait(3);
    check(window_end_count == ends + 1, "stop while pending ends the window after it opens");
    core_wait(6);

    // sample count advances once per strobe
    first_count = sample_count;
    core_wait(18 * 10);
    check(sample_count - first_count == 24'd10, "sample_count counts strobes");
    read_expect(12'h018, {8'd0, sample_count}, "SAMPLE_COUNT register");
    strobes_on = 1'b0;
    ahb_write(12'h00C, 32'hFFFF_FFFF);
  endtask

  // Capture

  task automatic test_capture();
    logic [31:0] data;
    int ends;
    $display("host_tb: capture");
    for (int tap = 0; tap < 3; tap++) begin
      logic [31:0] expected [256];
      int words;
      ahb_write(12'h004, 32'h5 | (tap << 4));
      strobes_on = 1'b1;
      words = 0;
      start_pulse(7'd20);
      // record the tap values the way the capture must see them
      wait (window_start);
      #0.1;
      while (words < 256) begin
        logic take;
        case (tap)
          0: take = adc_taken_valid;
          1: take = fe_valid;
          default: take = nb_valid && !window_start;
        endcase
        if (take) begin
          case (tap)
            0: expected[words] = {{4{adc_taken_i[11]}}, adc_taken_i, {4{adc_taken_q[11]}}, adc_taken_q};
            1: expected[words] = {fe_i, fe_q};
            default: expected[words] = {nb_i, nb_q};
          endcase
          words++;
        end
        // demodulator writes during a capture window are dropped
        if (words == 100 && tap == 1 && fe_valid) begin
          pay_write = 1'b1;
          pay_address = 8'd5;
          pay_data = 32'h0DEA_DBEE;
        end
        @(posedge clk_core);
        #0.1;
        pay_write = 1'b0;
      end
      stop_pulse();
      core_wait(10);
      strobes_on = 1'b0;
      for (int n = 0; n < 256; n += 5) begin
        read_expect(12'h400 + 12'(n * 4), expected[n], $sformatf("capture tap %0d word %0d", tap, n));
      end
      read_expect(12'h7FC, expected[255], $sformatf("capture tap %0d word 255", tap));
      for (int n = 0; n < 256; n++) buffer_model[n] = expected[n];
    end

    // a window that ends early stops the capture
    ahb_write(12'h004, 32'h15);
    strobes_on = 1'b1;
    start_pulse(7'd21);
    wait (window_start);
    core_wait(18 * 5);
    stop_pulse();
    core_wait(18 * 20);
    strobes_on = 1'b0;
    read_expect(12'h400 + 12'd40, buffer_model[10], "capture stops at window_end");
    ahb_write(12'h004, 32'h0);
  endtask

  // Core reset with the host running: every transfer whose address edge sees
  // the synchronized core reset low gets ERROR. With the pin changed 0.5 ns
  // after a core edge, that is a pin low at the core edge two core cycles
  // (one hclk cycle) before the address edge.

  int pin_low_edge;
  int pin_high_edge;

  task automatic core_reset_pin(input logic level);
    @(posedge clk_core);
    #0.5;
    rst_core_n = level;
    if (level) pin_high_edge = core_index() + 1;
    else pin_low_edge = core_index() + 1;
  endtask

  // Pin level as sampled at core edge k
  function automatic logic pin_low_at(input int edge_index);
    return edge_index >= pin_low_edge && edge_index < pin_high_edge;
  endfunction

  // Writes issued back to back through a core reset
  task automatic test_core_reset();
    $display("host_tb: core reset alone, writes every hclk cycle");
    for (int phase = 0; phase < 2; phase++) begin
      ahb_write(12'h020, 32'h0000_0001);
      ahb_write(12'h004, 32'h0000_0001);
      pin_high_edge = 1 << 30;
      if (phase == 1) @(posedge clk_core);
      list_clear();
      for (int n = 0; n < 10; n++) list_add(1'b1, 12'h020, 32'h100 + n);
      fork
        list_run();
        begin
          core_reset_pin(1'b0);
          repeat (3) @(posedge clk_core);
          core_reset_pin(1'b1);
        end
      join
      for (int n = 0; n < 10; n++) begin
        int address_edge;
        address_edge = result_address_edge[n];
        check(result_error[n] === pin_low_at(address_edge - 2),
              $sformatf("write %0d at core edge %0d with the pin low at %0d..%0d: ERROR=%b",
                        n, address_edge, pin_low_edge, pin_high_edge - 1, result_error[n]));
      end
      core_wait(4);
      read_expect(12'h020, 32'h109, "last write after the core reset");
      read_expect(12'h004, 32'h0, "CTRL cleared by the core reset");
    end
  endtask

  // A core reset of minimum length (pin low at two core edges) in each core
  // cycle of a register read, a write and a payload read
  task automatic test_core_reset_in_transfer();
    logic [31:0] data;
    $display("host_tb: minimum core reset in each cycle of a transfer");
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 10; delay++) begin
        int a;
        logic refused;
        core_wait(6);
        ahb_write(12'h024, 32'h0000_00AA);
        pin_high_edge = 1 << 30;
        list_clear();
        case (kind)
          0: list_add(1'b0, 12'h024, '0);
          1: list_add(1'b1, 12'h024, 32'h0000_0055);
          default: list_add(1'b0, 12'h600, '0);
        endcase
        fork
          list_run();
          begin
            repeat (delay) @(posedge clk_core);
            core_reset_pin(1'b0);
            @(posedge clk_core);
            core_reset_pin(1'b1);
          end
        join
        a = result_address_edge[0];
        core_wait(8);
        case (kind)
          0: refused = pin_low_at(a - 2) | pin_low_at(a);
          1: refused = pin_low_at(a - 2);
          default: refused = pin_low_at(a - 2) | pin_low_at(a) | pin_low_at(a + 2);
        endcase
        check(result_error[0] === refused,
              $sformatf("transfer %0d at core edge %0d, pin low at %0d..%0d: ERROR=%b",
                        kind, a, pin_low_edge, pin_high_edge - 1, result_error[0]));
        // a register read at core edge a+1 sees the reset value once the
        // reset has reached the register file
        if (kind == 0 && !result_error[0]) begin
          check_word(result_data[0], pin_low_edge + 1 <= a ? 32'h0 : 32'hAA,
                     $sformatf("read beside a core reset (delay %0d)", delay));
        end
        if (kind == 2 && !result_error[0]) begin
          check_word(result_data[0], buffer_model[128], $sformatf("payload read beside a core reset (delay %0d)", delay));
        end
        if (kind == 1) begin
          // the write survives only a reset that ended before its address
          // phase, since a later one either drops it or clears it
          ahb_read(12'h024, data);
          check_word(data, pin_high_edge <= a - 2 ? 32'h55 : 32'h0,
                     $sformatf("write at core edge %0d beside a reset at %0d..%0d", a, pin_low_edge, pin_high_edge - 1));
        end
      end
    end
    check(protocol_errors == 0, "two-cycle ERROR responses during core resets");
  endtask

  // hresetn asserted 6.2 ns after the edge that captured a write
  task automatic test_host_reset();
    logic [31:0] data;
    $display("host_tb: hresetn alone");
    for (int kind = 0; kind < 2; kind++) begin
      ahb_write(12'h020, 32'h0);
      list_clear();
      list_add(1'b1, 12'h020, 32'hC0DE_0001 + kind);
      fork
        list_run();
        begin
          // address edge, then the edge that captures the write data
          @(posedge hclk);
          @(posedge hclk);
          if (kind == 1) @(posedge hclk);
          #6.2;
          hresetn = 1'b0;
          @(posedge hclk);
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      // the first address phase after release is accepted
      list_clear();
      list_add(1'b0, 12'h020, '0);
      list_run();
      expect_okay(0, 1, "first read after hresetn");
      check_word(result_data[0], kind == 0 ? 32'h0 : 32'hC0DE_0002,
                 kind == 0 ? "write in its data phase at hresetn is dropped"
                           : "write captured before hresetn is performed intact");
    end
  endtask

  // The first cycle after each reset ends
  task automatic test_first_cycle();
    logic [31:0] data;
    $display("host_tb: first transfer after hresetn");
    ahb_write(12'h004, 32'h2);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    // release and drive the address phase in the same cycle
    #1;
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h020;
    @(posedge hclk);
    #1;
    htrans = 2'b00;
    hsel = 1'b0;
    hwdata = 32'h0F1E_57AA;
    check(hreadyout && !hresp, "first address phase after hresetn answered OKAY");
    @(posedge hclk);
    #1;
    read_expect(12'h020, 32'h0F1E_57AA, "write in the first address phase after hresetn");
    read_expect(12'h004, 32'h2, "CTRL kept across hresetn");
  endtask

  // hresetn released while the core is still in reset
  task automatic test_host_before_core();
    $display("host_tb: hresetn released before rst_core_n");
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    list_clear();
    list_add(1'b1, 12'h004, 32'h1);
    list_add(1'b0, 12'h000, '0);
    list_add(1'b0, 12'h400, '0);
    list_run();
    expect_error(0, "write while the core is in reset");
    expect_error(1, "register read while the core is in reset");
    expect_error(2, "payload read while the core is in reset");
    core_reset_pin(1'b1);
    repeat (3) @(posedge hclk);
    #1;
    read_expect(12'h004, 32'h0, "refused write left no trace");
    read_expect(12'h000, 32'h5258_4242, "ID after the core reset");
  endtask

  // lc_rx_start in the first cycles after a core reset
  task automatic test_start_after_core_reset();
    int accepted;
    $display("host_tb: lc_rx_start around the core reset release");
    strobes_on = 1'b1;
    for (int edge_after = 1; edge_after <= 4; edge_after++) begin
      ahb_write(12'h004, 32'h1);
      // rx_enable is 0 after the reset, so a start that is seen sets
      // start_refused and one that is ignored sets nothing
      core_reset_pin(1'b0);
      core_wait(3);
      @(posedge clk_core);
      #0.5;
      rst_core_n = 1'b1;
      pin_high_edge = core_edges + 1;
      // drive the start so it is registered at edge pin_high_edge + edge_after - 1
      repeat (edge_after - 1) @(posedge clk_core);
      #0.5;
      lc_rx_start = 1'b1;
      lc_channel = 7'd9;
      @(posedge clk_core);
      #0.5;
      lc_rx_start = 1'b0;
      core_wait(3);
      accepted = u_window.state != 0;
      check(!accepted, $sformatf("no window with rx_enable reset (edge_after %0d)", edge_after));
      check(u_registers.flags[0] == (edge_after >= 3),
            $sformatf("start registered at edge %0d after the pin rose %s", edge_after,
                      edge_after >= 3 ? "is seen (refused)" : "is ignored"));
      ahb_write(12'h00C, 32'hFFFF_FFFF);
    end
    strobes_on = 1'b0;
  endtask

  initial begin
    $display("host_tb: start");
    reset_all();
    test_reset_values();
    test_wait_states();
    test_errors();
    test_back_to_back();
    test_flag_race();
    test_busy_max();
    test_arming_registers();
    test_payload();
    test_window();
    test_capture();
    test_core_reset();
    test_core_reset_in_transfer();
    test_host_reset();
    test_first_cycle();
    test_host_before_core();
    test_start_after_core_reset();
    check(protocol_errors == 0, "ERROR protocol over the whole run");
    $display("host_tb: %0d checks, %0d failed", checks, errors + protocol_errors);
    if (errors == 0 && protocol_errors == 0) $display("PASS host_tb");
    else $display("FAIL host_tb");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL host_tb: time-out");
    $finish;
  end

endmodule
