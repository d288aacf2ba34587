# ------------------------------------------------------------------------------
# flat_timing.tcl    Top and eight slices timed as one netlist
# ------------------------------------------------------------------------------

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set summary $::env(FLAT_SUMMARY)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nilgai_rf

# ------------------------------------------------------------------------------
# Parasitics, one slice file for every copy
# ------------------------------------------------------------------------------

set slices {}
foreach inst [get_cells -filter "ref_name == rf_slice" *] {
  lappend slices [get_property $inst full_name]
}
if {[llength $slices] != 8} {
  puts "FLOW-FAIL: [llength $slices] slices linked, not 8"
  exit 1
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets' helper picks its reference register from the clock
# arrivals it finds, so the constraints are read once the wires are, as
# sign-off reads them. The flat netlist has no slice cell, so the lines that
# keep the slice views' arcs from a second derate match nothing here.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
suppress_message STA 354
read_sdc $::env(FLAT_SDC)
unsuppress_message STA 354

# The slice's own constraints give the macros' typical-only views 10% each
# way, and the top's leave them out.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
if {[llength $macro_cells] == 0} {
  puts "FLOW-FAIL: no macro timing view loaded"
  exit 1
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# Clocks stay ideal until both levels have their trees.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports [file dirname $summary]
set name    ${corner}_$mode
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} \
  > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew cap fanout} \
  > $reports/${name}_hold.rpt
check_setup -verbose -unconstrained_endpoints > $reports/${name}_unconstrained.rpt

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_cmd min]}]
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]

set stream [open $summary w]
puts $stream [format "%-8s %-6s %10s %10s %10s %10s %-10s %s" corner mode setup_wns setup_tns \
  hold_wns hold_tns clocks verdict]
puts $stream [format "%-8s %-6s %10.1f %10.1f %10.1f %10.1f %-10s %s" $corner $mode $setup_wns \
  $setup_tns $hold_wns $hold_tns $::env(FLAT_CLOCKS) $verdict]
close $stream

if {$verdict ne "PASS"} {
  puts "FLOW-FAIL: negative slack at $corner in $mode"
}
puts "FLOW-DONE flat $corner $mode"
