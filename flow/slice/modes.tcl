# ------------------------------------------------------------------------------
# modes.tcl    Repair in scan shift beside the functional mode
# ------------------------------------------------------------------------------

# The functional constraints give the scan outputs 815 ps, and shift only
# 522 ps, so the chain tails are repaired again under the shift constraints.
# These restate every clock, case and port delay, and the functional ones are
# read back afterwards. Hold is left to the functional pass: at a 5 ns period
# a shift pass pads the grant inputs past their functional setup. A chain
# tail also drives functional loads, which the shift pass may put behind its
# own buffers, so functional setup is repaired once more.
proc repair_shift_mode {} {
  global setup_margin
  read_sdc $::env(FLOW_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $setup_margin
  read_constraints
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $setup_margin
}
