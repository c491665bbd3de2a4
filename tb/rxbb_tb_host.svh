// AHB-Lite master

localparam int AHB_QUEUE = 272;

logic        request_write   [AHB_QUEUE];
logic [11:0] request_address [AHB_QUEUE];
logic [2:0]  request_size    [AHB_QUEUE];
logic [31:0] request_data    [AHB_QUEUE];
int          request_waits   [AHB_QUEUE];
logic        request_error   [AHB_QUEUE];
logic        request_select  [AHB_QUEUE];
logic [31:0] response_data   [AHB_QUEUE];
logic        response_error  [AHB_QUEUE];
int          response_waits  [AHB_QUEUE];
longint      response_edge   [AHB_QUEUE];
int          request_count;
bit          host_core_reset_expected;
bit          host_lenient;
int          host_transfers;

// Region rules: registers one wait, payload two, writes none, errors one
function automatic bit address_is_error(input bit write, input logic [11:0] address, input logic [2:0] size);
  if (size != 3'd2 || address[1:0] != 2'b00)
    return 1;
  if (address < 12'h100)
    return 0;
  if (address >= 12'h400 && address < 12'h800)
    return write;
  return 1;
endfunction

function automatic int region_waits(input bit write, input logic [11:0] address, input bit error);
  if (error)
    return 1;
  if (write)
    return 0;
  if (address >= 12'h400)
    return 2;
  return 1;
endfunction

task automatic host_clear();
  request_count = 0;
endtask

task automatic host_queue(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size = 3'd2, input bit selected = 1);
  bit error;
  error = host_core_reset_expected || address_is_error(write, address, size);
  request_write[request_count] = write;
  request_address[request_count] = address;
  request_size[request_count] = size;
  request_data[request_count] = data;
  request_select[request_count] = selected;
  request_error[request_count] = selected ? error : 1'b0;
  request_waits[request_count] = selected ? region_waits(write, address, error) : 0;
  request_count++;
endtask

// Run the queued transfers back to back, address phases pipelined
task automatic host_run();
  int next;
  int data_phase;
  int address_phase;
  int waits;
  bit accepted;
  bit ready;
  bit error_seen;
  bit error_before;
  bit error_seen_last_cycle;
  next = 0;
  data_phase = -1;
  address_phase = -1;
  waits = 0;
  error_seen = 0;
  error_before = 0;
  error_seen_last_cycle = 0;
  accepted = 1;
  while (next < request_count || data_phase >= 0 || address_phase >= 0) begin
    host_step();
    ready = hreadyout;

    // hold write data through the data phase
    if (data_phase >= 0 && request_write[data_phase])
      hwdata = request_data[data_phase];

    // watch the data phase; an ERROR is one cycle of hresp with hreadyout low, then one with both high
    if (data_phase >= 0) begin
      if (ready !== 1'b1 && error_seen)
        error_before = 1;
      if (hresp === 1'b1)
        error_seen = 1;
      if (ready === 1'b1 && hresp === 1'b1 && !error_seen_last_cycle)
        error_before = 1;
      if (ready !== 1'b1) begin
        waits++;
        if (hreadyout !== 1'b0)
          bench_fail($sformatf("hreadyout is %b in a data phase at 0x%03h", hreadyout, request_address[data_phase]));
        if (waits > 8) begin
          bench_fail($sformatf("no end of data phase at 0x%03h", request_address[data_phase]));
          ready = 1;
        end
      end else begin
        response_data[data_phase] = hrdata;
        response_error[data_phase] = (hresp === 1'b1);
        response_waits[data_phase] = waits;
        host_check_response(data_phase, error_seen, error_before);
        data_phase = -1;
      end
    end else if (hresp !== 1'b0 || hreadyout !== 1'b1) begin
      bench_fail($sformatf("idle bus shows hreadyout %b hresp %b", hreadyout, hresp));
    end

    // present the next address phase once the last one was taken
    if (accepted) begin
      if (next < request_count) begin
        hsel = request_select[next];
        htrans = 2'b10;
        hwrite = request_write[next];
        haddr = request_address[next];
        hsize = request_size[next];
        address_phase = next;
        next++;
      end else begin
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
        address_phase = -1;
      end
    end

    // take the address phase at the coming edge when ready
    if (ready) begin
      if (address_phase >= 0) begin
        response_edge[address_phase] = core_cycle + 1;
        if (request_select[address_phase]) begin
          data_phase = address_phase;
        end else begin
          response_waits[address_phase] = 0;
          response_error[address_phase] = 0;
        end
      end
      address_phase = -1;
      waits = 0;
      error_seen = 0;
      error_before = 0;
    end
    error_seen_last_cycle = (hresp === 1'b1) && (ready !== 1'b1);
    accepted = ready;
  end
  host_transfers += request_count;

  // let the last data phase end and a write land in the core before going on
  host_step();
  repeat (3)
    @(negedge clk_core);
endtask

task automatic host_check_response(input int index, input bit error_seen, input bit error_before);
  string name;
  name = $sformatf("%s 0x%03h size %0d", request_write[index] ? "write" : "read",
                   request_address[index], request_size[index]);
  if (host_lenient)
    ;
  else if (response_error[index] !== request_error[index])
    bench_fail($sformatf("%s: response %s, expected %s", name, response_error[index] ? "ERROR" : "OKAY",
                         request_error[index] ? "ERROR" : "OKAY"));
  if (response_error[index] && error_before)
    bench_fail($sformatf("%s: ERROR response is not one cycle of hresp with hreadyout low followed by one with both high",
                         name));
  else if (!host_lenient && response_error[index] && response_waits[index] != 1)
    bench_fail($sformatf("%s: ERROR took %0d cycles, expected two", name, response_waits[index] + 1));
  else if (!response_error[index] && error_seen)
    bench_fail($sformatf("%s: hresp high during OKAY wait states", name));
  else if (!host_lenient && request_waits[index] >= 0 && response_waits[index] != request_waits[index])
    bench_fail($sformatf("%s: %0d wait states, expected %0d", name, response_waits[index], request_waits[index]));
  if (!request_write[index] && !response_error[index] && $isunknown(response_data[index]))
    bench_fail($sformatf("%s: unknown read data %h", name, response_data[index]));
endtask

// Step to the falling core edge before the next hclk edge
task automatic host_step();
  do
    @(negedge clk_core);
  while (core_cycle % 2 == 0);
endtask

task automatic host_write(input logic [11:0] address, input logic [31:0] data);
  host_clear();
  host_queue(1, address, data);
  host_run();
endtask

task automatic host_read(input logic [11:0] address, output logic [31:0] data);
  host_clear();
  host_queue(0, address, 0);
  host_run();
  data = response_data[0];
endtask

task automatic host_expect(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
  logic [31:0] data;
  host_read(address, data);
  if ((data & mask) !== (expected & mask))
    bench_fail($sformatf("%s: 0x%03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
endtask
