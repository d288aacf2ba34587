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
# sign-off reads them.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
# The port budgets count from the mean clock arrival at the top's own
# registers (Nilgai-RF Interface; sign-off times the top with the slices as
# views, so only the top's registers count there). Flat, the slices'
# registers are plain cells, and the constraints' helper would take the
# mean over them too, which lies about 39 ps from the top's. The check
# therefore reads a copy of the constraints in which each reference comes
# from flat_top_arrival below: the top's register nearest the mean arrival
# of the top's registers of that clock, at this corner.
proc flat_top_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [get_clocks $clock]
  set pins {}
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name]} { continue }
    set text [with_output_to_variable text {report_arrival -digits 6 $pin}; set text]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { continue }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "flat_top_arrival: unread arrival at $name: $text"
    }
    lappend pins $pin
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {[llength $pins] == 0} {
    error "flat_top_arrival: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best 0
  for {set i 1} {$i < [llength $times]} {incr i} {
    if {abs([lindex $times $i] - $mean) < abs([lindex $times $best] - $mean)} { set best $i }
  }
  puts [format "flat: %s reference %s at %.1f ps, mean of %d top registers %.1f ps" $clock \
          [get_full_name [lindex $pins $best]] [lindex $times $best] [llength $pins] $mean]
  return [list -clock $clock -reference_pin [lindex $pins $best]]
}

set sdc_text [read [set stream [open $::env(FLAT_SDC)]]]
close $stream
set sdc_dir [file dirname [file normalize $::env(FLAT_SDC)]]
set sdc_copy [file join [file dirname $summary] [file rootname [file tail $::env(FLAT_SDC)]]_flat.sdc]
set sdc_text [string map [list {[file dirname [info script]]} $sdc_dir {[at_mean_arrival } {[flat_top_arrival }] $sdc_text]
set stream [open $sdc_copy w]
puts -nonewline $stream $sdc_text
close $stream

suppress_message STA 354
read_sdc $sdc_copy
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
