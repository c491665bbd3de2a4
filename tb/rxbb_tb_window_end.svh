// Window end against the sample slot

localparam int STROBE_CYCLES = 18;
localparam int PHASE_CHANNEL = 1;
localparam int PHASE_SPACING = 26 * STROBE_CYCLES + 1;
localparam int START_TO_ARMED = 6190;

int strobe_phase = -1;
bit closed_watch = 0;
int closed_output_cycles = 0;

// Count cycles with a link-controller output high after the window has closed
always @(negedge clk_core) begin
  if (closed_watch && (lc_sym_valid !== 1'b0 || lc_sync_found !== 1'b0))
    closed_output_cycles++;
end

// The case holds three tones on every channel of IF 0.5 MHz from the end of its script on
task automatic run_window_end();
  $display("bench: front-end strobe phase from the window start rule");
  find_strobe_phase();

  $display("bench: window end at each cycle of the sample slot, three sections armed");
  for (int offset = 0; offset < STROBE_CYCLES; offset++)
    window_end_at(offset);
endtask

// Poll STATUS until the window is neither open nor closing, and give the core edge of the read that saw it
task automatic wait_closed(input string what, output longint closed_edge);
  logic [31:0] data;
  longint limit;
  limit = core_cycle + 400;
  closed_edge = -1;
  while (closed_edge < 0 && core_cycle < limit) begin
    host_read(STATUS, data);
    if ((data & 32'h41) == 32'h0)
      closed_edge = response_edge[0];
  end
  if (closed_edge < 0)
    bench_fail($sformatf("%s: STATUS still shows the window open or closing 400 cycles on (%08h)", what, data));
endtask

// A window opens on the eleventh strobe in a cycle from S + 2 on, where core edge S takes lc_rx_start, and cycle n
// follows edge n. Each start here is one cycle later than the last modulo the strobe period, so WINDOW_SAMPLE gains
// one extra sample at the first start whose cycle S + 1 holds a strobe.
task automatic find_strobe_phase();
  longint start_cycle [STROBE_CYCLES];
  int first_sample [STROBE_CYCLES];
  int step;
  logic [31:0] data;
  longint closed_edge;

  host_write(CTRL, 32'h1);
  for (int index = 0; index < STROBE_CYCLES; index++) begin
    start_cycle[index] = index == 0 ? core_cycle + 20 : start_cycle[0] + longint'(index * PHASE_SPACING);
    link_start(PHASE_CHANNEL, start_cycle[index]);

    // a stop before the opening is kept and ends the window in the cycle after it opens, at most 202 cycles on
    link_stop(start_cycle[index] + 20);
    wait_cycle(start_cycle[index] + 203);
    wait_closed("window stopped before it opened", closed_edge);
    host_read(WINDOW_SAMPLE, data);
    first_sample[index] = int'(data[23:0]);

    // the window ended before arming, and arm_missed must clear after the close
    host_expect(FLAGS, 32'h10, 32'h1F, "FLAGS after a window stopped before it opened");
    host_expect(ARM_CYCLES, 32'h8000_0000, 32'h8000_0000, "ARM_CYCLES after a window stopped before it opened");
    host_write(FLAGS, 32'h1F);
    host_expect(FLAGS, 32'h0, 32'h1F, "FLAGS after clearing arm_missed");
  end
  host_write(CTRL, 32'h0);

  // the extra sample comes exactly once over one strobe period
  step = STROBE_CYCLES;
  for (int index = 1; index < STROBE_CYCLES; index++) begin
    int extra;
    extra = first_sample[index] - first_sample[0] - PHASE_SPACING / STROBE_CYCLES * index;
    if (extra == 1 && step == STROBE_CYCLES)
      step = index;
    else if (extra != (step == STROBE_CYCLES ? 0 : 1))
      bench_fail($sformatf("WINDOW_SAMPLE %0d for a start at core edge %0d does not follow the start rule (first %0d)",
                           first_sample[index], start_cycle[index], first_sample[0]));
  end
  strobe_phase = int'((start_cycle[0] + longint'(step) + 1) % STROBE_CYCLES);
  $display("bench: strobes in the cycles after core edges %0d mod %0d (window samples %0d to %0d)", strobe_phase,
           STROBE_CYCLES, first_sample[0], first_sample[STROBE_CYCLES - 1]);
endtask

// Open a window with three armed sections and end it offset cycles after a strobe. After the window has closed, the
// registers fed by the gated units must hold still and SAMPLE_BUSY_MAX must take a clearing write.
task automatic window_end_at(input int offset);
  longint start;
  longint stop;
  longint closed_edge;
  int channel;
  string what;
  logic [31:0] flags;
  logic [31:0] arm_cycles;
  logic [31:0] peaks;
  logic [31:0] busy [3];

  channel = 2 + 4 * offset;
  what = $sformatf("window end at offset %0d from a strobe", offset);
  host_write(CTRL, 32'h3);
  start = core_cycle + 4;
  link_start(channel, start);

  // check the arming by its deadline and get start_refused from a start during the window
  wait_cycle(start + START_TO_ARMED);
  host_expect(STATUS, 32'h1D, 32'h1D, {what, ", three sections armed"});
  check_peaks(3, 1, {5'd25, 5'd15, 5'd6});
  link_start(channel, core_cycle + 2, 1);

  // window_end is high in cycle P + 1 when core edge P takes lc_rx_stop
  stop = core_cycle + 20;
  while ((stop + 1 - strobe_phase - offset) % STROBE_CYCLES != 0)
    stop++;
  link_stop(stop);
  wait_closed(what, closed_edge);
  closed_watch = 1;
  closed_output_cycles = 0;
  $display("bench: %s on channel %0d, lc_rx_stop at core edge %0d, closed by core edge %0d", what, channel, stop,
           closed_edge);

  // registers as the window left them
  host_read(FLAGS, flags);
  if ((flags & 32'h1F) !== 32'h1)
    bench_fail($sformatf("%s: FLAGS reads %08h after the window, expected start_refused alone", what, flags));
  host_read(ARM_CYCLES, arm_cycles);
  if (arm_cycles[31] || arm_cycles[15:0] == 0 || arm_cycles[15:0] > ARM_LIMIT)
    bench_fail($sformatf("%s: ARM_CYCLES reads %08h after the window", what, arm_cycles));
  host_read(PEAKS, peaks);
  host_expect(STATUS, 32'h0, 32'h7F, {what, ", STATUS after the window"});
  host_read(SAMPLE_BUSY_MAX, busy[2]);
  if (busy[2][7:0] == 0 || busy[2][7:0] > SLOT_LIMIT)
    bench_fail($sformatf("%s: SAMPLE_BUSY_MAX reads %0d for the window", what, busy[2][7:0]));

  // clear SAMPLE_BUSY_MAX and FLAGS 200 cycles after the close, then read both again 500 cycles later
  wait_cycle(closed_edge + 200);
  host_write(SAMPLE_BUSY_MAX, 32'hFFFF_FFFF);
  host_read(SAMPLE_BUSY_MAX, busy[0]);
  host_expect(FLAGS, flags, 32'h1F, {what, ", FLAGS before the clearing write"});
  host_write(FLAGS, 32'h1F);
  host_expect(FLAGS, 32'h0, 32'h1F, {what, ", FLAGS after the clearing write"});
  repeat (500)
    @(negedge clk_core);
  host_read(SAMPLE_BUSY_MAX, busy[1]);
  for (int read = 0; read < 2; read++)
    if (busy[read][7:0] !== 8'd0)
      bench_fail($sformatf("%s: SAMPLE_BUSY_MAX reads %0d %0s the clearing write", what, busy[read][7:0],
                           read == 0 ? "right after" : "500 cycles after"));
  host_expect(FLAGS, 32'h0, 32'h1F, {what, ", FLAGS 500 cycles after the clearing write"});
  host_expect(ARM_CYCLES, arm_cycles, 32'hFFFF_FFFF, {what, ", ARM_CYCLES 500 cycles after the close"});
  host_expect(PEAKS, peaks, 32'hFFFF_FFFF, {what, ", PEAKS 500 cycles after the close"});
  host_expect(STATUS, 32'h0, 32'h7F, {what, ", STATUS 500 cycles after the close"});
  closed_watch = 0;
  if (closed_output_cycles != 0)
    bench_fail($sformatf("%s: lc_sym_valid or lc_sync_found high in %0d cycles after the close", what,
                         closed_output_cycles));
  $display("bench: SAMPLE_BUSY_MAX %0d for the window, %0d after the clear and %0d 500 cycles later", busy[2][7:0],
           busy[0][7:0], busy[1][7:0]);
endtask
