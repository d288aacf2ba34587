# ------------------------------------------------------------------------------
# cut_resistance.tcl    Via resistances for extraction and the drop analysis
# ------------------------------------------------------------------------------

# The platform's wire values give each cut layer's resistance in kilo-ohms,
# the timing unit, for the placement and routing estimates. The same
# command also writes that number into the database, which keeps a cut's
# resistance in ohms, so after it every via reads a thousand times too small
# to extraction and to the drop analysis. On the routed top that made the
# clock trunks' stacked vias free and moved hold on the pin paths by 4.3 ps
# against sign-off's extraction (run nilgai_rf-route-15). These procedures
# give the database the platform's values in ohms.

# {layer ohms} for each cut layer that the platform's wire values name
proc kit_cut_resistances {} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      dict set found $layer [expr {$kohm * 1000.0}]
    }
  }
  if {[dict size $found] == 0} {
    error "kit_cut_resistances: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  return $found
}

# Sets the cut layers to the platform's values in ohms and returns the
# values they had, for restore_cut_resistances.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set before {}
  dict for {name ohms} [kit_cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "set_cut_resistances: the technology has no layer $name"
    }
    dict set before $name [$layer getResistance]
    $layer setResistance $ohms
  }
  return $before
}

proc restore_cut_resistances {before} {
  set tech [ord::get_db_tech]
  dict for {name value} $before {
    [$tech findLayer $name] setResistance $value
  }
}

# extract_parasitics with the vias in ohms; the estimates keep their values.
proc extract_with_cuts {args} {
  set before [set_cut_resistances]
  set failed [catch {extract_parasitics {*}$args} message options]
  restore_cut_resistances $before
  if {$failed} {
    return -options $options $message
  }
}
