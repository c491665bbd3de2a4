// Start coefficient and fraction table testbench

`timescale 1ns / 1ps

module tables_tb #(
  parameter int QUOTIENT_BITS = 4
);

  localparam int CODES = 2 << QUOTIENT_BITS;

  logic [4:0]         bin;
  logic [3:0]         fraction_code;
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;
  logic signed [15:0] edge_value;
  logic               negative;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [3:0]         fraction;
  logic [31:0]        expected [512 + CODES];
  int                 errors = 0;

  rx_notch_rom u_rom (
    .bin           (bin),
    .fraction      (fraction_code),
    .edge_index    (6'd0),
    .coefficient_re(coefficient_re),
    .coefficient_im(coefficient_im),
    .edge_value    (edge_value)
  );

  rx_detector_fraction u_fraction (
    .negative(negative),
    .quotient(quotient),
    .fraction(fraction)
  );

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "build/tables/unit";
    for (int index = 0; index < 512 + CODES; index++)
      expected[index] = 'x;
    $readmemh({directory, "/tables.hex"}, expected);
    if ($isunknown(expected[511 + CODES])) begin
      $display("TABLES FAIL: %s/tables.hex is short", directory);
      $finish;
    end

    // Read every start coefficient
    $display("checking 512 start coefficients");
    for (int index = 0; index < 512; index++) begin
      {bin, fraction_code} = 9'(index);
      #1;
      if ({coefficient_re, coefficient_im} !== expected[index]) begin
        $display("ERROR bin %0d code %0d: start (%0d, %0d), expected (%0d, %0d)", bin, fraction_code, coefficient_re,
                 coefficient_im, $signed(expected[index][31:16]), $signed(expected[index][15:0]));
        errors++;
      end
    end

    // Read every fraction code
    $display("checking %0d fraction codes", CODES);
    for (int index = 0; index < CODES; index++) begin
      {negative, quotient} = (QUOTIENT_BITS + 1)'(index);
      #1;
      if (fraction !== expected[512 + index][3:0]) begin
        $display("ERROR negative %0d quotient %0d: code %0d, expected %0d", negative, quotient, fraction,
                 expected[512 + index][3:0]);
        errors++;
      end
    end

    if (errors == 0)
      $display("TABLES PASS: %0d entries", 512 + CODES);
    else
      $display("TABLES FAIL: %0d errors", errors);
    $finish;
  end

endmodule
