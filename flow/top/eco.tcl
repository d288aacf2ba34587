# ------------------------------------------------------------------------------
# eco.tcl    Slew, threshold and reroute ECO on the routed top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/fence.tcl
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/top/ports.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------

# Both modes are timed in one session, so that no change here trades the
# slack of one for the other. The first read_sdc -mode takes the place of
# the default mode, whose scenes are the corners of setup.tcl.
set sdc_dir [file dirname $::env(TOP_SDC)]
read_sdc -mode func  $::env(TOP_SDC)
read_sdc -mode shift $sdc_dir/shift.sdc
foreach corner $corners {
  set code [dict get {slow SS fast FF typ TT} $corner]
  define_scene shift_$corner -mode shift \
    -liberty [concat [corner_files $code] $::env(TOP_SLICE_LIB_[string toupper $corner])]
}
set scenes [concat $corners [lmap corner $corners {string cat shift_ $corner}]]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# New cells are RVT or LVT, so that the SLVT share can only fall.
set_dont_use *_ASAP7_75t_SL

# Margins and limits
set eco_margin_ps    75.0
set eco_slvt_pct     24.0
set slew_limit_ps    320.0
set test_controls    [get_ports {test_mode scan_en}]
set test_levels      {func 0 shift 1}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Extracted parasitics, read for every scene
proc read_parasitics {name} {
  global platform results scenes
  extract_with_cuts -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach scene $scenes {
    read_spef -corner $scene $results/$name.spef
  }
}

# Case analysis on the test controls, lifted or set back in both modes
proc test_case {lifted} {
  global test_controls test_levels
  dict for {mode level} $test_levels {
    set_mode $mode
    if {$lifted} {
      unset_case_analysis $test_controls
    } else {
      set_case_analysis $level $test_controls
    }
  }
  set_mode func
}

# Nets with a pin over its slew, capacitance or fanout limit
proc electrical_nets {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $report
  set stream [open $report]
  set nets {}
  foreach line [split [read $stream] \n] {
    if {![string match "*(VIOLATED)" $line]} { continue }
    set name [lindex $line 0]
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    foreach net [get_nets -quiet -of_objects $object] {
      dict set nets [get_full_name $net] 1
    }
  }
  close $stream
  return [dict keys $nets]
}

# Larger sizes of the same function and flavour, in order of drive
proc stronger_cells {master} {
  if {![regexp {^(.+?)x(p?[0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> base size flavour]} {
    return {}
  }
  set drive [expr {[string index $size 0] eq "p" ? "0.[string range $size 1 end]" : $size}]
  set sizes [dict create]
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set cell [get_name $lib_cell]
    set tail [string range $cell [string length $base] end]
    if {[regexp {^x([0-9]+)f?_} $tail -> other] && $other > $drive} {
      dict set sizes $cell $other
    }
  }
  return [lmap entry [lsort -real -index 1 [lmap {cell other} $sizes {list $cell $other}]] {lindex $entry 0}]
}

# Worst slew in ps over the pins of a net
proc net_slew {net} {
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  return $slew
}

# Master and place of every instance, and the pins of every net
proc layout_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
  return $state
}

# Signal nets whose pins, or whose cells' masters or places, changed
proc changed_nets {block before} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    if {![dict exists $before net [$net getName]] || [dict get $before net [$net getName]] ne $pins} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Worst setup slack in ps over the output pins of an instance, all scenes
proc output_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}

proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $cells]
}

# Endpoints under zero slack, with their slack in ps
proc failing_ends {delay} {
  global scenes
  set ends [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -corner $scene -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

# Worst slack in ps of the paths through one pin over the scenes of a kind
proc pin_slack {pin delay} {
  global scenes
  set worst 1e9
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -corner $scene -through $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Band cells that drive the end of a path under the margin in any scene
proc band_cells_at_ends {delay margin} {
  global scenes
  set cells [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -corner $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set term [sta::sta_to_db_pin $end]
      if {$term eq "NULL"} {
        set term [[ord::get_db_block] findBTerm [get_full_name $end]]
      }
      if {$term eq "NULL"} { continue }
      set net [$term getNet]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match port_band* [$inst getName]]} {
          dict set cells [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $cells]
}

# The band cells are chosen for a whole pair at global route, by its worst
# pins, and a few pins of a pair end under the hold margin while their setup
# has over 100 ps. Each such pin's own cell tries the slower candidates in
# turn and keeps the first that brings its hold to the margin with setup
# above setup_margin; the slots fit the widest candidate, so the wires only
# need to reach the new pins.
proc pad_band_cells {margin setup_margin} {
  global band_candidates
  set cells [band_cells_at_ends min $margin]
  set changed 0
  foreach name $cells {
    set cell [get_cells $name]
    set pin [get_pins $name/Y]
    set original [get_property $cell ref_name]
    set start [lsearch -exact $band_candidates $original]
    if {$start < 0} { continue }
    unset_dont_touch $cell
    set kept $original
    foreach candidate [lrange $band_candidates [expr {$start + 1}] end] {
      replace_cell $cell $candidate
      set hold [pin_slack $pin min]
      set setup [pin_slack $pin max]
      if {$setup < $setup_margin} { break }
      if {$hold >= $margin} {
        set kept $candidate
        break
      }
    }
    replace_cell $cell $kept
    set_dont_touch $cell
    if {$kept ne $original} {
      incr changed
      puts [format "eco: band cell %s %s -> %s, hold %.1f ps, setup %.1f ps" $name $original $kept \
              [pin_slack $pin min] [pin_slack $pin max]]
    } else {
      puts [format "eco: band cell %s keeps %s, hold %.1f ps" $name $original [pin_slack $pin min]]
    }
  }
  puts "eco: $changed of [llength $cells] band cells under the hold margin changed"
}

# With the slices' views derated, some write data pins of a pair that took a
# slow cell for its worst hold pin miss setup by a few ps. Each such pin's
# own cell tries the faster candidates in turn, as long as its hold keeps
# hold_margin, and stops at the first that brings setup to setup_margin.
proc unpad_band_cells {setup_margin hold_margin} {
  global band_candidates
  set cells [band_cells_at_ends max $setup_margin]
  set changed 0
  foreach name $cells {
    set cell [get_cells $name]
    set pin [get_pins $name/Y]
    set original [get_property $cell ref_name]
    set start [lsearch -exact $band_candidates $original]
    if {$start <= 0} { continue }
    unset_dont_touch $cell
    set kept $original
    foreach candidate [lreverse [lrange $band_candidates 0 [expr {$start - 1}]]] {
      replace_cell $cell $candidate
      if {[pin_slack $pin min] < $hold_margin} { break }
      set kept $candidate
      if {[pin_slack $pin max] >= $setup_margin} { break }
    }
    replace_cell $cell $kept
    set_dont_touch $cell
    if {$kept ne $original} {
      incr changed
    }
    puts [format "eco: band cell %s %s -> %s, setup %.1f ps, hold %.1f ps" $name $original $kept \
            [pin_slack $pin max] [pin_slack $pin min]]
  }
  puts "eco: $changed of [llength $cells] band cells under the setup margin changed"
}

# ------------------------------------------------------------------------------
# Starting point
# ------------------------------------------------------------------------------

read_parasitics eco_start
file delete $results/eco_start.spef
report_stage eco_start
set setup_before [failing_ends max]
set hold_before  [failing_ends min]
lassign [slvt_count $block] slvt_before cells_before
puts [format "eco start: %d setup and %d hold ends fail, SLVT %d of %d" \
  [dict size $setup_before] [dict size $hold_before] $slvt_before $cells_before]

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

# The test controls are constants under case analysis in both modes, so
# their nets show no slew until it is lifted. Every other net is held while
# repair_design runs, because its own estimate of the routed wires finds
# hundreds of nets over the limit that the extraction passes.
# A net that the new wires of the first round still leave over a limit
# takes the next size up in a second round.
test_case 1
set repair_nets [electrical_nets $reports/eco_electrical_before.rpt]
test_case 0
puts "eco: [llength $repair_nets] nets over a limit: $repair_nets"
set slew_target_ps [expr {0.75 * $slew_limit_ps}]
set left {}
set violations 0
foreach round {1 2} {
  if {[llength $repair_nets] == 0 && $round > 1} { break }
  global_route -start_incremental
  set before [layout_state $block]
  test_case 1
  # Each driver first takes the smallest stronger size that brings its net 25%
  # under the limit. The scan flops are barred from synthesis only, so that it
  # keeps them for scan, and a placed one may take a stronger size. With 10%,
  # five grant nets into slices 0 and 4 were over the limit again once the
  # stage had routed them anew (run nilgai_rf-route-11).
  set resized 0
  foreach name $repair_nets {
    set net [get_nets $name]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $driver] != 1 || [[$block findInst [get_full_name $driver]] isDoNotTouch]} { continue }
    set original [get_property $driver ref_name]
    foreach master [stronger_cells $original] {
      replace_cell $driver $master
      if {[net_slew $net] <= $slew_target_ps} { break }
    }
    if {[net_slew $net] > $slew_target_ps} {
      replace_cell $driver $original
    } else {
      puts "eco: $name driver [get_full_name $driver] $original -> [get_property $driver ref_name]"
      incr resized
    }
  }

  # Nets that sizing could not cure are buffered.
  set repair_nets [electrical_nets $reports/eco_electrical_sized$round.rpt]
  puts "eco: $resized drivers resized, [llength $repair_nets] nets left to buffer"
  if {[llength $repair_nets] > 0} {
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getName] ni $repair_nets} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_design
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  test_case 0

  # The stages before this one repair hold in func alone. In shift the grant
  # registers and slices 0 and 4 take shift_ph0 through different muxes, and
  # route-11 missed hold there by 18.9 ps at FF, so the ends that miss in any
  # scene are repaired in the first round.
  #
  # The margin is sign-off's view of these ends, not this session's: the
  # router's extraction reads the clock trunks' wires a few ps faster than
  # sign-off's extraction of the same layout, which read hold on the write
  # data into slices 2 and 6 4.3 ps worse (+3.5 against -0.8 ps at FF on
  # the same path, run nilgai_rf-route-15). Ends under 8 ps here are padded;
  # their setup slack is over 100 ps.
  if {$round == 1} {
    pad_band_cells 8 10
    repair_timing -hold -hold_missed_only -hold_margin 8 -setup_margin 10
    unpad_band_cells 3 8
  }

  update_fence $block [$block findGroup top_logic]
  detailed_placement
  check_placement -verbose

  # Routing of the changed nets
  global_route -end_incremental
  set rerouted [changed_nets $block $before]
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set clocks [llength [lsearch -all -exact [lmap net $rerouted {$net getSigType}] CLOCK]]
  puts "eco: [llength $rerouted] nets to route again, $clocks of them clock nets"

  detailed_route -output_drc $reports/eco_drc.rpt \
                 -bottom_routing_layer M2 -top_routing_layer M7 \
                 -droute_end_iter 64 -verbose 1
  set markers [$block findMarkerCategory DRC]
  set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  if {$violations > 0} {
    flow_fail "the router ended with $violations violations (see $reports/eco_drc.rpt)"
  }

  read_parasitics 5_1_eco
  test_case 1
  set left [electrical_nets $reports/eco_electrical_after$round.rpt]
  test_case 0
  puts "eco: [llength $left] nets over a limit after routing: $left"
  set repair_nets $left
}

# ------------------------------------------------------------------------------
# SLVT back to LVT or RVT
# ------------------------------------------------------------------------------

# The flavours share one footprint, so a swap leaves the wires as they are.
# Each cell tries RVT, then LVT, and keeps the first that leaves the margin
# on every path through it in both modes. Cells with the most slack go
# first, and the swaps stop a point under the limit to leave room for later
# changes to the tree and the ports. The margin is 75 ps because this
# session reads up to 13 ps more slack than sign-off on the shift paths from
# the slices' BIST outputs, where sign-off must still see 60 ps.
lassign [slvt_count $block] slvt_now cells_now
set slvt_goal [expr {int(floor($eco_slvt_pct / 100.0 * $cells_now))}]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]] || [$inst isDoNotTouch] || [$master isSequential]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked} { continue }
  set sta_inst [get_cells -quiet [$inst getName]]
  if {[llength $sta_inst] != 1} { continue }
  set slack [output_slack $sta_inst]
  if {$slack > $eco_margin_ps} {
    lappend candidates [list $slack $inst $sta_inst]
  }
}

set swaps {R 0 L 0}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$slvt_now <= $slvt_goal} { break }
  lassign $candidate slack inst sta_inst
  set name [[$inst getMaster] getName]
  set kept 0
  foreach flavour {R L} {
    set master [regsub {_SL$} $name _$flavour]
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} { continue }
    replace_cell $sta_inst $master
    if {[output_slack $sta_inst] >= $eco_margin_ps} {
      dict incr swaps $flavour
      incr slvt_now -1
      set kept 1
      break
    }
  }
  if {!$kept} {
    replace_cell $sta_inst $name
  }
}
lassign [slvt_count $block] slvt_after cells_after
puts [format "eco: %d of %d SLVT cells to RVT and %d to LVT, SLVT %d of %d (%.2f%%)" \
  [dict get $swaps R] [llength $candidates] [dict get $swaps L] $slvt_after $cells_after \
  [expr {100.0 * $slvt_after / $cells_after}]]

# ------------------------------------------------------------------------------
# Checks against the start
# ------------------------------------------------------------------------------

set setup_after [failing_ends max]
set hold_after  [failing_ends min]
set check [open $reports/eco_ends.txt w]
foreach {kind before_ends after_ends} [list setup $setup_before $setup_after hold $hold_before $hold_after] {
  set new 0
  set worse 0
  dict for {name slack} $after_ends {
    if {![dict exists $before_ends $name]} {
      puts $check [format "%-5s new   %8.1f %s" $kind $slack $name]
      incr new
    } elseif {$slack < [dict get $before_ends $name] - 1.0} {
      puts $check [format "%-5s worse %8.1f %s (was %.1f)" $kind $slack $name [dict get $before_ends $name]]
      incr worse
    }
  }
  puts [format "eco: %s ends failing %d before, %d after, %d new, %d worse by over 1 ps" \
    $kind [dict size $before_ends] [dict size $after_ends] $new $worse]
}
close $check

# ------------------------------------------------------------------------------
# Database and figures
# ------------------------------------------------------------------------------

write_db $results/5_1_eco.odb
report_stage eco
set summary [open $reports/eco_summary.txt a]
puts $summary [format "%-6s %-14s %10d" all slvt_cells $slvt_after]
puts $summary [format "%-6s %-14s %10.2f" all slvt_pct [expr {100.0 * $slvt_after / $cells_after}]]
puts $summary [format "%-6s %-14s %10d" all electrical_nets [llength $left]]
puts $summary [format "%-6s %-14s %10d" all route_drc $violations]
close $summary
puts "FLOW-DONE eco"
