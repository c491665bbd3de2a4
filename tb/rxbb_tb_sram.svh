// Payload SRAM monitor

package payload_sram_activity;
  logic [7:0] read_addresses [$];
  int         writes = 0;
endpackage

module payload_sram_monitor (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  // Log each enabled cycle as the macro takes it
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b0)
      payload_sram_activity::read_addresses.push_back(address);
    else if (enable === 1'b1)
      payload_sram_activity::writes++;
  end

endmodule

// Bind by module type, because the payload buffer is the only instance of this macro and the name
// of its instance differs between the RTL and the netlists
bind RM_IHPSG13_1P_256x32_c2_bm_bist payload_sram_monitor payload_monitor (
  .clock  (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .address(A_ADDR)
);
