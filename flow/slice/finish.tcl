# ------------------------------------------------------------------------------
# finish.tcl    Final database, netlist, parasitics, constraints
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
read_corner_views $view_corners
read_db $out/5_route.odb
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

check_placement
check_supplies

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# A net that carries a port's name but not its port would read as that port's
# net beside the netlist, which renames it, so it is renamed here first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_inner"
  }
}

# ------------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------------

# The DEF is written before extraction, which drops the router's patches.
write_db  $out/6_final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $physical_only_cells $fill_cells] $out/final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same file.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_with_cuts
write_spef $out/6_final.spef
foreach corner $view_corners {
  file copy -force $out/6_final.spef $out/6_final_$corner.spef
  read_spef -corner $corner $out/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_constrained $reports/final_unconstrained.rpt
foreach corner $view_corners {
  report_checks -path_delay max -scene $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
write_summary $reports/final_summary.txt $view_corners

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

write_sdc -map_hpins $out/rf_slice_func.sdc

# The shift constraints restate every clock, case and port delay of func.
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
write_sdc -map_hpins $out/rf_slice_shift.sdc
foreach corner $view_corners {
  report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/final_shift_hold_$corner.rpt
}
set summary [open $reports/final_summary.txt a]
foreach corner $view_corners {
  puts $summary [format "%-18s %.1f" shift_wns_ps_$corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "%-18s %.1f" shift_hold_ps_$corner [sta::worst_slack -min -scene $corner]]
}
close $summary

puts "FLOW-DONE finish"
