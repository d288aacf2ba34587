# ------------------------------------------------------------------------------
# check.tcl    Macro, supply and constraint checks of a saved stage
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set out      $::env(FLOW_OUT)
source $flow_dir/common/read_design.tcl
source $flow_dir/common/checks.tcl

read_physical_views
read_timing_views
read_db $::env(FLOW_CHECK_DB)
read_constraints
set_wire_values

check_macros
check_supplies
check_constrained $out/reports/check_unconstrained.rpt

puts "FLOW-DONE check"
