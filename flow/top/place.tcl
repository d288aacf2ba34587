# ------------------------------------------------------------------------------
# place.tcl    Timing-driven global placement of the top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/fence.tcl

read_db $results/1_floorplan.odb
source $::env(FLOW_DIR)/top/timing.tcl
set_layers
set block [ord::get_db_block]

# Data and slice scan nets run straight from pin to slice pin, so they
# keep their single wire and get no buffers.
set direct {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(rd_rsp_data|wr_req_data)\d|^scan_(in|out)\[([0-5]?\d|6[0-3])\]$} \
       [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend direct [$net getName]
    }
  }
}
set_dont_touch [get_nets $direct]

# Nets at the slices' control pins run along the spine: grants east,
# returned slots and test results west.
set trunk {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rf_slice"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
        && [$net getName] ni $direct} {
      lappend trunk [$net getName]
    }
  }
}
set trunk [lsort -unique $trunk]
set_net_routing -layers $::env(TOP_TRUNK_LAYERS) [get_nets $trunk]

# Repairs add and rebuild cells, which join the fence or the trunk by
# their connections before legalization.
set region_group [lindex [$block getGroups] 0]

# Slice outputs into the spine get a strong buffer at the pin, fixed on the
# spine's edge, because the repairs leave a block pin driving its whole
# wire west.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rf_slice"} { continue }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getName] in $direct} {
      continue
    }
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - 0.54}]
    } else {
      set y [expr {[ord::dbu_to_microns [$box yMax]] + 0.27}]
    }
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] \
                              -location [list $x $y] -buffer_name spine_out \
                              -net_name spine_out]
    incr pin_buffers
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spine_out* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) \
                 -pad_left 1 -pad_right 1

# The grant trunk is about 900 um long, so its nets are cut into
# repeated pieces and kept to the upper routing layers.
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
repair_timing -setup -setup_margin 0

# Setup repair can move repeaters off long wires, so their length is
# repaired once more.
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
update_fence $block $region_group
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_wns -digits 1  >> $reports/place_wns.rpt
report_tns -digits 1  >> $reports/place_wns.rpt
report_worst_slack -min -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 \
              -fields {slew cap fanout} -format full_clock_expanded \
              > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 \
              > $reports/place_hold.rpt

# Stall outputs, and grants from the spine to the slices
set stall_pins [get_ports {rd_req_stall[*] wr_req_stall[*]}]
report_checks -path_delay max -to $stall_pins -group_path_count 6 \
              -endpoint_path_count 1 -digits 1 -fields {cap fanout} \
              > $reports/place_stall.rpt
set grant_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    lappend grant_pins {*}[get_pins [$inst getName]/grt_*]
  }
}
report_checks -path_delay max -to $grant_pins -group_path_count 8 \
              -endpoint_path_count 1 -digits 1 -fields {cap fanout} \
              > $reports/place_grant.rpt
report_design_area > $reports/place_area.rpt
check_constrained $reports/place_unconstrained.rpt
check_macros
check_supplies

proc worst {paths} {
  set path [lindex $paths 0]
  if {$path eq ""} {
    flow_fail "no timed path for a summary figure"
  }
  return [get_property $path slack]
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "%-14s %10.1f" wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "%-14s %10.1f" tns_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "%-14s %10.1f" hold_ps [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "%-14s %10.1f" stall_ps \
  [worst [find_timing_paths -path_delay max -to $stall_pins]]]
puts $summary [format "%-14s %10.1f" grant_ps \
  [worst [find_timing_paths -path_delay max -to $grant_pins]]]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] eq "CORE_WELLTAP"} { continue }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
}
puts $summary [format "%-14s %10d" cells $cells]
puts $summary [format "%-14s %10.1f" cell_area_um2 $area]
close $summary

write_db  $results/2_place.odb
write_def $results/2_place.def
puts "FLOW-DONE place"
