// Peak pick and fraction unit testbench

`timescale 1ns / 1ps

module peak_tb;

  localparam int TRIALS_MAX = 1024;
  localparam int WORDS = 12;
  localparam int PLAIN = 0;
  localparam int SCALED = 1;
  localparam int TIE = 2;
  localparam int EDGE = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        start = 1'b0;
  logic [12:0] sum = '0;
  logic [7:0]  threshold = '0;
  logic [7:0]  floor = '0;
  logic        bin_reaches_floor = 1'b1;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [2:0]  peak_valid;
  logic [14:0] peak_bin;
  logic [11:0] peak_fraction;
  logic [7:0]  mean;
  logic [4:0]  candidates;
  logic        streaming;

  logic [31:0] trials [WORDS*TRIALS_MAX];
  logic [7:0]  history [32];
  logic [3:0]  first_fraction [TRIALS_MAX];
  int          position = 40;
  int          errors = 0;

  always #3.472 clk = ~clk;

  rx_detector_peak dut (.*);

  // Stream the history as the spectrum banks do, eight bins a word, bank 1 from bin 16
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      word_a[8 * n +: 8] = history[(position % 16 >= 8 ? 8 : 0) + n];
      word_b[8 * n +: 8] = history[16 + (position % 16 >= 8 ? 8 : 0) + n];
    end
  end

  always @(posedge clk) begin
    if (start)
      position <= 0;
    else if (position != 40)
      position <= position + 1;
  end

  // Fraction in sixteenths of a bin, from -7 to +8, as PEAKS shows it
  function automatic int decoded(input logic [3:0] field);
    return field == 4'b1000 ? 8 : int'($signed(field));
  endfunction

  task automatic check(input int index, input string what, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("ERROR trial %0d %s: got %h, expected %h", index, what, seen, want);
      errors++;
    end
  endtask

  task automatic run_trial(input int index);
    int base;
    int kind;
    int reference;
    logic [31:0] want;
    logic [31:0] seen;
    logic [31:0] valid_mask;
    base = WORDS * index;
    kind = int'(trials[base][7:0]);
    reference = int'(trials[base][31:16]);
    for (int n = 0; n < 32; n++)
      history[n] = trials[base + 1 + n / 4][8 * (n % 4) +: 8];
    threshold = trials[base][15:8];
    sum = trials[base + 11][12:0];

    // Start the pick and wait for the divide to finish
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (position != 40)
      @(negedge clk);
    @(negedge clk);

    // Compare with the model
    want = trials[base + 9];
    valid_mask = {{4{want[2]}}, {4{want[1]}}, {4{want[0]}}, 1'b0, {5{want[2]}}, {5{want[1]}}, {5{want[0]}}, 4'hF};
    seen = {peak_fraction, 1'b0, peak_bin, 1'b0, peak_valid} & valid_mask;
    check(index, "peaks", seen, want);
    check(index, "mean", 32'(mean), 32'(trials[base + 10][7:0]));
    check(index, "candidates", 32'(candidates), 32'(trials[base + 10][12:8]));
    first_fraction[index] = peak_fraction[3:0];

    // Hold the RTL to the rule of the trial
    case (kind)
      SCALED:
        if (peak_fraction[3:0] !== first_fraction[reference]) begin
          $display("ERROR trial %0d: fraction %0d on the averaged revisit, %0d on the first visit (trial %0d)", index,
                   decoded(peak_fraction[3:0]), decoded(first_fraction[reference]), reference);
          errors++;
        end
      TIE:
        if (!peak_valid[0] || decoded(peak_fraction[3:0]) != 8) begin
          $display("ERROR trial %0d: tie with the upper neighbour gives fraction %0d, expected +8", index,
                   decoded(peak_fraction[3:0]));
          errors++;
        end
      EDGE:
        if (!peak_valid[0] || peak_fraction[3:0] !== 4'd0) begin
          $display("ERROR trial %0d: peak on edge bin %0d gives fraction %0d, expected 0", index, peak_bin[4:0],
                   decoded(peak_fraction[3:0]));
          errors++;
        end
      default:
        ;
    endcase
  endtask

  initial begin
    string directory;
    int count;
    int file;
    if (!$value$plusargs("cases=%s", directory))
      directory = "build/peak/unit";
    file = $fopen({directory, "/trials.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1) begin
      $display("PEAK FAIL: no trial count in %s", directory);
      $finish;
    end
    $fclose(file);
    $readmemh({directory, "/trials.hex"}, trials);
    $display("running %0d trials from %s", count, directory);

    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      run_trial(index);
      if (index % 100 == 99)
        $display("trial %0d, %0d errors so far", index + 1, errors);
    end

    if (errors == 0)
      $display("PEAK PASS: %0d trials", count);
    else
      $display("PEAK FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("PEAK FAIL: watchdog");
    $finish;
  end

endmodule
