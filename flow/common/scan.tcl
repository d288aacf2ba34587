# ------------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Swap every flop for its scan twin
# ------------------------------------------------------------------------------

# The twin has more pins, so the flop is made anew under its own name.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "[$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$placed} {
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
  }
  return $twin
}

proc swap_scan_flops {twins} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {[dict exists $twins $name]} {
      set twin [$db findMaster [dict get $twins $name]]
      if {$twin eq "NULL"} {
        flow_fail "scan twin [dict get $twins $name] of $name is not in the libraries"
      }
      replace_master $inst $twin
      incr swapped
    } elseif {![string match SDF* $name] && ![string match ICG* $name]} {
      lappend left "[$inst getName] ($name)"
    }
  }
  if {[llength $left]} {
    puts [join $left \n]
    flow_fail "[llength $left] registers have no scan twin"
  }
  puts "scan swap: $swapped flops replaced by scan flops"
  return $swapped
}

# ------------------------------------------------------------------------------
# Scan flops with places, for the chain planner
# ------------------------------------------------------------------------------

proc write_scan_flops {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $file w]
  puts $stream "name,x,y"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $stream [format "%s,%.3f,%.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $stream
}

# ------------------------------------------------------------------------------
# Stitch the chains that the planner wrote
# ------------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_dangling_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains {chain_file in_port out_port enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]

  # chain,flop lines, each chain in shift order from its scan input
  set order {}
  set stream [open $chain_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set chain [lindex [split $line ,] 0]
    set name [join [lrange [split $line ,] 1 end] ,]
    dict lappend order $chain $name
  }
  close $stream

  set flops 0
  dict for {chain names} $order {
    set previous [port_net "$in_port\[$chain\]"]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        flow_fail "scan flop $name is not in the design"
      }
      [$inst findITerm SE] connect $enable
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      incr flops
    }

    # The port was tied low in the netlist: drive it from the chain instead
    set bterm [$block findBTerm "$out_port\[$chain\]"]
    if {$bterm eq "NULL"} {
      flow_fail "port $out_port\[$chain\] is missing"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dangling_tie $old
    }
    $bterm connect $previous
  }
  puts "scan stitch: $flops flops in [dict size $order] chains"
  return $flops
}
