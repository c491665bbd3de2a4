// Receive baseband top

module rxbb #(
  parameter int NOTCH_MULTIPLIERS = 1
) (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lc_rx_start,
  input  logic        lc_rx_stop,
  input  logic [6:0]  lc_channel,
  input  logic [1:0]  lc_payload_mod,
  input  logic        lc_payload_mod_valid,
  input  logic        lc_sym_ready,
  output logic        lc_sym_valid,
  output logic [2:0]  lc_sym_data,
  output logic [1:0]  lc_sym_kind,
  output logic        lc_sync_found,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam logic [31:0] FRONT_END_CONFIG_RESET = 32'h0000_001D;
  localparam logic [31:0] DETECTOR_CONFIG_RESET  = 32'h0058_1802;
  localparam logic [31:0] NOTCH_CONFIG_RESET     = 32'h002A_2BD7;
  localparam logic [31:0] DEMOD_CONFIG_RESET     = 32'h0000_D406;

  // Clocks and resets
  logic clk_core_tree;
  logic hclk_tree;
  logic clk_adc_tree;
  logic clk_detector;
  logic clk_notch;
  logic clk_demod;
  logic core_rst_n;
  logic adc_rst_n;

  // ADC sample
  logic [11:0] capture_i;
  logic [11:0] capture_q;
  logic        adc_toggle;

  // Front end
  logic        fe_valid;
  logic [15:0] fe_i;
  logic [15:0] fe_q;
  logic        adc_taken_valid;
  logic [11:0] adc_taken_i;
  logic [11:0] adc_taken_q;
  logic [31:0] front_end_status;

  // Window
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

  // Detector and its memories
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
  logic [15:0] arm_cycles;
  logic        arm_cycles_load;
  logic        arm_missed;
  logic        detector_idle;
  logic [31:0] detector_status;

  // Notch bank and its memory
  logic        notch_state_enable;
  logic        notch_state_write;
  logic [7:0]  notch_state_address;
  logic [63:0] notch_state_write_data;
  logic [63:0] notch_state_read_data;
  logic        nb_valid;
  logic [15:0] nb_i;
  logic [15:0] nb_q;
  logic [7:0]  notch_busy_cycles;
  logic        notch_busy_load;
  logic [2:0]  armed;
  logic [31:0] coefficient0;
  logic [31:0] coefficient1;
  logic [31:0] coefficient2;
  logic        notch_idle;
  logic [31:0] notch_status;

  // Demodulator
  logic        pay_write;
  logic [7:0]  pay_address;
  logic [31:0] pay_data;
  logic [13:0] payload_bits;
  logic        payload_more;
  logic        fifo_overflow;
  logic [7:0]  demod_busy_cycles;
  logic        demod_busy_load;
  logic        demod_idle;
  logic [31:0] demod_status;

  // Registers, capture and payload buffer
  logic        rx_enable;
  logic        notch_enable;
  logic        capture_enable;
  logic [1:0]  capture_tap;
  logic [63:0] sync_word;
  logic [31:0] front_end_config;
  logic [31:0] detector_config;
  logic [31:0] notch_config;
  logic [31:0] demod_config;
  logic        buffer_write;
  logic [7:0]  buffer_address;
  logic [31:0] buffer_data;
  logic        payload_enable;
  logic        payload_write;
  logic [7:0]  payload_address;
  logic [31:0] payload_write_data;
  logic [31:0] payload_read_data;

  // Host requests
  logic        request_phase;
  logic        read_request;
  logic [8:0]  read_address;
  logic        write_request;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] register_read_data;

  // Select the clock roots
  rx_clock_mux u_clock_mux_core (
    .clk_functional(clk_core),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (clk_core_tree)
  );

  rx_clock_mux u_clock_mux_host (
    .clk_functional(hclk),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (hclk_tree)
  );

  rx_clock_mux u_clock_mux_adc (
    .clk_functional(clk_adc),
    .clk_scan      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (clk_adc_tree)
  );

  // Gate the unit clocks
  rx_clock_gate u_clock_gate_detector (
    .clk      (clk_core_tree),
    .enable   (detector_clock_enable),
    .scan_en  (scan_en),
    .clk_gated(clk_detector)
  );

  rx_clock_gate u_clock_gate_notch (
    .clk      (clk_core_tree),
    .enable   (notch_clock_enable),
    .scan_en  (scan_en),
    .clk_gated(clk_notch)
  );

  rx_clock_gate u_clock_gate_demod (
    .clk      (clk_core_tree),
    .enable   (demod_clock_enable),
    .scan_en  (scan_en),
    .clk_gated(clk_demod)
  );

  // Synchronize the core and ADC resets
  rx_reset_sync u_reset_sync_core (
    .clk       (clk_core_tree),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  rx_reset_sync u_reset_sync_adc (
    .clk       (clk_adc_tree),
    .rst_n_pin (rst_adc_n),
    .test_mode (test_mode),
    .rst_n_sync(adc_rst_n)
  );

  // Memories
  rx_sram_2p_256x32 u_fft_bank0 (
    .clk         (clk_core_tree),
    .rst_n       (core_rst_n),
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

  rx_sram_2p_256x32 u_fft_bank1 (
    .clk         (clk_core_tree),
    .rst_n       (core_rst_n),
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

  rx_sram_1p_256x64 u_spec_bank0 (
    .clk       (clk_core_tree),
    .rst_n     (core_rst_n),
    .enable    (spec0_enable),
    .write     (spec0_write),
    .address   (spec0_address),
    .write_data(spec0_write_data),
    .read_data (spec0_read_data)
  );

  rx_sram_1p_256x64 u_spec_bank1 (
    .clk       (clk_core_tree),
    .rst_n     (core_rst_n),
    .enable    (spec1_enable),
    .write     (spec1_write),
    .address   (spec1_address),
    .write_data(spec1_write_data),
    .read_data (spec1_read_data)
  );

  rx_sram_1p_256x64 u_notch_state (
    .clk       (clk_core_tree),
    .rst_n     (core_rst_n),
    .enable    (notch_state_enable),
    .write     (notch_state_write),
    .address   (notch_state_address),
    .write_data(notch_state_write_data),
    .read_data (notch_state_read_data)
  );

  rx_sram_1p_256x32 u_payload (
    .clk       (clk_core_tree),
    .rst_n     (core_rst_n),
    .enable    (payload_enable),
    .write     (payload_write),
    .address   (payload_address),
    .write_data(payload_write_data),
    .read_data (payload_read_data)
  );

  // Sample path
  rx_adc_capture u_adc_capture (
    .clk       (clk_adc_tree),
    .rst_n     (adc_rst_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .capture_i (capture_i),
    .capture_q (capture_q),
    .adc_toggle(adc_toggle)
  );

  rx_front_end u_front_end (
    .clk            (clk_core_tree),
    .rst_n          (core_rst_n),
    .adc_i          (capture_i),
    .adc_q          (capture_q),
    .adc_toggle     (adc_toggle),
    .nco_load       (nco_load),
    .window_channel (window_channel),
    .configuration  (front_end_config),
    .fe_valid       (fe_valid),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .adc_taken_valid(adc_taken_valid),
    .adc_taken_i    (adc_taken_i),
    .adc_taken_q    (adc_taken_q),
    .status         (front_end_status)
  );

  rx_detector u_detector (
    .clk              (clk_detector),
    .rst_n            (core_rst_n),
    .fe_valid         (fe_valid),
    .fe_i             (fe_i),
    .fe_q             (fe_q),
    .window_start     (window_start),
    .window_open      (window_open),
    .window_end       (window_end),
    .window_channel   (window_channel),
    .notch_enable     (notch_enable),
    .configuration    (detector_config),
    .fft0_a_enable    (fft0_a_enable),
    .fft0_a_write     (fft0_a_write),
    .fft0_a_address   (fft0_a_address),
    .fft0_a_write_data(fft0_a_write_data),
    .fft0_a_read_data (fft0_a_read_data),
    .fft0_b_enable    (fft0_b_enable),
    .fft0_b_write     (fft0_b_write),
    .fft0_b_address   (fft0_b_address),
    .fft0_b_write_data(fft0_b_write_data),
    .fft0_b_read_data (fft0_b_read_data),
    .fft1_a_enable    (fft1_a_enable),
    .fft1_a_write     (fft1_a_write),
    .fft1_a_address   (fft1_a_address),
    .fft1_a_write_data(fft1_a_write_data),
    .fft1_a_read_data (fft1_a_read_data),
    .fft1_b_enable    (fft1_b_enable),
    .fft1_b_write     (fft1_b_write),
    .fft1_b_address   (fft1_b_address),
    .fft1_b_write_data(fft1_b_write_data),
    .fft1_b_read_data (fft1_b_read_data),
    .spec0_enable     (spec0_enable),
    .spec0_write      (spec0_write),
    .spec0_address    (spec0_address),
    .spec0_write_data (spec0_write_data),
    .spec0_read_data  (spec0_read_data),
    .spec1_enable     (spec1_enable),
    .spec1_write      (spec1_write),
    .spec1_address    (spec1_address),
    .spec1_write_data (spec1_write_data),
    .spec1_read_data  (spec1_read_data),
    .arm              (arm),
    .arm_peak_valid   (arm_peak_valid),
    .arm_peak_bin     (arm_peak_bin),
    .arm_cycles       (arm_cycles),
    .arm_cycles_load  (arm_cycles_load),
    .arm_missed       (arm_missed),
    .detector_idle    (detector_idle),
    .status           (detector_status)
  );

  rx_notch_bank #(
    .NOTCH_MULTIPLIERS(NOTCH_MULTIPLIERS)
  ) u_notch_bank (
    .clk                   (clk_notch),
    .rst_n                 (core_rst_n),
    .fe_valid              (fe_valid),
    .fe_i                  (fe_i),
    .fe_q                  (fe_q),
    .window_start          (window_start),
    .arm                   (arm),
    .arm_peak_valid        (arm_peak_valid),
    .arm_peak_bin          (arm_peak_bin),
    .window_channel        (window_channel),
    .window_end            (window_end),
    .sync_found            (lc_sync_found),
    .configuration         (notch_config),
    .notch_state_enable    (notch_state_enable),
    .notch_state_write     (notch_state_write),
    .notch_state_address   (notch_state_address),
    .notch_state_write_data(notch_state_write_data),
    .notch_state_read_data (notch_state_read_data),
    .nb_valid              (nb_valid),
    .nb_i                  (nb_i),
    .nb_q                  (nb_q),
    .busy_cycles           (notch_busy_cycles),
    .busy_load             (notch_busy_load),
    .armed                 (armed),
    .coefficient0          (coefficient0),
    .coefficient1          (coefficient1),
    .coefficient2          (coefficient2),
    .notch_idle            (notch_idle),
    .status                (notch_status)
  );

  rx_demod u_demod (
    .clk                 (clk_demod),
    .rst_n               (core_rst_n),
    .nb_valid            (nb_valid),
    .nb_i                (nb_i),
    .nb_q                (nb_q),
    .window_start        (window_start),
    .window_open         (window_open),
    .window_end          (window_end),
    .sync_word           (sync_word),
    .configuration       (demod_config),
    .lc_payload_mod      (lc_payload_mod),
    .lc_payload_mod_valid(lc_payload_mod_valid),
    .lc_sym_ready        (lc_sym_ready),
    .lc_sym_valid        (lc_sym_valid),
    .lc_sym_data         (lc_sym_data),
    .lc_sym_kind         (lc_sym_kind),
    .lc_sync_found       (lc_sync_found),
    .pay_write           (pay_write),
    .pay_address         (pay_address),
    .pay_data            (pay_data),
    .payload_bits        (payload_bits),
    .payload_more        (payload_more),
    .fifo_overflow       (fifo_overflow),
    .busy_cycles         (demod_busy_cycles),
    .busy_load           (demod_busy_load),
    .demod_idle          (demod_idle),
    .status              (demod_status)
  );

  // Window control, capture and registers
  rx_window u_window (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .lc_rx_start          (lc_rx_start),
    .lc_rx_stop           (lc_rx_stop),
    .lc_channel           (lc_channel),
    .rx_enable            (rx_enable),
    .fe_valid             (fe_valid),
    .detector_idle        (detector_idle),
    .notch_idle           (notch_idle),
    .demod_idle           (demod_idle),
    .window_start         (window_start),
    .window_open          (window_open),
    .window_end           (window_end),
    .window_closing       (window_closing),
    .window_channel       (window_channel),
    .nco_load             (nco_load),
    .detector_clock_enable(detector_clock_enable),
    .notch_clock_enable   (notch_clock_enable),
    .demod_clock_enable   (demod_clock_enable),
    .sample_count         (sample_count),
    .window_sample        (window_sample),
    .start_refused        (start_refused),
    .channel_refused      (channel_refused)
  );

  rx_capture u_capture (
    .clk            (clk_core_tree),
    .rst_n          (core_rst_n),
    .capture_enable (capture_enable),
    .capture_tap    (capture_tap),
    .window_start   (window_start),
    .window_end     (window_end),
    .adc_taken_valid(adc_taken_valid),
    .adc_taken_i    (adc_taken_i),
    .adc_taken_q    (adc_taken_q),
    .fe_valid       (fe_valid),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .nb_valid       (nb_valid),
    .nb_i           (nb_i),
    .nb_q           (nb_q),
    .pay_write      (pay_write),
    .pay_address    (pay_address),
    .pay_data       (pay_data),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data)
  );

  rx_registers #(
    .FRONT_END_CONFIG_RESET(FRONT_END_CONFIG_RESET),
    .DETECTOR_CONFIG_RESET (DETECTOR_CONFIG_RESET),
    .NOTCH_CONFIG_RESET    (NOTCH_CONFIG_RESET),
    .DEMOD_CONFIG_RESET    (DEMOD_CONFIG_RESET)
  ) u_registers (
    .clk               (clk_core_tree),
    .rst_n             (core_rst_n),
    .request_phase     (request_phase),
    .read_request      (read_request),
    .read_address      (read_address),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .register_read_data(register_read_data),
    .payload_enable    (payload_enable),
    .payload_write     (payload_write),
    .payload_address   (payload_address),
    .payload_write_data(payload_write_data),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_data       (buffer_data),
    .rx_enable         (rx_enable),
    .notch_enable      (notch_enable),
    .capture_enable    (capture_enable),
    .capture_tap       (capture_tap),
    .sync_word         (sync_word),
    .front_end_config  (front_end_config),
    .detector_config   (detector_config),
    .notch_config      (notch_config),
    .demod_config      (demod_config),
    .window_open       (window_open),
    .window_closing    (window_closing),
    .window_channel    (window_channel),
    .window_sample     (window_sample),
    .sample_count      (sample_count),
    .start_refused     (start_refused),
    .channel_refused   (channel_refused),
    .detector_idle     (detector_idle),
    .arm               (arm),
    .arm_peak_valid    (arm_peak_valid),
    .arm_peak_bin      (arm_peak_bin),
    .arm_cycles        (arm_cycles),
    .arm_cycles_load   (arm_cycles_load),
    .arm_missed        (arm_missed),
    .armed             (armed),
    .coefficient0      (coefficient0),
    .coefficient1      (coefficient1),
    .coefficient2      (coefficient2),
    .notch_busy_cycles (notch_busy_cycles),
    .notch_busy_load   (notch_busy_load),
    .notch_clock_enable(notch_clock_enable),
    .sync_found        (lc_sync_found),
    .payload_bits      (payload_bits),
    .payload_more      (payload_more),
    .fifo_overflow     (fifo_overflow),
    .demod_busy_cycles (demod_busy_cycles),
    .demod_busy_load   (demod_busy_load),
    .front_end_status  (front_end_status),
    .detector_status   (detector_status),
    .notch_status      (notch_status),
    .demod_status      (demod_status)
  );

  // Host interface on hclk
  rx_host u_host (
    .hclk              (hclk_tree),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .core_rst_n        (core_rst_n),
    .request_phase     (request_phase),
    .read_request      (read_request),
    .read_address      (read_address),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .register_read_data(register_read_data),
    .payload_read_data (payload_read_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
