# ------------------------------------------------------------------------------
# cts.tcl    Clock tree, macro clock lead, repair at both corners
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
read_db $out/2_place.odb
read_constraints
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf  $cts_root_buffer \
  -buf_list  $cts_buffers \
  -max_skew  $cts_max_skew \
  -apply_ndr none
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port budgets from the mean register arrival
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------

proc clock_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    flow_fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc macro_input_slack {macro side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set worst [expr {min($worst, [get_property $pin slack_$side])}]
  }
  return $worst
}

# The input pin of the clock buffer that drives net, or NULL at the root
proc tree_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match clkbuf* [$inst getName]]} {
      return NULL
    }
    return [$inst findITerm A]
  }
  return NULL
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# A 25 fF macro clock pin would slow an upper tree net and every register
# below it, so each macro gets its own buffer beside its clock pin and only
# that buffer's input climbs the tree. Its names are kept to plain characters,
# since the SPEF reader refused the escaped brackets of the macro's name.
set dbu [$block getDbUnitsPerMicron]
set drivers {}
foreach macro $macros {
  set name [$macro getName]
  set pin  [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set tag [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${tag}_clock -net_name ${tag}_clock
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers $name [$iterm getInst]
    }
  }
}
detailed_placement
estimate_parasitics -placement

set lead_report [open $reports/cts_macro_lead.txt w]
puts $lead_report [format "%-28s %5s %8s %8s %8s" macro round hold_ps setup_ps lead_ps]
dict for {name buffer} $drivers {
  dict set levels $name 0
  dict set start $name [clock_arrival [get_pins $name/clk] fast]
}
for {set round 0} {$round <= $macro_levels} {incr round} {
  set climbed 0
  dict for {name buffer} $drivers {
    set macro [get_cells $name]
    set hold  [macro_input_slack $macro min]
    set lead  [expr {[dict get $start $name] - [clock_arrival [get_pins $name/clk] fast]}]
    puts $lead_report [format "%-28s %5d %8.1f %8.1f %8.1f" $name $round $hold \
      [macro_input_slack $macro max] $lead]
    if {$hold >= $macro_hold_target || $round == $macro_levels} {
      continue
    }
    set input  [$buffer findITerm A]
    set parent [tree_driver_input [$input getNet]]
    if {$parent eq "NULL"} {
      continue
    }
    $input disconnect
    $input connect [$parent getNet]
    incr climbed
  }
  if {!$climbed} {
    break
  }
  estimate_parasitics -placement
}
close $lead_report

# The lead moves the leaf loads, so the reference register is picked again
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
# Delay cells cost a quarter of the buffers that plain cells need per
# picosecond, so they are freed for hold alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
repair_shift_mode
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_macros
check_supplies
check_constrained $reports/cts_unconstrained.rpt

report_clock_skew -digits 1 > $reports/cts_skew.rpt
foreach corner $repair_corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
write_summary $reports/cts_summary.txt $repair_corners

write_db $out/3_cts.odb

puts "FLOW-DONE cts"
