# ------------------------------------------------------------------------------
# checks.tcl    Stage checks that stop the flow
# ------------------------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  error $message
}

# ------------------------------------------------------------------------------
# Macros inside the die, on the grid, apart
# ------------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die   [$block getDieArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid at ($x $y)"
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {$count == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "macro check: $fault"
  }
  if {[llength $faults]} {
    flow_fail "[llength $faults] illegal macro placements"
  }
  puts "macro check: $count macros legal"
}

# ------------------------------------------------------------------------------
# Every supply pin on its net, and each net in one piece
# ------------------------------------------------------------------------------

proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      flow_fail "supply net $net is missing"
    }
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supply check: every supply pin connected, VDD and VSS in one piece"
}

# ------------------------------------------------------------------------------
# Every endpoint timed
# ------------------------------------------------------------------------------

proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  if {![file exists $report]} {
    flow_fail "no constraint report written"
  }
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    flow_fail "constraints leave endpoints or clock pins untimed (see $report)"
  }
  puts "constraint check: every endpoint timed"
}
