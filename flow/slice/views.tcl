# ------------------------------------------------------------------------------
# views.tcl    Slice abstract and timing view of one corner
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set out      $::env(FLOW_OUT)
set corner   $::env(FLOW_VIEW_CORNER)
source $flow_dir/common/read_design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/closure.tcl

# One corner in the session: with more, every view takes the slow corner's
# clock to output, which would hide hold misses at the top.
read_physical_views
read_corner_views [list $corner]
read_db $::env(FLOW_VIEW_DB)
set_wire_values

# The view constraints have no driving cell on the ports. With one, the
# clock port's driver would enter every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_VIEW_SPEF)] && $::env(FLOW_VIEW_SPEF) ne ""} {
  read_spef $::env(FLOW_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name rf_slice_$corner -cell_name rf_slice $out/rf_slice_$corner.lib
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out/rf_slice.lef
}

puts "FLOW-DONE views $corner"
