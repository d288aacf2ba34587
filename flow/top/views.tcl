# ------------------------------------------------------------------------------
# views.tcl    Abstract, timing view and constraints of one corner
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl

set corner $::env(TOP_CORNERS)
set mode   $::env(TOP_VIEWS_MODE)
set views  $::env(TOP_VIEWS_DIR)

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEWS_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/nilgai_rf.spef

# The constraints come without the inputs' driving cell, which the model
# would otherwise count into every arc from an input.
if {$mode eq "func"} {
  write_timing_model -library_name nilgai_rf_$corner -cell_name nilgai_rf \
                     $views/nilgai_rf_$corner.lib
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/nilgai_rf_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/nilgai_rf.lef
}
puts "FLOW-DONE views $mode $corner"
