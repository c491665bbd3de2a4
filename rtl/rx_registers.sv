// Register file and payload buffer port

module rx_registers #(
  parameter logic [31:0] FRONT_END_CONFIG_RESET = 32'h0,
  parameter logic [31:0] DETECTOR_CONFIG_RESET  = 32'h0,
  parameter logic [31:0] NOTCH_CONFIG_RESET     = 32'h0,
  parameter logic [31:0] DEMOD_CONFIG_RESET     = 32'h0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_phase,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  input  logic        write_request,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] register_read_data,

  output logic        payload_enable,
  output logic        payload_write,
  output logic [7:0]  payload_address,
  output logic [31:0] payload_write_data,
  input  logic        buffer_write,
  input  logic [7:0]  buffer_address,
  input  logic [31:0] buffer_data,

  output logic        rx_enable,
  output logic        notch_enable,
  output logic        capture_enable,
  output logic [1:0]  capture_tap,
  output logic [63:0] sync_word,
  output logic [31:0] front_end_config,
  output logic [31:0] detector_config,
  output logic [31:0] notch_config,
  output logic [31:0] demod_config,

  input  logic        window_open,
  input  logic        window_closing,
  input  logic [6:0]  window_channel,
  input  logic [23:0] window_sample,
  input  logic [23:0] sample_count,
  input  logic        start_refused,
  input  logic        channel_refused,
  input  logic        detector_idle,
  input  logic        arm,
  input  logic [2:0]  arm_peak_valid,
  input  logic [14:0] arm_peak_bin,
  input  logic [15:0] arm_cycles,
  input  logic        arm_cycles_load,
  input  logic        arm_missed,
  input  logic [2:0]  armed,
  input  logic [31:0] coefficient0,
  input  logic [31:0] coefficient1,
  input  logic [31:0] coefficient2,
  input  logic [7:0]  notch_busy_cycles,
  input  logic        notch_busy_load,
  input  logic        notch_clock_enable,
  input  logic        sync_found,
  input  logic [13:0] payload_bits,
  input  logic        payload_more,
  input  logic        fifo_overflow,
  input  logic [7:0]  demod_busy_cycles,
  input  logic        demod_busy_load,
  input  logic [31:0] front_end_status,
  input  logic [31:0] detector_status,
  input  logic [31:0] notch_status,
  input  logic [31:0] demod_status
);

  localparam logic [5:0] ID               = 6'h00;
  localparam logic [5:0] CTRL             = 6'h01;
  localparam logic [5:0] STATUS           = 6'h02;
  localparam logic [5:0] FLAGS            = 6'h03;
  localparam logic [5:0] WINDOW           = 6'h04;
  localparam logic [5:0] WINDOW_SAMPLE    = 6'h05;
  localparam logic [5:0] SAMPLE_COUNT     = 6'h06;
  localparam logic [5:0] SYNC_WORD_LO     = 6'h08;
  localparam logic [5:0] SYNC_WORD_HI     = 6'h09;
  localparam logic [5:0] DEMOD_CONFIG     = 6'h0A;
  localparam logic [5:0] FRONT_END_CONFIG = 6'h0B;
  localparam logic [5:0] DETECTOR_CONFIG  = 6'h0C;
  localparam logic [5:0] NOTCH_CONFIG     = 6'h0D;
  localparam logic [5:0] ARM_CYCLES       = 6'h0E;
  localparam logic [5:0] SAMPLE_BUSY_MAX  = 6'h0F;
  localparam logic [5:0] PEAKS            = 6'h10;
  localparam logic [5:0] PAYLOAD_BITS     = 6'h11;
  localparam logic [5:0] NOTCH_COEF0      = 6'h14;
  localparam logic [5:0] NOTCH_COEF1      = 6'h15;
  localparam logic [5:0] NOTCH_COEF2      = 6'h16;
  localparam logic [5:0] FRONT_END_STATUS = 6'h1C;
  localparam logic [5:0] DETECTOR_STATUS  = 6'h1D;
  localparam logic [5:0] NOTCH_STATUS     = 6'h1E;
  localparam logic [5:0] DEMOD_STATUS     = 6'h1F;

  logic        phase_seen;
  logic        host_slot;
  logic        register_read;
  logic        payload_read;
  logic        host_write;
  logic [4:0]  control;
  logic [4:0]  control_next;
  logic [4:0]  flags;
  logic [4:0]  flags_next;
  logic [4:0]  flags_set;
  logic [4:0]  flags_clear;
  logic [63:0] sync_word_next;
  logic [31:0] front_end_config_next;
  logic [31:0] detector_config_next;
  logic [31:0] notch_config_next;
  logic [31:0] demod_config_next;
  logic [15:0] arm_cycles_value;
  logic        arm_cycles_missed;
  logic [18:0] peaks;
  logic [7:0]  busy_max;
  logic [7:0]  busy_base;
  logic [7:0]  busy_notch;
  logic        notch_clock_ran;
  logic [7:0]  busy_demod;
  logic [7:0]  busy_max_next;
  logic [31:0] read_word;
  logic        held_valid;
  logic [7:0]  held_address;
  logic [31:0] held_data;

  // Find the core edge that follows each hclk edge. This flop has no reset and
  // follows request_phase even during a core reset, so no stale request is seen
  // when the reset is released.
  always_ff @(posedge clk) begin
    phase_seen <= request_phase;
  end

  assign host_slot     = request_phase ^ phase_seen;
  assign register_read = host_slot & read_request & ~read_address[8];
  assign payload_read  = host_slot & read_request & read_address[8];
  assign host_write    = host_slot & write_request;

  // Compute the values after this cycle's host write
  always_comb begin
    control_next          = control;
    sync_word_next        = sync_word;
    front_end_config_next = front_end_config;
    detector_config_next  = detector_config;
    notch_config_next     = notch_config;
    demod_config_next     = demod_config;
    flags_clear           = '0;
    busy_base             = busy_max;
    if (host_write) begin
      case (write_address)
        CTRL:             control_next = {write_data[5:4], write_data[2:0]};
        FLAGS:            flags_clear = write_data[4:0];
        SYNC_WORD_LO:     sync_word_next[31:0] = write_data;
        SYNC_WORD_HI:     sync_word_next[63:32] = write_data;
        DEMOD_CONFIG:     demod_config_next = write_data;
        FRONT_END_CONFIG: front_end_config_next = write_data;
        DETECTOR_CONFIG:  detector_config_next = write_data;
        NOTCH_CONFIG:     notch_config_next = write_data;
        SAMPLE_BUSY_MAX:  busy_base = '0;
        default:          ;
      endcase
    end
  end

  // Keep flags set by hardware in the cycle of a clearing write
  assign flags_set  = {arm_missed, payload_more, fifo_overflow, channel_refused, start_refused};
  assign flags_next = (flags & ~flags_clear) | flags_set;

  // Note each edge of the notch bank's clock. That clock can stop with
  // busy_load high, so the load counts only after one of its edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_clock_ran <= 1'b0;
    end else begin
      notch_clock_ran <= notch_clock_enable;
    end
  end

  // Take the larger busy figure
  assign busy_notch    = notch_busy_load && notch_clock_ran && notch_busy_cycles > busy_base ? notch_busy_cycles : busy_base;
  assign busy_demod    = demod_busy_load ? demod_busy_cycles : '0;
  assign busy_max_next = busy_demod > busy_notch ? busy_demod : busy_notch;

  // Host-written registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control          <= '0;
      flags            <= '0;
      sync_word        <= '0;
      front_end_config <= FRONT_END_CONFIG_RESET;
      detector_config  <= DETECTOR_CONFIG_RESET;
      notch_config     <= NOTCH_CONFIG_RESET;
      demod_config     <= DEMOD_CONFIG_RESET;
      busy_max         <= '0;
    end else begin
      control          <= control_next;
      flags            <= flags_next;
      sync_word        <= sync_word_next;
      front_end_config <= front_end_config_next;
      detector_config  <= detector_config_next;
      notch_config     <= notch_config_next;
      demod_config     <= demod_config_next;
      busy_max         <= busy_max_next;
    end
  end

  assign rx_enable      = control[0];
  assign notch_enable   = control[1];
  assign capture_enable = control[2];
  assign capture_tap    = control[4:3];

  // Arming results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_cycles_value  <= '0;
      arm_cycles_missed <= 1'b0;
      peaks             <= '0;
    end else begin
      if (arm_cycles_load) begin
        arm_cycles_value  <= arm_cycles;
        arm_cycles_missed <= 1'b0;
      end else if (arm_missed) begin
        arm_cycles_missed <= 1'b1;
      end
      if (arm) begin
        peaks <= {arm_peak_bin, 1'b0, arm_peak_valid};
      end
    end
  end

  // Select the word to read. Host-written registers show the value after a
  // write in the same cycle, so that a write is seen by the read behind it.
  always_comb begin
    case (read_address[5:0])
      ID:               read_word = 32'h5258_4242;
      CTRL:             read_word = {26'd0, control_next[4:3], 1'b0, control_next[2:0]};
      STATUS:           read_word = {25'd0, window_closing, sync_found, armed, ~detector_idle, window_open};
      FLAGS:            read_word = {27'd0, flags_next};
      WINDOW:           read_word = {25'd0, window_channel};
      WINDOW_SAMPLE:    read_word = {8'd0, window_sample};
      SAMPLE_COUNT:     read_word = {8'd0, sample_count};
      SYNC_WORD_LO:     read_word = sync_word_next[31:0];
      SYNC_WORD_HI:     read_word = sync_word_next[63:32];
      DEMOD_CONFIG:     read_word = demod_config_next;
      FRONT_END_CONFIG: read_word = front_end_config_next;
      DETECTOR_CONFIG:  read_word = detector_config_next;
      NOTCH_CONFIG:     read_word = notch_config_next;
      ARM_CYCLES:       read_word = {arm_cycles_missed, 15'd0, arm_cycles_value};
      SAMPLE_BUSY_MAX:  read_word = {24'd0, busy_max_next};
      PEAKS:            read_word = {13'd0, peaks};
      PAYLOAD_BITS:     read_word = {payload_more, 17'd0, payload_bits};
      NOTCH_COEF0:      read_word = coefficient0;
      NOTCH_COEF1:      read_word = coefficient1;
      NOTCH_COEF2:      read_word = coefficient2;
      FRONT_END_STATUS: read_word = front_end_status;
      DETECTOR_STATUS:  read_word = detector_status;
      NOTCH_STATUS:     read_word = notch_status;
      DEMOD_STATUS:     read_word = demod_status;
      default:          read_word = '0;
    endcase
  end

  // Hold the read word for hclk. The reset is synchronous because hclk
  // samples this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_read_data <= '0;
    end else if (register_read) begin
      register_read_data <= read_word;
    end
  end

  // Arbitrate the payload port. A host read takes the port for one cycle and
  // a buffer write that meets it waits one cycle in the held register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_enable     <= 1'b0;
      payload_write      <= 1'b0;
      payload_address    <= '0;
      payload_write_data <= '0;
      held_valid         <= 1'b0;
      held_address       <= '0;
      held_data          <= '0;
    end else begin
      if (payload_read) begin
        payload_enable  <= 1'b1;
        payload_write   <= 1'b0;
        payload_address <= read_address[7:0];
      end else if (held_valid) begin
        payload_enable     <= 1'b1;
        payload_write      <= 1'b1;
        payload_address    <= held_address;
        payload_write_data <= held_data;
      end else begin
        payload_enable     <= buffer_write;
        payload_write      <= 1'b1;
        payload_address    <= buffer_address;
        payload_write_data <= buffer_data;
      end

      if (payload_read || held_valid) begin
        held_valid   <= buffer_write;
        held_address <= buffer_address;
        held_data    <= buffer_data;
      end else begin
        held_valid <= 1'b0;
      end
    end
  end

endmodule
