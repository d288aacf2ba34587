# ------------------------------------------------------------------------------
# place.tcl    Global placement, scan stitching and placed timing
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set out      $::env(FLOW_OUT)
set reports  $out/reports
file mkdir $reports
source $flow_dir/common/read_design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/slice/settings.tcl

read_physical_views
read_timing_views
read_db $out/1_floorplan.odb
read_constraints
set_wire_values
set_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------

write_scan_flops $out/scan_flops.csv
set planner [list $::env(PYTHON) $flow_dir/scripts/scan_chains.py \
  $out/scan_flops.csv $out/scan_order.csv $out/scan_chains.txt \
  --chains $scan_chain_count --limit $scan_chain_limit]
foreach pattern $synchronizer_first {
  lappend planner --not-last $pattern
}
exec {*}$planner >@ stdout
stitch_scan_chains $out/scan_order.csv scan_in scan_out $scan_enable

# ------------------------------------------------------------------------------
# Placement with the chains, fanout repair, legal rows
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -incremental

# The scan enable reaches every flop, so it gets its tree from the fanout limit.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies
check_constrained $reports/place_unconstrained.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $physical_only_cells} {
    incr taps
    continue
  }
  incr cells
  dict incr flavors [lindex [split [$master getName] _] end]
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "cells            %d" $cells]
puts $summary [format "taps             %d" $taps]
dict for {flavor count} $flavors {
  puts $summary [format "cells_%-10s %d" $flavor $count]
}
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "outline_um       %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "utilization      %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "wns_ps           %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps           %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ps          %.1f" [sta::worst_slack -min]]
close $summary
report_design_area

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $out/2_place.odb
write_def $out/2_place.def
write_verilog -remove_cells $physical_only_cells $out/2_place.v
write_abstract_lef -bloat_occupied_layers $out/rf_slice.lef

puts "FLOW-DONE place"
