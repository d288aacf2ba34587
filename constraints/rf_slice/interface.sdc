# ------------------------------------------------------------------------------
# interface.sdc    Slice uncertainty, derates and port budgets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the slice's registers. The top
# keeps the rest of each 943 ps cycle less 28 ps of uncertainty:
#
#   port                   from / to                     top    slice
#   grt_*, rst_n,          R1 grant register, spine      650    265
#     bist_start
#   wr_data0, wr_data1     wr_req_data pin (472) + 60    532    383
#   rd_data0..3            rd_rsp_data pin (377) + 60    437    478
#   map_ret_*              free list of the top          400    515
#   bist_done, bist_fail   status registers of the top   650    265
#
# The 60 ps is the top's pin buffer and the short wire over the data edge. The
# spine share covers the 800 um from the west end to slices 3 and 7. The same
# times hold in shift, where the period is 5 ns.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {grt_* rst_n bist_start}]
set_input_delay  {*}$outside -max 650 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs

set write_inputs [get_ports {wr_data0* wr_data1*}]
set_input_delay  {*}$outside -max 532 $write_inputs
set_input_delay  {*}$outside -min 0   $write_inputs

set read_outputs [get_ports {rd_data0* rd_data1* rd_data2* rd_data3*}]
set_output_delay {*}$outside -max 437 $read_outputs
set_output_delay {*}$outside -min 0   $read_outputs

set return_outputs [get_ports {map_ret_*}]
set_output_delay {*}$outside -max 400 $return_outputs
set_output_delay {*}$outside -min 0   $return_outputs

set status_outputs [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -max 650 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs
