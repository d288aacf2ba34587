# ------------------------------------------------------------------------------
# summary.tcl    Stage figures of the slice by corner
# ------------------------------------------------------------------------------

proc write_summary {file corners} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set physical 0
  set flavors {}
  set kinds {}
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      incr physical
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    dict incr flavors [lindex [split $name _] end]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    foreach {kind pattern} {clock clkbuf* hold hold* port {input* output*}} {
      foreach item $pattern {
        if {[string match $item [$inst getName]]} {
          dict incr kinds $kind
        }
      }
    }
  }

  set stream [open $file w]
  puts $stream [format "%-18s %d" cells $cells]
  puts $stream [format "%-18s %d" physical_cells $physical]
  dict for {flavor count} $flavors {
    puts $stream [format "%-18s %d" cells_$flavor $count]
  }
  dict for {kind count} $kinds {
    puts $stream [format "%-18s %d" cells_$kind $count]
  }
  puts $stream [format "%-18s %.1f" cell_area_um2 $cell_area]
  puts $stream [format "%-18s %.1f" hold_area_um2 $hold_area]
  puts $stream [format "%-18s %.1f" macro_area_um2 $macro_area]
  puts $stream [format "%-18s %.1f" core_area_um2 $core_area]
  puts $stream [format "%-18s %.4f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
  foreach corner $corners {
    puts $stream [format "%-18s %.1f" wns_ps_$corner [sta::worst_slack -max -scene $corner]]
    puts $stream [format "%-18s %.1f" tns_ps_$corner [sta::total_negative_slack -max -scene $corner]]
    puts $stream [format "%-18s %.1f" hold_ps_$corner [sta::worst_slack -min -scene $corner]]
    puts $stream [format "%-18s %.1f" hold_tns_ps_$corner [sta::total_negative_slack -min -scene $corner]]
  }
  close $stream
}
