# ------------------------------------------------------------------------------
# groute.tcl    Global route and repair on routed estimates
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set out      $::env(FLOW_OUT)
set reports  $out/reports
source $flow_dir/common/read_design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/closure.tcl
source $flow_dir/slice/summary.tcl
source $flow_dir/slice/modes.tcl

read_physical_views
read_corner_views $repair_corners
read_db $out/3_cts.odb
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-$::env(FLOW_TOP_LAYER) $groute_adjustment
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing

set before [open $reports/groute_before_repair.txt w]
foreach corner $repair_corners {
  puts $before [format "%-18s %.1f" wns_ps_$corner [sta::worst_slack -max -scene $corner]]
  puts $before [format "%-18s %.1f" hold_ps_$corner [sta::worst_slack -min -scene $corner]]
}
close $before

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
repair_shift_mode
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_supplies
check_constrained $reports/groute_unconstrained.rpt
foreach corner $repair_corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/groute_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/groute_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
write_summary $reports/groute_summary.txt $repair_corners

write_guides $out/4_groute.guide
write_db $out/4_groute.odb

puts "FLOW-DONE groute"
