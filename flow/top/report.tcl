# ------------------------------------------------------------------------------
# report.tcl    Stage figures of the top
# ------------------------------------------------------------------------------

proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    flow_fail "no timed path for a summary figure ($args)"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc slice_grant_pins {} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == rf_slice"] {
    lappend pins {*}[get_pins [get_full_name $inst]/grt_*]
  }
  return $pins
}

# One line a figure, per corner where the session has several
proc report_stage {stage} {
  global reports
  set block [ord::get_db_block]
  set stall_pins [get_ports {rd_req_stall[*] wr_req_stall[*]}]
  set grant_pins [slice_grant_pins]
  set summary [open $reports/${stage}_summary.txt w]
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $summary [format "%-6s %-14s %10.1f" $name wns_ps [path_slack -path_delay max -corner $name]]
    puts $summary [format "%-6s %-14s %10.1f" $name hold_ps [path_slack -path_delay min -corner $name]]
    puts $summary [format "%-6s %-14s %10.1f" $name stall_ps \
      [path_slack -path_delay max -corner $name -to $stall_pins]]
    puts $summary [format "%-6s %-14s %10.1f" $name grant_ps \
      [path_slack -path_delay max -corner $name -to $grant_pins]]
  }
  puts $summary [format "%-6s %-14s %10.1f" all tns_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $summary [format "%-6s %-14s %10.1f" all hold_tns_ps [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

  set cells 0
  set area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [$cell getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    incr cells
    set size [expr {[ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $size}]
    }
  }
  puts $summary [format "%-6s %-14s %10d" all cells $cells]
  puts $summary [format "%-6s %-14s %10.1f" all cell_area_um2 $area]
  puts $summary [format "%-6s %-14s %10.1f" all hold_area_um2 $hold_area]
  close $summary

  report_checks -path_delay max -group_path_count 20 -digits 1 \
                -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 \
                -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_checks -path_delay max -to $stall_pins -group_path_count 6 \
                -endpoint_path_count 1 -digits 1 -format full_clock_expanded > $reports/${stage}_stall.rpt
  report_checks -path_delay max -to $grant_pins -group_path_count 8 \
                -endpoint_path_count 1 -digits 1 -format full_clock_expanded > $reports/${stage}_grant.rpt
  report_clock_latency -include_internal_latency -digits 1 > $reports/${stage}_latency.rpt
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
