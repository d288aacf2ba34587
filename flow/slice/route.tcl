# ------------------------------------------------------------------------------
# route.tcl    Row fill and detailed route
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set out      $::env(FLOW_OUT)
set reports  $out/reports
source $flow_dir/common/read_design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/closure.tcl
source $flow_dir/slice/summary.tcl

read_physical_views
read_corner_views $repair_corners
read_db $out/4_groute.odb
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# Decap and fill go in ahead of the router, so that it sees their pins and
# rails and no fill is dropped against finished wires.
filler_placement $fill_cells
global_connect
check_placement

read_guides $out/4_groute.guide
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M1 \
  -top_routing_layer $::env(FLOW_TOP_LAYER) \
  -droute_end_iter $route_iterations \
  -verbose 1

drt::check_drc -output_file $reports/route_check_drc.rpt
set markers 0
set stream [open $reports/route_check_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream

set_extraction_rules_file $platform/rcx_patterns.rules
extract_with_cuts -for_timing
write_summary $reports/route_summary.txt $repair_corners
set summary [open $reports/route_summary.txt a]
puts $summary [format "%-18s %s" router_markers $markers]
close $summary

write_db $out/5_route.odb

puts "FLOW-DONE route"
