// AHB-Lite slave

module rx_host (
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

  input  logic        core_rst_n,
  output logic        request_phase,
  output logic        read_request,
  output logic [8:0]  read_address,
  output logic        write_request,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,
  input  logic [31:0] register_read_data,
  input  logic [31:0] payload_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    REGISTER_WAIT,
    PAYLOAD_WAIT1,
    PAYLOAD_WAIT2,
    ERROR1,
    ERROR2
  } phase_t;

  phase_t     phase;
  logic [5:0] data_phase_address;
  logic       address_phase;
  logic       register_space;
  logic       payload_space;
  logic       refused;

  // Decode the address phase
  assign address_phase  = hreadyout & hready & hsel & htrans[1];
  assign register_space = haddr[11:8] == 4'h0;
  assign payload_space  = haddr[11:10] == 2'b01;
  assign refused        = hsize != 3'b010
                        | haddr[1:0] != 2'b00
                        | ~(register_space | payload_space)
                        | (payload_space & hwrite)
                        | ~core_rst_n;

  // Response state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (phase)
        REGISTER_WAIT, PAYLOAD_WAIT2: begin
          if (!core_rst_n) begin
            phase     <= ERROR1;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else begin
            phase     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        PAYLOAD_WAIT1: begin
          if (!core_rst_n) begin
            phase     <= ERROR1;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else begin
            phase <= PAYLOAD_WAIT2;
          end
        end
        ERROR1: begin
          phase     <= ERROR2;
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end
        default: begin
          if (!address_phase) begin
            phase     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end else if (refused) begin
            phase     <= ERROR1;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (hwrite) begin
            phase     <= WRITE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end else if (payload_space) begin
            phase     <= PAYLOAD_WAIT1;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            phase     <= REGISTER_WAIT;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // Toggle once per hclk cycle so that clk_core can find the edge after ours
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_phase <= 1'b0;
    end else begin
      request_phase <= ~request_phase;
    end
  end

  // Issue reads in the cycle after the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_request <= 1'b0;
      read_address <= '0;
    end else begin
      read_request <= address_phase & ~refused & ~hwrite;
      read_address <= haddr[10:2];
    end
  end

  // Issue writes in the cycle after the data phase. A core reset seen here
  // drops the write, because a two-cycle reset can end before it lands.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase_address <= '0;
      write_request      <= 1'b0;
      write_address      <= '0;
      write_data         <= '0;
    end else begin
      data_phase_address <= haddr[7:2];
      write_request      <= phase == WRITE && core_rst_n;
      write_address      <= data_phase_address;
      write_data         <= hwdata;
    end
  end

  // Load read data in the last data phase cycle
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (core_rst_n && phase == REGISTER_WAIT) begin
      hrdata <= register_read_data;
    end else if (core_rst_n && phase == PAYLOAD_WAIT2) begin
      hrdata <= payload_read_data;
    end
  end

endmodule
