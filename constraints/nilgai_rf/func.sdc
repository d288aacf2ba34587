# ------------------------------------------------------------------------------
# func.sdc    Top-level constraints in functional mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 943   [get_ports clk]
create_clock -name csr_clk  -period 10000 [get_ports csr_clk]
create_clock -name test_clk -period 1250  [get_ports test_clk]

# The phase buffers carry the shift clocks' source pins and the muxes select
# each clock, so the repairs must neither resize nor remove them.
set_dont_touch [get_cells {u_test_clock_gen.u_phase_buf?.u_cell u_test_clock_gen.u_*mux*.u_cell}]

# Functional mode holds both test controls low. The clock muxes then pass clk
# and csr_clk, the reset synchronizers drive their outputs and every scan flop
# takes its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Request, response and reallocation ports
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set request_inputs [get_ports {rd_req_valid* rd_req_warp* rd_req_reg*
                              alloc_req_valid alloc_req_warp* alloc_req_count* alloc_req_segments*}]
set_input_delay  {*}$core -max 424 $request_inputs
set_input_delay  {*}$core -min 0   $request_inputs

set write_inputs [get_ports {wr_req_valid* wr_req_warp* wr_req_reg* wr_req_data*}]
set_input_delay  {*}$core -max 472 $write_inputs
set_input_delay  {*}$core -min 0   $write_inputs

set core_outputs [get_ports {rd_req_ready* rd_req_stall* wr_req_ready* wr_req_stall*
                             alloc_req_ready alloc_done alloc_error rd_rsp_*}]
set_output_delay {*}$core -max 377 $core_outputs
set_output_delay {*}$core -min 0   $core_outputs

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------

set register [at_mean_arrival csr_clk]

set_output_delay {*}$register -max 5000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register -min 0    [get_ports {csr_ack csr_rdata*}]

# The register port's inputs are timed against csr_clk with half the period
# as their budget, as its outputs are. The registers on csr_clk that capture
# them take csr_req at one edge and the fields at the next.
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay  {*}$register -max 5000 $csr_inputs
set_input_delay  {*}$register -min 0    $csr_inputs

# The core's acknowledge (ack_q) and readiness (ready_q) enter synchronizers on
# csr_clk. The read data that the acknowledge qualifies is loaded at the clk
# edge at which ack_q rises and held until it falls; csr_clk samples it only
# after two synchronizer stages have passed ack_q. One core period bounds the
# data path.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]

# The request to the core (creq_q) enters a synchronizer on clk. The fields
# that it qualifies are loaded at the csr_clk edge at which creq_q rises and
# held until it falls; clk samples them only after two synchronizer stages
# have passed creq_q. One core period bounds the data path.
set_max_delay 943 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset pin meets only the clear pins of its synchronizers (rst_n has one
# on clk and one on csr_clk), which release two edges later. A core period
# bounds the pin's skew.
set reset_inputs [get_ports {rst_n csr_rst_n test_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Scan pins are idle in this mode, and the chain tails are functional
# registers. Short budgets keep them constrained without an exception.
# Chain 64 ends in the register port's flops, so its output is timed
# against csr_clk.
set core_scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain != 64} {
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay  {*}$core     -max 100 [get_ports scan_in*]
set_input_delay  {*}$core     -min 0   [get_ports scan_in*]
set_output_delay {*}$core     -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core     -min 0   [get_ports $core_scan_outputs]
set_output_delay {*}$register -max 100 [get_ports {scan_out[64]}]
set_output_delay {*}$register -min 0   [get_ports {scan_out[64]}]

# test_ph0_out carries the divided test clock, which nothing samples in this
# mode. One test clock period bounds its pin driver.
set_max_delay 1250 -to [get_ports test_ph0_out]
