# ------------------------------------------------------------------------------
# margins.sdc    Top-level uncertainty, derates, drivers and loads
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The slice's timing views were written with the slice's own 5% derates in
# their arcs (the clock tree paths of 322 and 435 ps at the slow corner are
# its early and late figures), so those arcs are not derated a second time.
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */rf_slice]
set_timing_derate -cell_delay -late  1.0 [get_lib_cells */rf_slice]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
