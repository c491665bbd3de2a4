// Case script player

localparam int SCRIPT_DEPTH = 4096;
localparam int EXPECT_SYMBOL_DEPTH = 1 << 15;
localparam int EXPECT_PAYLOAD_DEPTH = 1 << 13;

localparam logic [7:0] OP_END      = 8'h00;
localparam logic [7:0] OP_START    = 8'h01;
localparam logic [7:0] OP_STOP     = 8'h02;
localparam logic [7:0] OP_MOD      = 8'h03;
localparam logic [7:0] OP_WRITE    = 8'h04;
localparam logic [7:0] OP_READ     = 8'h05;
localparam logic [7:0] OP_FIGURE   = 8'h06;
localparam logic [7:0] OP_READY    = 8'h07;
localparam logic [7:0] OP_SYMBOLS  = 8'h08;
localparam logic [7:0] OP_PAYLOAD  = 8'h09;
localparam logic [7:0] OP_WAIT     = 8'h0A;
localparam logic [7:0] OP_RESET    = 8'h0B;
localparam logic [7:0] OP_ERROR    = 8'h0C;
localparam logic [7:0] OP_MARK     = 8'h0D;
localparam logic [7:0] OP_SYNC     = 8'h0E;
localparam logic [7:0] OP_COEF     = 8'h0F;
localparam logic [7:0] OP_WATCHDOG = 8'h10;
localparam logic [7:0] OP_COLLIDE  = 8'h11;
localparam logic [7:0] OP_PAYLOAD_SENT = 8'h12;
localparam logic [7:0] OP_PEAKS    = 8'h13;
localparam logic [7:0] OP_ARM_MISSED = 8'h14;
localparam logic [7:0] OP_CAPTURE_ADC = 8'h15;
localparam logic [7:0] OP_SYMBOLS_GAP = 8'h16;
localparam logic [7:0] OP_PROBE    = 8'h17;
localparam logic [7:0] OP_COEF_BIN = 8'h18;
localparam logic [7:0] OP_COEF_PEAKS = 8'h19;
localparam logic [7:0] OP_FRACTION = 8'h1A;

logic [127:0] script [SCRIPT_DEPTH];
logic [7:0]   expect_symbols [EXPECT_SYMBOL_DEPTH];
logic [31:0]  expect_payload [EXPECT_PAYLOAD_DEPTH];

task automatic load_case();
  for (int index = 0; index < SCRIPT_DEPTH; index++)
    script[index] = '0;
  for (int index = 0; index < ADC_DEPTH; index++)
    adc_samples[index] = '0;
  for (int index = 0; index < EXPECT_SYMBOL_DEPTH; index++)
    expect_symbols[index] = '0;
  for (int index = 0; index < EXPECT_PAYLOAD_DEPTH; index++)
    expect_payload[index] = '0;
  $readmemh({case_folder, "/script.hex"}, script);
  $readmemh({case_folder, "/adc.hex"}, adc_samples);
  $readmemh({case_folder, "/symbols.hex"}, expect_symbols);
  $readmemh({case_folder, "/payload.hex"}, expect_payload);
  $display("bench: loaded %s", case_folder);
endtask

task automatic run_script();
  load_case();
  reset_all();
  play_script();
endtask

task automatic play_script();
  logic [127:0] line;
  longint cycle;
  logic [7:0] op;
  logic [23:0] argument;
  logic [31:0] data;
  logic [31:0] extra;
  for (int index = 0; index < SCRIPT_DEPTH; index++) begin
    line = script[index];
    cycle = longint'(line[127:96]);
    op = line[95:88];
    argument = line[87:64];
    data = line[63:32];
    extra = line[31:0];
    if (op == OP_END)
      return;
    if (cycle != 0)
      wait_cycle(cycle);
    case (op)
      OP_START:
        link_start(int'(argument), core_cycle + 1, extra[0]);
      OP_STOP:
        link_stop(core_cycle + 1);
      OP_MOD: begin
        payload_mod_value = int'(data);
        payload_mod_delay = int'(extra);
      end
      OP_WRITE:
        host_write(argument[11:0], data);
      OP_READ:
        host_expect(argument[11:0], data, extra, $sformatf("script line %0d", index));
      OP_FIGURE:
        read_figure(argument[11:0], int'(data), extra);
      OP_READY: begin
        ready_mode = int'(argument);
        ready_percent = int'(data);
        ready_low_until = core_cycle + longint'(data);
      end
      OP_SYMBOLS:
        check_symbols(int'(argument), int'(data), extra[0], int'(extra[31:16]), int'(extra[15:8]), index);
      OP_PAYLOAD:
        check_payload(int'(argument), int'(data), int'(extra));
      OP_WAIT:
        ;
      OP_RESET:
        pulse_resets(argument[2:0], int'(data));
      OP_ERROR:
        expect_error(argument[11:0], data[4], data[2:0]);
      OP_MARK:
        $display("bench: %s step %0d at cycle %0d", test_name, argument, core_cycle);
      OP_SYNC:
        if (sync_found_count != int'(data))
          bench_fail($sformatf("lc_sync_found rose %0d times, expected %0d", sync_found_count, data));
      OP_COEF:
        check_coefficient(argument[11:0], data, extra);
      OP_WATCHDOG:
        watchdog_cycles = longint'(data);
      OP_COLLIDE:
        collide_payload(int'(argument), data, extra);
      OP_PAYLOAD_SENT:
        check_payload_sent(int'(argument), int'(data), extra[0], extra[1], int'(extra[31:16]));
      OP_PEAKS:
        check_peaks(int'(data[1:0]), data[8], extra[14:0]);
      OP_ARM_MISSED:
        host_expect(ARM_CYCLES, 32'h8000_0000, 32'h8000_0000, "ARM_CYCLES[31] after a window that ended early");
      OP_CAPTURE_ADC:
        check_capture_adc(data);
      OP_SYMBOLS_GAP:
        check_symbols_gap(int'(argument), int'(data), index);
      OP_PROBE:
        run_probe(int'(argument), data, extra);
      OP_COEF_BIN:
        check_coefficient_bin(argument[4:0], data, extra);
      OP_COEF_PEAKS:
        check_coefficient_peaks(data[15:0], extra);
      OP_FRACTION:
        check_fraction(int'(data), int'(extra));
      default:
        bench_fail($sformatf("script line %0d has unknown op %02h", index, op));
    endcase
  end
  bench_fail("script has no end");
endtask

// Record the largest figure and hold it to its limit
task automatic read_figure(input logic [11:0] address, input int figure, input logic [31:0] mask);
  logic [31:0] data;
  int value;
  host_read(address, data);
  value = int'(data & mask);
  if (figure == 1) begin
    if (data[31])
      bench_fail("ARM_CYCLES says the window ended before arming");
    arm_cycles_seen = 1;
    if (value > arm_cycles_max)
      arm_cycles_max = value;
    if (value > ARM_LIMIT || value == 0)
      bench_fail($sformatf("ARM_CYCLES %0d outside 1 to %0d", value, ARM_LIMIT));
  end else begin
    sample_cycles_seen = 1;
    if (value > sample_cycles_max)
      sample_cycles_max = value;
    if (value > SLOT_LIMIT || value == 0)
      bench_fail($sformatf("SAMPLE_BUSY_MAX %0d outside 1 to %0d", value, SLOT_LIMIT));
  end
  $display("bench: %s reads %0d", figure == 1 ? "ARM_CYCLES" : "SAMPLE_BUSY_MAX", value);
endtask

// Compare the window's symbols from start with count expected ones, allowing some wrong ones
task automatic check_symbols(input int offset, input int count, input bit exact, input int start, input int allowed,
                             input int line);
  int shown;
  int wrong;
  shown = 0;
  wrong = 0;
  if (exact && window_symbols != start + count)
    bench_fail($sformatf("script line %0d: window delivered %0d symbols, expected %0d", line, window_symbols,
                         start + count));
  else if (window_symbols < start + count)
    bench_fail($sformatf("script line %0d: window delivered %0d symbols, needs %0d", line, window_symbols,
                         start + count));
  for (int index = 0; index < count && index + start < window_symbols; index++) begin
    logic [4:0] got;
    logic [4:0] want;
    got = received_symbols[window_first_symbol + start + index];
    want = expect_symbols[offset + index][4:0];
    if (got !== want) begin
      wrong++;
      if (wrong > allowed && shown < 4) begin
        bench_fail($sformatf("script line %0d: symbol %0d is kind %0d data %0d, expected kind %0d data %0d",
                             line, start + index, got[4:3], got[2:0], want[4:3], want[2:0]));
        shown++;
      end
    end
  end
  $display("bench: checked %0d symbols from %0d of the window, %0d wrong, %0d allowed", count, start, wrong, allowed);
endtask

// Read payload words in one pipelined run and compare them
task automatic check_payload(input int first, input int count, input int offset);
  int shown;
  shown = 0;
  for (int base = 0; base < count; base += 64) begin
    host_clear();
    for (int index = base; index < count && index < base + 64; index++)
      host_queue(0, PAYLOAD + 12'((first + index) * 4), 0);
    host_run();
    for (int index = 0; index < request_count; index++) begin
      if (response_data[index] !== expect_payload[offset + base + index] && shown < 4) begin
        bench_fail($sformatf("payload word %0d reads %08h, expected %08h", first + base + index,
                             response_data[index], expect_payload[offset + base + index]));
        shown++;
      end
    end
  end
  $display("bench: checked %0d payload words from %0d", count, first);
endtask

// Hold each reset in mask low for cycles of its own clock
task automatic pulse_resets(input logic [2:0] mask, input int cycles);
  if (mask[2])
    host_step();
  if (mask[0])
    rst_core_n = 0;
  if (mask[1])
    adc_pin(0);
  if (mask[2])
    hresetn = 0;
  fork
    if (mask[0]) begin
      repeat (cycles)
        @(negedge clk_core);
      rst_core_n = 1;
    end
    if (mask[1]) begin
      repeat (cycles * 6)
        @(negedge clk_core);
      adc_pin(1);
    end
    if (mask[2]) begin
      repeat (cycles)
        host_step();
      hresetn = 1;
    end
  join
  @(negedge clk_core);
endtask

task automatic expect_error(input logic [11:0] address, input bit write, input logic [2:0] size);
  host_clear();
  host_queue(write, address, 32'hDEADBEEF, size);
  request_error[0] = 1;
  request_waits[0] = 1;
  host_run();
endtask

// Hold a coefficient to the unit circle and to an expected angle
task automatic check_coefficient(input logic [11:0] address, input logic [31:0] angle, input logic [31:0] radius);
  logic [31:0] data;
  real re;
  real im;
  real magnitude;
  real phase;
  real error;
  host_read(address, data);
  re = real'($signed(data[31:16]));
  im = real'($signed(data[15:0]));
  magnitude = $sqrt(re * re + im * im);
  if (magnitude < real'(radius[15:0]) - real'(radius[31:16]) || magnitude > real'(radius[15:0]) + real'(radius[31:16]))
    bench_fail($sformatf("coefficient at 0x%03h is (%0d, %0d), magnitude %0.1f outside %0d +- %0d", address,
                         $signed(data[31:16]), $signed(data[15:0]), magnitude, radius[15:0], radius[31:16]));
  if (angle[31:16] != 16'hFFFF) begin
    phase = $atan2(im, re) * 65536.0 / (2.0 * 3.14159265358979);
    error = phase - real'($signed(angle[15:0]));
    while (error > 32768.0)
      error -= 65536.0;
    while (error < -32768.0)
      error += 65536.0;
    if (error > real'(angle[31:16]) || error < -real'(angle[31:16]))
      bench_fail($sformatf("coefficient at 0x%03h has angle %0.0f, expected %0d +- %0d (of 65536)", address, phase,
                           $signed(angle[15:0]), angle[31:16]));
  end
  $display("bench: coefficient at 0x%03h is (%0d, %0d)", address, $signed(data[31:16]), $signed(data[15:0]));
endtask

// Read one payload word back to back while the demodulator writes it
task automatic collide_payload(input int word, input logic [31:0] old_value, input logic [31:0] new_value);
  int changed_at;
  host_clear();
  for (int index = 0; index < 128; index++)
    host_queue(0, PAYLOAD + 12'(word * 4), 0);
  host_run();
  changed_at = -1;
  for (int index = 0; index < request_count; index++) begin
    if (response_data[index] === new_value && changed_at < 0)
      changed_at = index;
    if (response_data[index] !== (changed_at < 0 ? old_value : new_value)) begin
      bench_fail($sformatf("payload word %0d read %0d of the burst gives %08h (old %08h, new %08h)", word, index,
                           response_data[index], old_value, new_value));
      return;
    end
  end
  if (changed_at <= 0)
    bench_fail($sformatf("payload word %0d did not change within the burst (first new read %0d)", word, changed_at));
  else
    $display("bench: payload word %0d changed at read %0d of the burst", word, changed_at);
endtask

// Hold the stored payload to the transmitted bits and the zero fill
task automatic check_payload_sent(input int offset, input int sent_bits, input bit more, input bit whole,
                                  input int allowed);
  logic [31:0] status;
  int stored;
  int words;
  int shown;
  int wrong;
  host_read(PAYLOAD_BITS, status);
  stored = int'(status[13:0]);
  if (status[31] !== more)
    bench_fail($sformatf("PAYLOAD_BITS[31] is %b, expected %b", status[31], more));
  if (more && stored != 8192)
    bench_fail($sformatf("PAYLOAD_BITS holds %0d with more bits arrived, expected 8192", stored));
  if (whole && stored < (sent_bits < 8192 ? sent_bits : 8192))
    bench_fail($sformatf("PAYLOAD_BITS holds %0d, the packet sent %0d", stored, sent_bits));
  words = (stored + 31) / 32;
  shown = 0;
  wrong = 0;
  for (int base = 0; base < words; base += 64) begin
    host_clear();
    for (int index = base; index < words && index < base + 64; index++)
      host_queue(0, PAYLOAD + 12'(index * 4), 0);
    host_run();
    for (int index = 0; index < request_count; index++) begin
      int word;
      logic [31:0] mask;
      logic [31:0] fill;
      word = base + index;
      mask = '0;
      fill = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (word * 32 + bit_index < stored && word * 32 + bit_index < sent_bits)
          mask[bit_index] = 1;
        if (word * 32 + bit_index >= stored)
          fill[bit_index] = 1;
      end
      wrong += $countones((response_data[index] ^ expect_payload[offset + word]) & mask);
      if (((response_data[index] ^ expect_payload[offset + word]) & mask) != 0 && wrong > allowed && shown < 4) begin
        bench_fail($sformatf("payload word %0d reads %08h, sent %08h (compared bits %08h)", word,
                             response_data[index], expect_payload[offset + word], mask));
        shown++;
      end
      if ((response_data[index] & fill) != 0)
        bench_fail($sformatf("payload word %0d reads %08h, bits %08h beyond PAYLOAD_BITS are not zero", word,
                             response_data[index], fill));
    end
  end
  $display("bench: %0d payload bits stored, %0d sent, more %b, %0d wrong, %0d allowed", stored, sent_bits,
           status[31], wrong, allowed);
endtask

// Find the expected peak_bins among the valid peaks, in any order
task automatic check_peaks(input int count, input bit exact, input logic [14:0] peak_bins);
  logic [31:0] data;
  int valid;
  host_read(PEAKS, data);
  valid = int'(data[0]) + int'(data[1]) + int'(data[2]);
  if (valid < count || (exact && valid != count))
    bench_fail($sformatf("PEAKS reads %08h, expected %s%0d valid peaks", data, exact ? "" : "at least ", count));
  for (int peak = 0; peak < count; peak++) begin
    logic [4:0] want;
    bit found;
    want = peak_bins[peak * 5 +: 5];
    found = 0;
    for (int slot = 0; slot < 3; slot++)
      if (data[slot] && data[4 + slot * 5 +: 5] == want)
        found = 1;
    if (!found)
      bench_fail($sformatf("PEAKS reads %08h without bin %0d", data, want));
  end
  $display("bench: PEAKS reads %08h", data);
endtask

// Find the captured words in the ADC stimulus, across an ADC reset when asked
task automatic check_capture_adc(input logic [31:0] first_sample);
  logic [31:0] words [256];
  int found;
  int split;
  host_clear();
  for (int index = 0; index < 256; index++)
    host_queue(0, PAYLOAD + 12'(index * 4), 0);
  host_run();
  for (int index = 0; index < 256; index++)
    words[index] = response_data[index];
  found = find_adc_run(words, first_sample == 32'hFFFF_FFFE ? 8 : 256);
  if (found < 0) begin
    report_capture(words);
    return;
  end
  if (first_sample != 32'hFFFF_FFFE) begin
    if (first_sample != 32'hFFFF_FFFF && found != int'(first_sample))
      bench_fail($sformatf("capture starts at ADC sample %0d, expected %0d", found, first_sample));
    else
      $display("bench: capture holds ADC samples %0d to %0d", found, found + 255);
    return;
  end

  // the run up to the last sample before the reset, a zero sample when the toggle was left at 1, then the new run
  split = 0;
  while (split < 256 && words[split] === adc_word(found + split))
    split++;
  if (found + split - 1 != adc_stop_sample)
    bench_fail($sformatf("capture run ends at ADC sample %0d, the last before the ADC reset is %0d",
                         found + split - 1, adc_stop_sample));
  if (adc_zero_sample && split < 256) begin
    if (words[split] !== 32'h0)
      bench_fail($sformatf("capture word %0d is %08h, expected the zero sample of the ADC reset", split, words[split]));
    split++;
  end
  for (int index = split; index < 256; index++)
    if (words[index] !== adc_word(adc_resume_sample + index - split)) begin
      bench_fail($sformatf("capture word %0d is %08h, expected ADC sample %0d (%08h) after the reset", index,
                           words[index], adc_resume_sample + index - split, adc_word(adc_resume_sample + index - split)));
      return;
    end
  $display("bench: capture holds samples %0d to %0d, %0sthen %0d on after the ADC reset", found, adc_stop_sample,
           adc_zero_sample ? "a zero sample, " : "", adc_resume_sample);
endtask

// Expect the sent symbols with one run of dropped ones
task automatic check_symbols_gap(input int offset, input int count, input int line);
  int matched;
  int resumed;
  int delivered;
  delivered = window_symbols;
  matched = 0;
  while (matched < count && matched < delivered &&
         received_symbols[window_first_symbol + matched] === expect_symbols[offset + matched][4:0])
    matched++;
  if (matched == count) begin
    bench_fail($sformatf("script line %0d: no symbol was dropped", line));
    return;
  end
  resumed = -1;
  for (int skip = 1; matched + skip < count && resumed < 0; skip++) begin
    bit same;
    same = 1;
    for (int index = 0; index < 32 && matched + skip + index < count && same; index++)
      if (matched + index >= delivered ||
          received_symbols[window_first_symbol + matched + index] !== expect_symbols[offset + matched + skip + index][4:0])
        same = 0;
    if (same)
      resumed = skip;
  end
  if (resumed < 0) begin
    bench_fail($sformatf("script line %0d: symbols differ from %0d on and do not resume", line, matched));
    return;
  end
  for (int index = matched; index + resumed < count; index++)
    if (index >= delivered || received_symbols[window_first_symbol + index] !== expect_symbols[offset + index + resumed][4:0]) begin
      bench_fail($sformatf("script line %0d: symbol %0d differs after the gap", line, index));
      return;
    end
  $display("bench: %0d symbols in order, %0d dropped, then the rest in order", matched, resumed);
endtask

// Coefficient of the section that holds bin
task automatic check_coefficient_bin(input logic [4:0] bin_index, input logic [31:0] angle, input logic [31:0] radius);
  logic [31:0] peaks;
  int slot;
  host_read(PEAKS, peaks);
  slot = -1;
  for (int index = 0; index < 3; index++)
    if (peaks[index] && peaks[4 + index * 5 +: 5] == bin_index)
      slot = index;
  if (slot < 0)
    bench_fail($sformatf("PEAKS reads %08h without bin %0d", peaks, bin_index));
  else
    check_coefficient(NOTCH_COEF0 + 12'(slot * 4), angle, radius);
endtask

// Every armed section sits within the angle tolerance of its own peak bin
task automatic check_coefficient_peaks(input logic [15:0] tolerance, input logic [31:0] radius);
  logic [31:0] peaks;
  host_read(PEAKS, peaks);
  for (int slot = 0; slot < 3; slot++) begin
    logic [4:0] bin_index;
    bin_index = peaks[4 + slot * 5 +: 5];
    if (peaks[slot])
      check_coefficient(NOTCH_COEF0 + 12'(slot * 4), {tolerance, 16'((int'(bin_index) - 16) * 256)}, radius);
  end
endtask

// Fraction of a peak in sixteenths of a bin, from -7 to +8
function automatic int peak_fraction(input logic [3:0] field);
  return field == 4'b1000 ? 8 : int'($signed(field));
endfunction

// Some valid peak, bin plus fraction, lies within tolerance of the tone (both in 1/256 of a bin)
task automatic check_fraction(input int position, input int tolerance);
  logic [31:0] peaks;
  int best;
  host_read(PEAKS, peaks);
  best = -1;
  for (int slot = 0; slot < 3; slot++) begin
    int estimate;
    int error;
    if (!peaks[slot])
      continue;
    estimate = int'(peaks[4 + slot * 5 +: 5]) * 256 + peak_fraction(peaks[20 + slot * 4 +: 4]) * 16;
    error = estimate > position ? estimate - position : position - estimate;
    if (best < 0 || error < best)
      best = error;
  end
  if (best < 0 || best > tolerance)
    bench_fail($sformatf("PEAKS reads %08h, no peak within %0d/256 bin of the tone at %0d/256", peaks, tolerance,
                         position));
  else
    $display("bench: PEAKS reads %08h, nearest estimate %0d/256 bin from the tone", peaks, best);
endtask
