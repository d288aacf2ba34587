# ------------------------------------------------------------------------------
# place.tcl    Timing-driven global placement of the top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/fence.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/ports.tcl

read_db $results/1_floorplan.odb
source $::env(FLOW_DIR)/top/timing.tcl
set_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The test clock divider and the asynchronous reset synchronizers stay out
# of the chains: the divider makes the shift clocks, and no scan flop has an
# asynchronous clear.
proc clocked_by {inst mux} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $mux} {
      return 1
    }
  }
  return 0
}

set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set db [ord::get_db]
set swapped 0
set register_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} { continue }
  if {[string match u_test_clock_gen.* [$inst getName]]} { continue }
  if {[clocked_by $inst u_test_clock_gen.u_csr_mux.u_cell]} {
    lappend register_flops [$inst getName]
  }
  replace_master $inst [$db findMaster [dict get $scan_twins $master]]
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops, [llength $register_flops] of them on csr_clk"

# Swapped flops are new instances, so they join the fence again.
update_fence $block [$block findGroup top_logic]

# ------------------------------------------------------------------------------
# Clock plan
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/clock.tcl
build_clock_plan $block [$block findGroup top_logic]

# ------------------------------------------------------------------------------
# Port buffers in the edge bands
# ------------------------------------------------------------------------------

# Data and slice scan pins run straight to the slice pin through one fixed
# cell in the band between slice and die edge. The repairs leave both nets
# and the cell alone, and the clock stages choose the cell.
set direct [insert_band_cells $block]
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
set region_group [$block findGroup top_logic]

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

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------

# The top's own chains are scan_in[64] to scan_in[71], all on shift_ph0.
# The register port's csr_clk flops form the tail of chain 64, behind the
# core flop rdata_q[0]. In func mode a chain may cross from clk into csr_clk,
# where the constraints bound the crossing, but never back, so no core flop
# follows them.
set top_chain_base 64
set chain_limit 500
write_scan_flops $results/scan_flops.csv
set all_flops [open $results/scan_flops.csv]
set core_flops [open $results/scan_core.csv w]
puts $core_flops [gets $all_flops]
while {[gets $all_flops line] >= 0} {
  if {[join [lrange [split $line ,] 0 end-2] ,] ni $register_flops} {
    puts $core_flops $line
  }
}
close $all_flops
close $core_flops
exec $::env(PYTHON) $::env(FLOW_DIR)/scripts/scan_chains.py \
  $results/scan_core.csv $results/scan_plan.csv $results/scan_plan.txt \
  --chains 8 --limit $chain_limit --not-last {stage_q[0]} \
  --reserve-first [llength $register_flops] >@ stdout

set chains [dict create]
set plan [open $results/scan_plan.csv]
set header [gets $plan]
while {[gets $plan line] >= 0} {
  set fields [split $line ,]
  dict lappend chains [lindex $fields 0] [join [lrange $fields 1 end] ,]
}
close $plan

# Register-port tail
# Synthesis names each register after its RTL name with a suffix for its
# kind of flop (enable, synchronous reset), which the RTL decides.
proc register_inst {block base} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$base\$" $name] == 0} {
      lappend found $inst
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}
set anchor [register_inst $block {u_csr_port.rdata_q\[0\]}]
set partner [register_inst $block {u_csr_port.csr_rdata_q\[0\]}]
if {$anchor eq "NULL" || $partner eq "NULL" || [$partner getName] ni $register_flops} {
  flow_fail "register port read data flops not found for the csr_clk chain"
}
dict for {chain names} $chains {
  dict set chains $chain [lsearch -all -inline -not -exact $names [$anchor getName]]
}
set tail [list [$partner getName]]
set left [lsearch -all -inline -not -exact $register_flops [$partner getName]]
set here [$partner getLocation]
while {[llength $left]} {
  set best ""
  set best_distance 1e18
  foreach name $left {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lappend tail $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here [[$block findInst $best] getLocation]
}
if {[string match {*stage_q?0?*} [lindex $tail end]]} {
  set tail [linsert [lrange $tail 0 end-1] end-1 [lindex $tail end]]
}
dict lappend chains 0 [$anchor getName] {*}$tail

set order [open $results/scan_order.csv w]
set listing [open $results/scan_chains.txt w]
puts $order $header
puts $listing "# Generated by flow/top/place.tcl from the first global placement"
puts $listing "# chain  flops  scan_in  scan_out"
dict for {chain names} $chains {
  puts $listing [format "# %5d  %5d  scan_in\[%d\]  scan_out\[%d\]" $chain [llength $names] $chain $chain]
}
dict for {chain names} $chains {
  if {[llength $names] > $chain_limit} {
    flow_fail "chain $chain holds [llength $names] flops, over $chain_limit"
  }
  if {[string match {*stage_q?0?*} [lindex $names end]]} {
    flow_fail "chain $chain ends on a synchronizer's first stage"
  }
  puts $listing "chain $chain"
  set position 0
  foreach name $names {
    puts $order "[expr {$chain + $top_chain_base}],$name"
    puts $listing [format "  %4d %s" $position $name]
    incr position
  }
}
close $order
close $listing
stitch_scan_chains $results/scan_order.csv scan_in scan_out scan_en

# Synthesis drove the tied-off chain outputs through buffers from one tie
# cell. The ports now hang on the chains, so those buffers, the tie and
# their nets go, or the netlist would show each port with two drivers.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return 0
    }
  }
  if {$driver eq "" || ![string match {[BT][UI][FE]*} [[$driver getMaster] getName]]} { return 0 }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set removed 1
  foreach input $inputs {
    incr removed [remove_dead_driver $input]
  }
  return $removed
}
set tied_outputs {}
foreach net [$block getNets] {
  if {[string match {scan_out\[*} [$net getName]]} {
    lappend tied_outputs [$net getName]
  }
}
set dead_cells 0
foreach name $tied_outputs {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr dead_cells [remove_dead_driver $net]
  }
}
puts "scan stitch: $dead_cells tie-off cells removed from the chain outputs"
global_connect

# West ports, now that the top's chains reach their scan pins
buffer_west_ports $block
update_fence $block $region_group

global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) \
                 -pad_left 1 -pad_right 1 -incremental

# The grant trunk is about 900 um long, so its nets are cut into
# repeated pieces and kept to the upper routing layers.
# The scan enable reaches every flop, so it gets its tree from the fanout limit.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
repair_timing -setup -setup_margin 0

# Setup repair can move repeaters off long wires, so their length is
# repaired once more. The test controls are constants under case analysis,
# which hides their slew from the repairs, so the analysis is lifted while
# their trees are repaired too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Trunk repeaters
# ------------------------------------------------------------------------------

# The repairs size the spine's repeaters for the slack they see with ideal
# clocks, which the slices' insertion delay later takes away. Each repeater
# of the trunk is made strong, and every trunk net, new ones included, is
# held to M6 and M7.
set strong [dict create \
  BUF [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
  INV [[ord::get_db] findMaster INVx8_ASAP7_75t_L]]
set trunk_nets {}
set resized 0
dict for {inst member} [trunk_cells $block] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [string match u_test_clock_gen.* $name]
      || [string match spine_out* $name]} { continue }
  set kind [string range [[$inst getMaster] getName] 0 2]
  if {[dict exists $strong $kind]} {
    $inst swapMaster [dict get $strong $kind]
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend trunk_nets [$net getName]
    }
  }
}
set_net_routing -layers $::env(TOP_TRUNK_LAYERS) [get_nets [lsort -unique $trunk_nets]]
puts "trunk: $resized repeaters made strong"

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
