// Notch bank unit bench

module notch_tb;

  parameter int NOTCH_MULTIPLIERS = 1;

  localparam int SLOT_CYCLES = 18;
  localparam int OUTPUT_CYCLE = 7;
  localparam int CHECK_CYCLE = 17;
  localparam int IDLE_LIMIT = 8;
  localparam int NO_END = 31;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic [15:0] fe_i = '0;
  logic [15:0] fe_q = '0;
  logic        window_start = 1'b0;
  logic        window_end = 1'b0;
  logic [6:0]  window_channel = '0;
  logic        arm = 1'b0;
  logic [2:0]  arm_peak_valid = '0;
  logic [14:0] arm_peak_bin = '0;
  logic [11:0] arm_peak_fraction = '0;
  logic [31:0] configuration = '0;
  logic        sync_found = 1'b0;

  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;
  logic [63:0] ram_read_data;
  logic [63:0] corrupt_mask = '0;

  logic        nb_valid;
  logic [15:0] nb_i;
  logic [15:0] nb_q;
  logic [7:0]  busy_cycles;
  logic        busy_load;
  logic [2:0]  armed;
  logic [31:0] coefficient0;
  logic [31:0] coefficient1;
  logic [31:0] coefficient2;
  logic        notch_idle;
  logic [31:0] status;

  always #5 clk = ~clk;

  rx_notch_bank #(
    .NOTCH_MULTIPLIERS(NOTCH_MULTIPLIERS)
  ) u_bank (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fe_valid              (fe_valid),
    .fe_i                  (fe_i),
    .fe_q                  (fe_q),
    .window_start          (window_start),
    .window_end            (window_end),
    .window_channel        (window_channel),
    .arm                   (arm),
    .arm_peak_valid        (arm_peak_valid),
    .sync_found            (sync_found),
    .arm_peak_bin          (arm_peak_bin),
    .arm_peak_fraction     (arm_peak_fraction),
    .configuration         (configuration),
    .notch_state_enable    (state_enable),
    .notch_state_write     (state_write),
    .notch_state_address   (state_address),
    .notch_state_write_data(state_write_data),
    .notch_state_read_data (state_read_data),
    .nb_valid              (nb_valid),
    .nb_i                  (nb_i),
    .nb_q                  (nb_q),
    .busy_cycles           (busy_cycles),
    .busy_load             (busy_load),
    .armed                 (armed),
    .coefficient0          (coefficient0),
    .coefficient1          (coefficient1),
    .coefficient2          (coefficient2),
    .notch_idle            (notch_idle),
    .status                (status)
  );

  rx_sram_1p_256x64 u_state (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (state_enable),
    .write     (state_write),
    .address   (state_address),
    .write_data(state_write_data),
    .read_data (ram_read_data)
  );

  // Flip a stored bit on its way back to test the word check
  assign state_read_data = ram_read_data ^ corrupt_mask;

  string directory;
  string name;
  int    slots;
  int    errors;
  int    total_errors;
  int    idle_max;
  int    idle_count;
  int    idle_pending;
  int    busy_max;
  int    busy_expected;
  int    writes;

  // Report one mismatch and count it
  task automatic mismatch(input string what, input int slot, input int cycle, input logic [31:0] seen,
                          input logic [31:0] wanted);
    if (errors < 10) begin
      $display("  MISMATCH %s slot %0d cycle %0d: %h, expected %h", what, slot, cycle, seen, wanted);
    end
    errors++;
  endtask

  // Count writes to the state RAM
  always @(posedge clk) begin
    if (rst_n && state_enable && state_write) begin
      writes++;
    end
  end

  initial begin
    int stimulus_file;
    int expect_file;
    int count;
    int reset_slot;
    int start_flag;
    int arm_flag;
    int peak_valid_value;
    int peak_bin_value;
    int peak_fraction_value;
    int end_cycle;
    int corrupt_bit;
    int channel;
    int sample_i;
    int sample_q;
    int sync_flag;
    int compare;
    logic [31:0] want_i;
    logic [31:0] want_q;
    logic [31:0] want_coefficient [3];
    logic [31:0] want_armed;
    logic [31:0] want_status;
    logic [31:0] want_mask;
    logic [31:0] want_busy;
    logic [31:0] config_value;

    if (!$value$plusargs("cases=%s", directory) || !$value$plusargs("case=%s", name)) begin
      $display("NOTCH FAIL: +cases and +case are required");
      $finish;
    end
    stimulus_file = $fopen($sformatf("%s/%s_m%0d.stim", directory, name, NOTCH_MULTIPLIERS), "r");
    expect_file = $fopen($sformatf("%s/%s_m%0d.expect", directory, name, NOTCH_MULTIPLIERS), "r");
    if (stimulus_file == 0 || expect_file == 0) begin
      $display("NOTCH FAIL: case files for %s are missing", name);
      $finish;
    end

    errors = 0;
    slots = 0;
    idle_max = 0;
    idle_pending = 0;
    busy_max = 0;
    busy_expected = -1;
    writes = 0;

    // Hold reset for a few cycles
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    forever begin
      count = $fscanf(stimulus_file, "%d %d %d %h %h %h %h %h %h %h %h %d %h", reset_slot, start_flag, arm_flag,
                      peak_valid_value, peak_bin_value, config_value, end_cycle, corrupt_bit, channel,
                      sample_i, sample_q, sync_flag, peak_fraction_value);
      if (count != 13) begin
        break;
      end
      count = $fscanf(expect_file, "%d %h %h %h %h %h %h %h %h %h", compare, want_i, want_q,
                      want_coefficient[0], want_coefficient[1], want_coefficient[2], want_armed,
                      want_status, want_mask, want_busy);
      if (count != 10) begin
        $display("  expected results end early at slot %0d", slots);
        errors++;
        break;
      end

      for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
        @(posedge clk);
        #1;
        fe_valid = 1'b0;
        window_start = 1'b0;
        window_end = 1'b0;
        arm = 1'b0;

        // Drive the sync flag at the strobe and its inverse in every other
        // cycle, so a bank that samples it elsewhere fails
        sync_found = cycle == 0 ? sync_flag != 0 : sync_flag == 0;

        // Apply the slot's inputs
        if (reset_slot != 0) begin
          rst_n = cycle >= 4;
          busy_expected = -1;
          idle_pending = 0;
        end else begin
          configuration = config_value;
          window_channel = 7'(channel);
          if (cycle == 0) begin
            fe_valid = 1'b1;
            fe_i = 16'(sample_i);
            fe_q = 16'(sample_q);
            window_start = start_flag != 0;
            arm = arm_flag != 0;
            arm_peak_valid = 3'(peak_valid_value);
            arm_peak_bin = 15'(peak_bin_value);
            arm_peak_fraction = 12'(peak_fraction_value);
            if (start_flag != 0) begin
              corrupt_mask = corrupt_bit == 'hff ? '0 : 64'd1 << corrupt_bit;
            end
            if (arm_flag != 0) begin
              corrupt_mask = '0;
            end
          end
          if (cycle == end_cycle) begin
            window_end = 1'b1;
            idle_pending = 1;
            idle_count = 0;
          end
        end

        #3;

        // Check the busy figure of the previous slot
        if (cycle == 0 && reset_slot == 0 && busy_expected >= 0) begin
          if (busy_load !== (busy_expected != 0)) begin
            mismatch("busy_load", slots, cycle, 32'(busy_load), 32'(busy_expected != 0));
          end else if (busy_load && busy_cycles != 8'(busy_expected)) begin
            mismatch("busy_cycles", slots, cycle, 32'(busy_cycles), 32'(busy_expected));
          end
          if (busy_load && int'(busy_cycles) > busy_max) begin
            busy_max = int'(busy_cycles);
          end
        end

        // Time the write-back
        if (idle_pending != 0) begin
          if (notch_idle && !window_end) begin
            idle_pending = 0;
            if (idle_count > idle_max) begin
              idle_max = idle_count;
            end
          end else begin
            idle_count++;
          end
        end

        if (compare != 0) begin
          if (nb_valid !== (cycle == OUTPUT_CYCLE)) begin
            mismatch("nb_valid", slots, cycle, 32'(nb_valid), 32'(cycle == OUTPUT_CYCLE));
          end
          if (cycle == OUTPUT_CYCLE && {nb_i, nb_q} !== {want_i[15:0], want_q[15:0]}) begin
            mismatch("nb", slots, cycle, {nb_i, nb_q}, {want_i[15:0], want_q[15:0]});
          end
          if (cycle == CHECK_CYCLE) begin
            if (coefficient0 !== want_coefficient[0]) begin
              mismatch("coefficient0", slots, cycle, coefficient0, want_coefficient[0]);
            end
            if (coefficient1 !== want_coefficient[1]) begin
              mismatch("coefficient1", slots, cycle, coefficient1, want_coefficient[1]);
            end
            if (coefficient2 !== want_coefficient[2]) begin
              mismatch("coefficient2", slots, cycle, coefficient2, want_coefficient[2]);
            end
            if (32'(armed) !== want_armed) begin
              mismatch("armed", slots, cycle, 32'(armed), want_armed);
            end
            if ((status & want_mask) !== want_status) begin
              mismatch("status", slots, cycle, status & want_mask, want_status);
            end
          end
        end
      end

      busy_expected = reset_slot != 0 ? -1 : int'(want_busy);
      slots++;
      if (slots % 500 == 0) begin
        $display("  %s: %0d slots, %0d mismatches", name, slots, errors);
      end
    end

    if (idle_pending != 0) begin
      $display("  write-back did not finish");
      errors++;
    end
    if (idle_max > IDLE_LIMIT) begin
      $display("  write-back took %0d cycles, limit %0d", idle_max, IDLE_LIMIT);
      errors++;
    end
    $display("RESULT %s multipliers %0d slots %0d mismatches %0d busy_max %0d writeback_cycles_max %0d ram_writes %0d",
             name, NOTCH_MULTIPLIERS, slots, errors, busy_max, idle_max, writes);
    if (errors == 0 && slots > 0) begin
      $display("NOTCH CASE PASS");
    end else begin
      $display("NOTCH CASE FAIL");
    end
    $finish;
  end

endmodule
