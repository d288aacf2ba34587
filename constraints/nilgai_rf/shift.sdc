# ------------------------------------------------------------------------------
# shift.sdc    Top-level constraints in scan shift
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name test_clk -period 1250 [get_ports test_clk]

# The Johnson counter in u_test_clock_gen turns test_clk into four phases of
# 5 ns, each rising one test clock after the one before. Each phase is created
# on the output of its clock_buf cell, which stands after the counter flop.
foreach phase {0 1 2 3} {
  set rise [expr {1 + 2 * $phase}]
  create_generated_clock -name shift_ph$phase -source [get_ports test_clk] \
    -edges [list $rise [expr {$rise + 4}] [expr {$rise + 8}]] \
    [get_pins u_test_clock_gen.u_phase_buf$phase.u_cell/Y]
}

# The tester aligns every scan and functional pin to test_ph0_out, which
# forwards shift_ph0 to a west pin.
create_generated_clock -name test_ph0_out -combinational -master_clock shift_ph0 \
  -source [get_pins u_test_clock_gen.u_phase_buf0.u_cell/Y] [get_ports test_ph0_out]

# The phase buffers carry the shift clocks' source pins and the muxes select
# each clock, so the repairs must neither resize nor remove them.
set_dont_touch [get_cells {u_test_clock_gen.u_phase_buf?.u_cell u_test_clock_gen.u_*mux*.u_cell}]

# Shift holds both test controls high. The clock muxes then pass the phases,
# the core and register-port reset synchronizers are bypassed, every scan flop
# takes its scan input and every macro enable is held low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]

# ------------------------------------------------------------------------------
# Tester window
# ------------------------------------------------------------------------------

# Inputs change 200 to 500 ps after test_ph0_out rises, and outputs are
# strobed 600 to 400 ps before it rises. A chain on shift_ph1 then has 722 ps
# from pin to capture, one on shift_ph3 has 622 ps from launch to strobe, and
# those on shift_ph0 start with 200 ps of hold margin at the inputs and 400 ps
# at the outputs, before clock skew.
set tester_inputs [get_ports {scan_in* rd_req_valid* rd_req_warp* rd_req_reg* wr_req_valid* wr_req_warp* wr_req_reg* wr_req_data*
                              alloc_req_valid alloc_req_warp* alloc_req_count* alloc_req_segments*
                              csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay  -clock test_ph0_out -max 500 $tester_inputs
set_input_delay  -clock test_ph0_out -min 200 $tester_inputs

set tester_outputs [get_ports {scan_out* rd_req_ready* rd_req_stall* wr_req_ready* wr_req_stall*
                               alloc_req_ready alloc_done alloc_error rd_rsp_* csr_ack csr_rdata*}]
set_output_delay -clock test_ph0_out -max 600 $tester_outputs
set_output_delay -clock test_ph0_out -min 400 $tester_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With the synchronizers bypassed, rst_n and csr_rst_n reach the reset logic
# directly. The tester holds them through shift, so one shift period bounds
# that tree.
set bypassed_resets [get_ports {rst_n csr_rst_n}]
set_max_delay 5000 -ignore_clock_latency -from $bypassed_resets
set_false_path -hold -from $bypassed_resets

# The divider keeps its reset synchronizer in shift. A core period bounds the
# pin's skew into its clear pins, as in func.
set_max_delay 943 -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n]
