# ------------------------------------------------------------------------------
# floorplan.tcl    Slice outline, macros, pins, grid and scan flops
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set out      $::env(FLOW_OUT)
source $flow_dir/common/read_design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/slice/settings.tcl

read_physical_views
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints
set_wire_values
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Figures for the outline
# ------------------------------------------------------------------------------

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc macro_index {inst} {
  set name [$inst getName]
  if {[regexp {\[(\d+)\]} $name -> index] || [regexp {(\d+)} $name -> index]} {
    return $index
  }
  flow_fail "no bank index in macro name $name"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [macro_index $inst] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set cell_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_delta [expr {$scan_delta + [master_area $twin] - [master_area $master]}]
  }
}

set banks [macros_of $bank_master]
set maps  [macros_of $map_master]
set bank_lib [$db findMaster $bank_master]
set map_lib  [$db findMaster $map_master]
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}

set figures [open $out/floorplan_figures.json w]
puts $figures [format {{
  "cell_area": %.4f, "scan_delta": %.4f,
  "site_width": %.4f, "row_height": %.4f,
  "bank": {"count": %d, "width": %.4f, "height": %.4f},
  "map": {"count": %d, "width": %.4f, "height": %.4f}
}} $cell_area $scan_delta \
  [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}] \
  [llength $banks] [expr {double([$bank_lib getWidth]) / $dbu}] [expr {double([$bank_lib getHeight]) / $dbu}] \
  [llength $maps] [expr {double([$map_lib getWidth]) / $dbu}] [expr {double([$map_lib getHeight]) / $dbu}]]
close $figures

exec $::env(PYTHON) $flow_dir/scripts/slice_outline.py \
  $out/floorplan_figures.json $out/floorplan_plan.tcl $out/outline.txt \
  --utilization $utilization \
  --share-data-strip $share_data_strip \
  --share-channels $share_channels \
  --share-control-strip $share_control_strip \
  --pair-gap $macro_pair_gap \
  --min-channel [expr {$row_min_width + 2 * $macro_halo_x + 0.5}] >@ stdout
source $out/floorplan_plan.tcl

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $outline_width $outline_height] \
  -core_area [list 0 0 $outline_width $outline_height] \
  -site $site_name
source $platform/openRoad/make_tracks.tcl
set_layers

# ------------------------------------------------------------------------------
# Banks and maps
# ------------------------------------------------------------------------------

foreach place $macro_places {
  lassign $place index bank_x map_x orient
  set bank [lindex $banks $index]
  set map  [lindex $maps $index]
  place_macro -macro_name [$bank getName] -location [list $bank_x $outline_bank_y] -orientation $orient
  place_macro -macro_name [$map getName]  -location [list $map_x $outline_map_y] -orientation $orient
  $bank setPlacementStatus FIRM
  $map  setPlacementStatus FIRM
}
check_macros

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

proc place_row {names y x_start x_end} {
  global pin_layer
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x_end - $x_start) / $count}]
  set x [expr {$x_start + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Data pins along the north edge, bit by bit, scan pins at its east end
set data_pins {}
set data_width 0
foreach port $data_ports {
  lappend data_lists [port_bits "$port*"]
  set data_width [expr {max($data_width, [llength [lindex $data_lists end]])}]
}
for {set bit 0} {$bit < $data_width} {incr bit} {
  foreach bits $data_lists {
    if {$bit < [llength $bits]} {
      lappend data_pins [lindex $bits $bit]
    }
  }
}
set scan_pins {}
foreach port $scan_ports {
  set scan_pins [concat $scan_pins [port_bits "$port*"]]
}
set scan_start [expr {$outline_width - $edge_margin - $scan_pin_span}]
place_row $data_pins $outline_height $edge_margin [expr {$scan_start - $edge_margin}]
place_row $scan_pins $outline_height $scan_start [expr {$outline_width - $edge_margin}]

# Control pins in the window at the west end of the south edge, bank by bank
set placed [concat $data_pins $scan_pins]
set control_pins {}
set bank_count [llength $banks]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $placed} {
    continue
  }
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set width [llength [port_bits "$base\\\[*"]]
  set group -1
  if {$width >= $bank_count && $width % $bank_count == 0} {
    set group [expr {$bit / ($width / $bank_count)}]
  }
  lappend control_pins [list $group $base $bit $name]
}
set control_pins [lsort -integer -index 2 $control_pins]
set control_pins [lsort -index 1 $control_pins]
set control_pins [lsort -integer -index 0 $control_pins]
# Keep-out west edge less the clearance, in the frame of slice 2
set column_pitch [expr {ceil(($outline_width + $top_channel_least) / $top_column_grid - 1e-9) * $top_column_grid}]
set window_limit [expr {5.0 / 8.0 * $outline_width - $column_pitch / 8.0 + $top_edge_margin / 4.0
                        - $keepout_size / 2.0 - $keepout_clearance}]
set control_window_end [expr {$window_limit - $edge_margin}]
puts [format "control pin window: ends at %.3f um, limit %.3f um (column pitch %.3f um)" \
  $control_window_end $window_limit $column_pitch]
place_row [lmap entry $control_pins {lindex $entry 3}] 0 $edge_margin $control_window_end

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/common/pdn.tcl
check_supplies floorplan

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

swap_scan_flops $scan_twins
foreach port [concat $scan_ports $scan_enable] {
  foreach name [port_bits "$port*"] {
    port_net $name
  }
}
global_connect
check_supplies floorplan

write_db  $out/1_floorplan.odb
write_def $out/1_floorplan.def

puts "FLOW-DONE floorplan"
