# Host read request proof

[tasks]
proof
refused_read

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang --top rx_host host.sv host_request_check.sv
prep -top rx_host

[files]
# Paths are relative to the repository root, where make runs sby
# The bad input is rx_host with the refusal dropped from the read request, written by make.
proof: host.sv rtl/rx_host.sv
refused_read: host.sv build/formal/mutants/rx_host_refused_read.sv
host_request_check.sv formal/host_request_check.sv
