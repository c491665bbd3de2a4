// Register and reset runs

// Reset lengths in cycles of each reset's own clock
localparam int RESET_CORE_CYCLES = 2;
localparam int RESET_ADC_CYCLES = 2;
localparam int RESET_HOST_CYCLES = 2;

localparam logic [31:0] ID_VALUE = 32'h52584242;

typedef struct {
  logic [11:0] address;
  logic [31:0] reset_value;
  logic [31:0] reset_mask;
  logic [31:0] write_mask;
  bit          clear_on_write;
} register_t;

localparam int REGISTER_COUNT = 22;

function automatic register_t register_entry(input int index);
  register_t entry;
  entry.reset_mask = 32'hFFFFFFFF;
  entry.write_mask = 32'h0;
  entry.reset_value = 32'h0;
  entry.clear_on_write = 0;
  case (index)
    0:  entry.address = ID;
    1:  begin entry.address = CTRL; entry.write_mask = 32'h0000_0037; end
    2:  begin entry.address = STATUS; entry.reset_mask = 32'h0000_007F; end
    3:  entry.address = FLAGS;
    4:  entry.address = WINDOW;
    5:  entry.address = WINDOW_SAMPLE;
    6:  begin entry.address = SAMPLE_COUNT; entry.reset_mask = 32'h0; end
    7:  begin entry.address = SYNC_WORD_LO; entry.write_mask = 32'hFFFF_FFFF; end
    8:  begin entry.address = SYNC_WORD_HI; entry.write_mask = 32'hFFFF_FFFF; end
    9:  begin entry.address = DEMOD_CONFIG; entry.reset_mask = '0; entry.write_mask = '1; end
    10: begin entry.address = FRONT_END_CONFIG; entry.reset_mask = '0; entry.write_mask = '1; end
    11: begin entry.address = DETECTOR_CONFIG; entry.reset_mask = '0; entry.write_mask = '1; end
    12: begin entry.address = NOTCH_CONFIG; entry.reset_mask = '0; entry.write_mask = '1; end
    13: entry.address = ARM_CYCLES;
    14: begin entry.address = SAMPLE_BUSY_MAX; entry.reset_mask = 32'h0; entry.clear_on_write = 1; end
    15: entry.address = PEAKS;
    16: entry.address = PAYLOAD_BITS;
    17: entry.address = NOTCH_COEF0;
    18: entry.address = NOTCH_COEF0 + 12'h4;
    19: entry.address = NOTCH_COEF0 + 12'h8;
    20: begin entry.address = 12'h070; entry.reset_mask = 32'h0; end
    21: begin entry.address = 12'h074; entry.reset_mask = 32'h0; end
    default: begin entry.address = 12'h078; entry.reset_mask = 32'h0; end
  endcase
  if (index == 0)
    entry.reset_value = ID_VALUE;
  return entry;
endfunction

function automatic bit address_is_listed(input logic [11:0] address);
  if (address == 12'h07C)
    return 1;
  for (int index = 0; index < REGISTER_COUNT + 1; index++)
    if (register_entry(index).address == address)
      return 1;
  return 0;
endfunction

// Configuration registers written with their own reset values when the unit's layout is not known
task automatic check_reset_values(input string when);
  for (int index = 0; index < REGISTER_COUNT + 1; index++) begin
    register_t entry;
    entry = register_entry(index);
    host_expect(entry.address, entry.reset_value, entry.reset_mask, {when, " reset value"});
  end
endtask

task automatic run_registers();
  logic [31:0] data;
  logic [31:0] first;
  logic [31:0] saved [REGISTER_COUNT + 1];
  watchdog_cycles = 200_000;
  load_case();
  reset_all();

  $display("bench: registers after reset, unit configuration values from the case");
  play_script();
  check_reset_values("after reset");
  host_read(SAMPLE_COUNT, first);
  repeat (100)
    @(negedge clk_core);
  host_read(SAMPLE_COUNT, data);
  if (data[23:0] <= first[23:0])
    bench_fail($sformatf("SAMPLE_COUNT did not advance (%0d then %0d)", first[23:0], data[23:0]));

  $display("bench: writable registers, each write followed at once by a read");
  for (int index = 0; index < REGISTER_COUNT + 1; index++) begin
    register_t entry;
    logic [31:0] original;
    entry = register_entry(index);
    if (entry.write_mask == 0)
      continue;
    host_read(entry.address, original);
    for (int pattern = 0; pattern < 3; pattern++) begin
      logic [31:0] value;
      value = pattern == 0 ? 32'hA5A5_5A5A : pattern == 1 ? 32'h5A5A_A5A5 : $urandom;
      host_clear();
      host_queue(1, entry.address, value);
      host_queue(0, entry.address, 0);
      host_run();
      if ((response_data[1] & entry.write_mask) !== (value & entry.write_mask))
        bench_fail($sformatf("0x%03h reads %08h right after writing %08h", entry.address, response_data[1], value));
    end
    host_write(entry.address, original);
  end

  $display("bench: read-only registers ignore writes");
  for (int index = 0; index < REGISTER_COUNT + 1; index++)
    host_read(register_entry(index).address, saved[index]);
  for (int index = 0; index < REGISTER_COUNT + 1; index++) begin
    register_t entry;
    entry = register_entry(index);
    if (entry.write_mask != 0 || entry.address == FLAGS || entry.address == SAMPLE_COUNT || entry.address == STATUS)
      continue;
    host_write(entry.address, 32'hFFFF_FFFF);
    if (entry.clear_on_write)
      host_expect(entry.address, 0, 32'h0000_00FF, "SAMPLE_BUSY_MAX after a write");
    else
      host_expect(entry.address, saved[index], entry.reset_mask, "read-only register after a write");
  end

  $display("bench: unlisted register addresses read zero and ignore writes");
  for (int address = 0; address < 12'h100; address += 4) begin
    if (address_is_listed(12'(address)))
      continue;
    host_clear();
    host_queue(1, 12'(address), 32'hFFFF_FFFF);
    host_queue(0, 12'(address), 0);
    host_run();
    if (response_data[1] !== 32'h0)
      bench_fail($sformatf("unlisted 0x%03h reads %08h", address, response_data[1]));
  end
  check_reset_values("after writes to unlisted addresses");

  $display("bench: ERROR responses");
  for (int size = 0; size < 8; size++)
    if (size != 2) begin
      expect_error(ID, 0, 3'(size));
      expect_error(CTRL, 1, 3'(size));
      expect_error(PAYLOAD, 0, 3'(size));
    end
  for (int offset = 1; offset < 4; offset++) begin
    expect_error(ID + 12'(offset), 0, 3'd2);
    expect_error(CTRL + 12'(offset), 1, 3'd2);
    expect_error(PAYLOAD + 12'(offset), 0, 3'd2);
  end
  foreach (unmapped_addresses[index]) begin
    expect_error(unmapped_addresses[index], 0, 3'd2);
    expect_error(unmapped_addresses[index], 1, 3'd2);
  end
  expect_error(PAYLOAD, 1, 3'd2);
  expect_error(12'h7FC, 1, 3'd2);
  host_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the ERROR responses");
  check_reset_values("after refused transfers");

  $display("bench: transfers without hsel are ignored");
  host_clear();
  host_queue(1, CTRL, 32'h37, 3'd2, 0);
  host_queue(1, 12'h800, 32'h0, 3'd2, 0);
  host_queue(0, CTRL, 0);
  host_run();
  if (response_data[2] !== 32'h0)
    bench_fail($sformatf("CTRL reads %08h after an unselected write", response_data[2]));

  $display("bench: sticky flags and write-one-to-clear");
  check_flags_w1c();

  $display("bench: whole payload buffer after an ADC capture");
  check_capture_buffer(5);

  $display("bench: every transfer gets ERROR while the core is in reset");
  check_core_reset_errors();
endtask

logic [11:0] unmapped_addresses [6] = '{12'h100, 12'h200, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};

task automatic check_flags_w1c();
  host_write(CTRL, 32'h0);
  link_start(3, core_cycle + 2);
  repeat (4)
    @(negedge clk_core);
  host_expect(FLAGS, 32'h1, 32'h1F, "start with rx_enable clear");
  host_write(CTRL, 32'h1);
  link_start(80, core_cycle + 2);
  repeat (4)
    @(negedge clk_core);
  host_expect(FLAGS, 32'h3, 32'h1F, "start on channel 80");
  host_expect(STATUS, 32'h0, 32'h1, "no window after refused starts");
  host_expect(WINDOW, 32'h0, 32'h7F, "WINDOW after refused starts");
  host_write(FLAGS, 32'h1);
  host_expect(FLAGS, 32'h2, 32'h1F, "FLAGS after clearing start_refused");
  host_write(FLAGS, 32'h0);
  host_expect(FLAGS, 32'h2, 32'h1F, "FLAGS after writing zero");
  host_write(FLAGS, 32'hFFFF_FFFF);
  host_expect(FLAGS, 32'h0, 32'h1F, "FLAGS after clearing all");
  link_start(127, core_cycle + 2);
  repeat (4)
    @(negedge clk_core);
  host_expect(FLAGS, 32'h2, 32'h1F, "start on channel 127");
  host_write(FLAGS, 32'h2);
  host_write(CTRL, 32'h0);
endtask

// Capture 256 ADC samples as taken and find them in the stimulus
task automatic check_capture_buffer(input int channel);
  logic [31:0] words [256];
  int found;
  host_write(CTRL, 32'h0000_0005);
  link_start(channel, core_cycle + 2);

  // the window opens on the eleventh front-end strobe, at most 200 cycles after the start
  repeat (210)
    @(negedge clk_core);
  host_expect(FLAGS, 32'h0, 32'h3, "FLAGS after an accepted start");
  host_expect(STATUS, 32'h1, 32'h1, "STATUS in the capture window");
  host_expect(WINDOW, channel, 32'h7F, "WINDOW in the capture window");
  repeat (256 * 6 + 200)
    @(negedge clk_core);
  link_stop(core_cycle + 2);
  repeat (40)
    @(negedge clk_core);
  host_expect(STATUS, 32'h0, 32'h41, "STATUS after the capture window");
  host_clear();
  for (int index = 0; index < 256; index++)
    host_queue(0, PAYLOAD + 12'(index * 4), 0);
  host_run();
  for (int index = 0; index < 256; index++)
    words[index] = response_data[index];
  found = find_adc_run(words, 256);
  if (found < 0)
    report_capture(words);
  else
    $display("bench: capture holds ADC samples %0d to %0d", found, found + 255);
  host_write(CTRL, 32'h0);
endtask

function automatic logic [31:0] adc_word(input int index);
  logic [11:0] i;
  logic [11:0] q;
  i = adc_samples[index][23:12];
  q = adc_samples[index][11:0];
  return {{4{i[11]}}, i, {4{q[11]}}, q};
endfunction

// Tell how far the captured words follow the stimulus
task automatic report_capture(input logic [31:0] words [256]);
  int start;
  int length;
  start = find_adc_run(words, 1);
  length = 0;
  if (start >= 0)
    while (length < 256 && words[length] === adc_word(start + length))
      length++;
  bench_fail($sformatf("capture words %08h %08h %08h %08h: word 0 is ADC sample %0d, run of %0d", words[0], words[1],
                       words[2], words[3], start, length));
endtask

// Index of the stimulus sample where count words run on, or -1
function automatic int find_adc_run(input logic [31:0] words [256], input int count);
  int limit;
  limit = int'(core_cycle / 6) + 2;
  for (int start = 0; start < limit && start < ADC_DEPTH - count; start++) begin
    bit match;
    match = 1;
    for (int index = 0; index < count && match; index++)
      if (adc_word(start + index) !== words[index])
        match = 0;
    if (match)
      return start;
  end
  return -1;
endfunction

task automatic check_core_reset_errors();
  host_write(CTRL, 32'h0000_0003);
  rst_core_n = 0;
  repeat (6)
    @(negedge clk_core);
  host_core_reset_expected = 1;
  host_clear();
  host_queue(0, ID, 0);
  host_queue(1, CTRL, 32'h37);
  host_queue(0, CTRL, 0);
  host_queue(0, PAYLOAD, 0);
  host_queue(1, 12'h800, 0);
  host_queue(0, 12'h002, 0);
  host_run();
  host_core_reset_expected = 0;
  rst_core_n = 1;
  repeat (8)
    @(negedge clk_core);
  host_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a write during core reset");
  host_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
endtask

localparam int PROBE_HOST = 1;
localparam int PROBE_CORE_EARLY = 2;
localparam int PROBE_CORE_FIRST = 3;
localparam int PROBE_CORE_HOST = 4;
localparam int PROBE_ADC = 5;
localparam int PROBE_ALL = 6;

int adc_resume_sample = -1;
int adc_stop_sample = -1;

task automatic run_probe(input int kind, input logic [31:0] data, input logic [31:0] extra);
  case (kind)
    PROBE_HOST:
      probe_host(data, extra);
    PROBE_CORE_EARLY:
      probe_core_start(2);
    PROBE_CORE_FIRST:
      probe_core_start(3);
    PROBE_CORE_HOST:
      probe_core_host();
    PROBE_ADC:
      probe_adc(int'(data));
    PROBE_ALL:
      pulse_resets(3'b111, RESET_CORE_CYCLES > RESET_HOST_CYCLES ? RESET_CORE_CYCLES : RESET_HOST_CYCLES);
    default:
      bench_fail($sformatf("unknown probe %0d", kind));
  endcase
endtask

// A write in the last cycle of hresetn is ignored and one in the first cycle after is taken
task automatic probe_host(input logic [31:0] early_value, input logic [31:0] held_value);
  logic [31:0] first_value;
  first_value = ~early_value;
  host_write(SYNC_WORD_HI, held_value);
  host_step();
  hresetn = 0;
  repeat (RESET_HOST_CYCLES - 1)
    host_step();
  hsel = 1;
  htrans = 2'b10;
  hwrite = 1;
  hsize = 3'd2;
  haddr = SYNC_WORD_HI;
  host_step();
  hresetn = 1;
  hwdata = early_value;
  haddr = SYNC_WORD_LO;
  host_step();
  hsel = 0;
  htrans = 2'b00;
  hwrite = 0;
  hwdata = first_value;
  if (hreadyout !== 1'b1 || hresp !== 1'b0)
    bench_fail($sformatf("write after hresetn shows hreadyout %b hresp %b", hreadyout, hresp));
  host_step();
  host_expect(SYNC_WORD_HI, held_value, 32'hFFFF_FFFF, "SYNC_WORD_HI after a write in the last cycle of hresetn");
  host_expect(SYNC_WORD_LO, first_value, 32'hFFFF_FFFF, "SYNC_WORD_LO after a write in the first cycle after hresetn");
  $display("bench: hresetn probe done");
endtask

// Pulse lc_rx_start on the given core edge after rst_core_n rises; CTRL is clear after the reset
task automatic probe_core_start(input int edge_number);
  @(negedge clk_core);
  rst_core_n = 0;
  repeat (RESET_CORE_CYCLES)
    @(negedge clk_core);
  rst_core_n = 1;
  repeat (edge_number - 1)
    @(negedge clk_core);
  lc_rx_start = 1;
  lc_channel = 7'd3;
  @(negedge clk_core);
  lc_rx_start = 0;
  repeat (16)
    @(negedge clk_core);
  if (edge_number < 3)
    host_expect(FLAGS, 32'h0, 32'h3, "FLAGS after lc_rx_start on the second edge after rst_core_n");
  else
    host_expect(FLAGS, 32'h1, 32'h3, "FLAGS after lc_rx_start on the third edge after rst_core_n");
  host_write(FLAGS, 32'hFF);
  $display("bench: rst_core_n probe with a start on edge %0d done", edge_number);
endtask

// AHB writes across the end of a core reset: ERROR before the third core edge after the pin rises, OKAY from it on
task automatic probe_core_host();
  longint third_edge;
  int last_okay;
  host_lenient = 1;
  @(negedge clk_core);
  rst_core_n = 0;
  repeat (RESET_CORE_CYCLES + 6)
    @(negedge clk_core);
  fork
    begin
      host_clear();
      for (int index = 0; index < 12; index++)
        host_queue(1, SYNC_WORD_LO, 32'h100 + index);
      host_queue(0, SYNC_WORD_LO, 0);
      host_run();
    end
    begin
      repeat (5)
        @(negedge clk_core);
      rst_core_n = 1;
      third_edge = core_cycle + 3;
    end
  join
  host_lenient = 0;
  last_okay = -1;
  for (int index = 0; index < 12; index++) begin
    if (response_error[index] != (response_edge[index] < third_edge))
      bench_fail($sformatf("write at core edge %0d gets %s, the third core edge after rst_core_n rose is %0d",
                           response_edge[index], response_error[index] ? "ERROR" : "OKAY", third_edge));
    if (!response_error[index])
      last_okay = index;
  end
  if (last_okay < 0)
    bench_fail("no OKAY write after rst_core_n rose");
  else if (response_data[12] !== 32'h100 + last_okay)
    bench_fail($sformatf("SYNC_WORD_LO reads %08h after the writes, expected %08h", response_data[12], 32'h100 + last_okay));
  else
    $display("bench: writes refused up to core edge %0d and taken from it on", third_edge);
endtask

// Track the ADC domain: which samples it delivers and whether a zero sample follows a reset
int adc_first_edge = 0;
int adc_zero_sample = 0;

task automatic adc_pin(input logic level);
  int edge_number;
  if (level == 1'b0) begin
    edge_number = int'((core_cycle + 6) / 6);
    adc_stop_sample = edge_number - 1;
    adc_zero_sample = ((edge_number - adc_first_edge + 1) % 2 == 1) ? 1 : 0;
  end else begin
    edge_number = int'(core_cycle / 6);
    adc_first_edge = edge_number + 3;
    adc_resume_sample = edge_number + 2;
  end
  rst_adc_n = level;
endtask

// Hold rst_adc_n low, starting phase core cycles after a clk_adc edge
task automatic probe_adc(input int phase);
  while (core_cycle % 6 != phase)
    @(negedge clk_core);
  adc_pin(0);
  repeat (RESET_ADC_CYCLES * 6)
    @(negedge clk_core);
  adc_pin(1);
  $display("bench: rst_adc_n low from ADC sample %0d, %0s, first sample after it %0d", adc_stop_sample,
           adc_zero_sample ? "a zero sample expected" : "no zero sample", adc_resume_sample);
endtask

task automatic run_resets();
  run_script();
endtask

logic [31:0] front_end_config;
logic [31:0] config_reset_value [4];

function automatic logic [11:0] config_address(input int index);
  case (index)
    0: return DEMOD_CONFIG;
    1: return FRONT_END_CONFIG;
    2: return DETECTOR_CONFIG;
    default: return NOTCH_CONFIG;
  endcase
endfunction

task automatic run_reset_crossings();
  logic [31:0] data;
  watchdog_cycles = 150_000;
  load_case();

  $display("bench: random inputs before the first reset");
  random_start(400);
  reset_all();
  check_reset_values("after a random start");
  host_read(FRONT_END_CONFIG, front_end_config);
  for (int index = 0; index < 4; index++)
    host_read(config_address(index), config_reset_value[index]);
  play_script();

  $display("bench: hresetn in each cycle of a register write crossing to the core");
  for (int offset = 0; offset < 4; offset++)
    host_reset_during_write(offset);

  $display("bench: rst_core_n in each cycle of a register read crossing back");
  for (int offset = 0; offset < 10; offset++)
    core_reset_during_read(offset);

  $display("bench: rst_core_n around the landing of a register write");
  for (int offset = -5; offset <= 3; offset++) begin
    core_reset_around_write(SYNC_WORD_LO, 32'h67E0_80ED, offset);
    core_reset_around_write(CTRL, 32'h0000_0037, offset);
  end

  $display("bench: all resets together at each phase of the ADC cycle");
  for (int phase = 0; phase < 6; phase++) begin
    while (core_cycle % 6 != phase)
      @(negedge clk_core);
    pulse_resets(3'b111, RESET_CORE_CYCLES > RESET_HOST_CYCLES ? RESET_CORE_CYCLES : RESET_HOST_CYCLES);
    repeat (4)
      @(negedge clk_core);
    check_reset_values($sformatf("after all resets at phase %0d", phase));
  end
  check_capture_buffer(7);

  $display("bench: rst_core_n alone, released with the ADC toggle at each level");
  check_toggle_after_core_reset();
endtask

// Release rst_core_n twice at the same phase of the ADC cycle, an odd number of ADC cycles apart, so that the
// toggle differs. The captured ADC run must move with the release, because no sample is taken for a toggle left at 1.
task automatic check_toggle_after_core_reset();
  longint fall_cycle [2];
  int found [2];
  for (int trial = 0; trial < 2; trial++) begin
    logic [31:0] words [256];
    do
      @(negedge clk_core);
    while (core_cycle % 6 != 3 || (trial == 1 && ((core_cycle - fall_cycle[0]) / 6) % 2 == 0));
    fall_cycle[trial] = core_cycle;
    rst_core_n = 0;
    repeat (6)
      @(negedge clk_core);
    rst_core_n = 1;
    repeat (8)
      @(negedge clk_core);

    // capture from a start at a fixed distance from the release
    host_write(CTRL, 32'h0000_0005);
    link_start(7, fall_cycle[trial] + 400);
    link_stop(fall_cycle[trial] + 400 + 256 * 6 + 600);
    repeat (40)
      @(negedge clk_core);
    host_clear();
    for (int index = 0; index < 256; index++)
      host_queue(0, PAYLOAD + 12'(index * 4), 0);
    host_run();
    for (int index = 0; index < 256; index++)
      words[index] = response_data[index];
    found[trial] = find_adc_run(words, 256);
    if (found[trial] < 0)
      report_capture(words);
    host_write(CTRL, 32'h0);
    $display("bench: rst_core_n low from core edge %0d, capture from ADC sample %0d", fall_cycle[trial] + 1,
             found[trial]);
  end

  // the second capture starts exactly as many ADC samples later as the release
  if (found[0] >= 0 && found[1] >= 0 && found[1] - found[0] != int'((fall_cycle[1] - fall_cycle[0]) / 6))
    bench_fail($sformatf("captures after core resets %0d ADC cycles apart start %0d samples apart",
                         (fall_cycle[1] - fall_cycle[0]) / 6, found[1] - found[0]));
endtask

// Drive every input at random with the resets released, as after power-up
task automatic random_start(input int cycles);
  bench_armed = 0;
  rst_core_n = 1;
  rst_adc_n = 1;
  hresetn = 1;
  adc_random = 1;
  repeat (cycles) begin
    @(negedge clk_core);
    lc_rx_start = 1'($urandom);
    lc_rx_stop = 1'($urandom);
    lc_channel = 7'($urandom);
    lc_payload_mod = 2'($urandom);
    lc_payload_mod_valid = 1'($urandom);
    ready_mode = 1;
    ready_percent = 50;
    if (core_cycle % 2 == 1) begin
      hsel = 1'($urandom);
      htrans = 2'($urandom);
      haddr = 12'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
      hwdata = $urandom;
    end
  end
  lc_rx_start = 0;
  lc_rx_stop = 0;
  lc_payload_mod_valid = 0;
  ready_mode = 0;
  hsel = 0;
  htrans = 0;
  hwrite = 0;
  hsize = 3'd2;
  adc_random = 0;
endtask

// Pull hresetn low offset hclk cycles after the address phase of a write; the core register keeps the old or takes the new value
task automatic host_reset_during_write(input int offset);
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;
  old_value = $urandom;
  new_value = ~old_value;
  host_write(SYNC_WORD_LO, old_value);
  host_write(SYNC_WORD_HI, 32'h1234_5678);
  host_write(CTRL, 32'h0000_0002);
  host_step();
  hsel = 1;
  htrans = 2'b10;
  hwrite = 1;
  hsize = 3'd2;
  haddr = SYNC_WORD_LO;
  for (int step = 0; step < offset + RESET_HOST_CYCLES + 1; step++) begin
    if (step == offset)
      hresetn = 0;
    if (step == offset + RESET_HOST_CYCLES)
      hresetn = 1;
    if (step == 0) begin
      host_step();
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      hwdata = new_value;
    end else begin
      host_step();
    end
  end
  repeat (2)
    host_step();
  host_read(SYNC_WORD_LO, data);
  if (data !== old_value && data !== new_value)
    bench_fail($sformatf("SYNC_WORD_LO reads %08h after hresetn at step %0d of a write (old %08h, new %08h)", data,
                         offset, old_value, new_value));
  host_expect(SYNC_WORD_HI, 32'h1234_5678, 32'hFFFF_FFFF, "SYNC_WORD_HI after hresetn during a write");
  host_expect(CTRL, 32'h0000_0002, 32'hFFFF_FFFF, "CTRL after hresetn during a write");
  host_expect(FRONT_END_CONFIG, front_end_config, 32'hFFFF_FFFF, "FRONT_END_CONFIG after hresetn during a write");
  $display("bench: hresetn at step %0d of a write leaves SYNC_WORD_LO at %s", offset,
           data === new_value ? "the new value" : "the old value");
endtask

// Pull rst_core_n low offset core cycles into a register read; a read whose check edges see the reset is refused
task automatic core_reset_during_read(input int offset);
  logic [31:0] value;
  longint fall_edge;
  longint check_edge;
  longint read_edge;
  bit refused;
  bit error;
  logic [31:0] data;
  value = $urandom;
  host_write(SYNC_WORD_LO, value);
  host_lenient = 1;
  host_clear();
  host_queue(0, SYNC_WORD_LO, 0);
  host_step();
  fork
    host_run();
    begin
      repeat (offset)
        @(negedge clk_core);
      rst_core_n = 0;
      fall_edge = core_cycle + 1;
      repeat (RESET_CORE_CYCLES)
        @(negedge clk_core);
      rst_core_n = 1;
    end
  join
  host_lenient = 0;
  error = response_error[0];
  data = response_data[0];
  read_edge = response_edge[0];

  // hclk edges 0 and 1 of the read see the pin as sampled one hclk cycle earlier
  refused = 0;
  for (int edge_index = 0; edge_index < 2; edge_index++) begin
    check_edge = read_edge + 2 * edge_index - 2;
    if (check_edge >= fall_edge && check_edge < fall_edge + RESET_CORE_CYCLES)
      refused = 1;
  end
  if (refused && !error)
    bench_fail($sformatf("read at core edge %0d answers OKAY although rst_core_n was low at core edges %0d to %0d",
                         read_edge, fall_edge, fall_edge + RESET_CORE_CYCLES - 1));
  if (!error && data !== value)
    bench_fail($sformatf("read with rst_core_n at cycle %0d gives OKAY with %08h, expected %08h", offset, data, value));
  repeat (8)
    @(negedge clk_core);
  host_expect(SYNC_WORD_LO, 32'h0, 32'hFFFF_FFFF, "SYNC_WORD_LO after rst_core_n");
  host_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after rst_core_n during a read");
  $display("bench: rst_core_n low from core edge %0d, read at core edge %0d: %s %08h", fall_edge, read_edge,
           error ? "ERROR" : "OKAY", data);
endtask

// Hold rst_core_n low for the minimum length from core edge e0 + offset, where hclk edge e0 samples the address
// phase of a write. The slave refuses the write when the pin was low at core edge e0 - 2, and an OKAY write lands at
// core edge e0 + 3. The write may stay only when the pin was high again from e0 - 2 on, so that the reset ended
// before the address phase.
task automatic core_reset_around_write(input logic [11:0] address, input logic [31:0] value, input int offset);
  longint address_edge;
  longint reset_edge;
  longint next_edge;
  bit refused;
  bit kept;
  bit error;
  logic [31:0] written;
  string alignment;

  // move every host-writable register off its reset value and set channel_refused
  host_clear();
  host_queue(1, CTRL, address == CTRL ? 32'h0000_0012 : 32'h0000_0033);
  host_queue(1, SYNC_WORD_LO, 32'h1357_9BDF);
  host_queue(1, SYNC_WORD_HI, 32'h2468_ACE0);
  for (int index = 0; index < 4; index++)
    host_queue(1, config_address(index), ~config_reset_value[index]);
  host_run();
  link_start(80, core_cycle + 2, 1);

  // drive the write and the reset pin edge by edge
  host_step();
  address_edge = core_cycle + 9;
  reset_edge = address_edge + offset;
  refused = address_edge - 2 >= reset_edge && address_edge - 2 < reset_edge + RESET_CORE_CYCLES;
  kept = reset_edge + RESET_CORE_CYCLES <= address_edge - 2;
  error = 0;
  while (core_cycle < address_edge + 8 || core_cycle < reset_edge + RESET_CORE_CYCLES + 6) begin
    next_edge = core_cycle + 1;
    rst_core_n = !(next_edge >= reset_edge && next_edge < reset_edge + RESET_CORE_CYCLES);
    if (next_edge == address_edge) begin
      hsel = 1;
      htrans = 2'b10;
      hwrite = 1;
      hsize = 3'd2;
      haddr = address;
    end
    if (next_edge == address_edge + 1) begin
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      hwdata = value;
    end
    if (next_edge == address_edge + 2) begin
      error = (hresp === 1'b1);
      if (!(hreadyout === 1'b1 && hresp === 1'b0) && !(hreadyout === 1'b0 && hresp === 1'b1))
        bench_fail($sformatf("write to 0x%03h shows hreadyout %b hresp %b in its data phase", address, hreadyout,
                             hresp));
    end
    @(negedge clk_core);
  end
  rst_core_n = 1;
  alignment = {"rst_core_n low at core edges ", edge_name(offset), " and ", edge_name(offset + 1)};
  if (error != refused)
    bench_fail($sformatf("write to 0x%03h with %s gets %s, expected %s", address, alignment, response_name(error),
                         response_name(refused)));

  // every register at its reset value, except a write that came after the reset
  check_reset_except(address, value, kept, alignment);
  host_read(address, written);

  // rx_enable must be clear unless the CTRL write was kept
  if (address == CTRL && kept) begin
    host_write(CTRL, 32'h0);
  end else begin
    link_start(3, core_cycle + 2);
    repeat (4)
      @(negedge clk_core);
    host_expect(FLAGS, 32'h1, 32'h1F, $sformatf("lc_rx_start after %s", alignment));
    host_write(FLAGS, 32'h1F);
  end
  $display("bench: %s around a write of %08h to 0x%03h at hclk edge e0: %s, reads %08h", alignment, value, address,
           response_name(error), written);
endtask

function automatic string edge_name(input int offset);
  if (offset == 0)
    return "e0";
  return $sformatf("e0%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
endfunction

function automatic string response_name(input bit error);
  string name;
  name = error ? "ERROR" : "OKAY";
  return name;
endfunction

// Read every register in one burst against its reset value, or the written value where the write was kept
task automatic check_reset_except(input logic [11:0] address, input logic [31:0] value, input bit kept,
                                  input string when);
  logic [31:0] expected [REGISTER_COUNT + 6];
  logic [31:0] mask [REGISTER_COUNT + 6];
  host_clear();
  for (int index = 0; index < REGISTER_COUNT + 1; index++) begin
    register_t entry;
    entry = register_entry(index);
    expected[request_count] = entry.reset_value;
    mask[request_count] = entry.reset_mask;
    host_queue(0, entry.address, 0);
  end
  for (int index = 0; index < 4; index++) begin
    expected[request_count] = config_reset_value[index];
    mask[request_count] = 32'hFFFF_FFFF;
    host_queue(0, config_address(index), 0);
  end
  expected[request_count] = 32'h0;
  mask[request_count] = 32'h0000_00FF;
  host_queue(0, SAMPLE_BUSY_MAX, 0);
  for (int index = 0; index < request_count; index++)
    if (request_address[index] == address) begin
      expected[index] = kept ? value : expected[index];
      mask[index] = kept ? 32'hFFFF_FFFF : mask[index];
    end
  host_run();
  for (int index = 0; index < request_count; index++)
    if ((response_data[index] & mask[index]) !== (expected[index] & mask[index]))
      bench_fail($sformatf("%s: 0x%03h reads %08h, expected %08h under mask %08h", when, request_address[index],
                           response_data[index], expected[index], mask[index]));
endtask
