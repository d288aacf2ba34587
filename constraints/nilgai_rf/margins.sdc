# ------------------------------------------------------------------------------
# margins.sdc    Top-level uncertainty, derates, drivers and loads
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# 5% OCV on every cell and net, the slices included: their timing views
# carry no derate of their own.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
