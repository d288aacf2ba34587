# ------------------------------------------------------------------------------
# handoff_liberty.tcl    Reads a level's hand-off Liberty with its netlist
# ------------------------------------------------------------------------------
#
# In OpenSTA, as an integrator would: the level's timing view and, in a
# second design, its final netlist with the kit's cells and the SPEF of the
# same corner. The view's cell must have the netlist's ports with the same
# directions, and the netlist's nets must all take parasitics from the
# SPEF. Writes a report and ends with
# READBACK PASS or READBACK FAIL.

set level   $::env(READBACK_LEVEL)
set view    $::env(READBACK_LIB)
set netlist $::env(READBACK_NETLIST)
set spef    $::env(READBACK_SPEF)
set report  $::env(READBACK_REPORT)

set failures {}
set out [open $report w]
proc note {text} {
  global out
  puts $out $text
  puts $text
}

# The view alone
read_liberty $view
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
  note "view: no cell $level in $view"
  puts "READBACK FAIL"
  exit 1
}
set view_pins [dict create]
foreach pin [get_lib_pins */$level/*] {
  dict set view_pins [get_property $pin name] [get_property $pin direction]
}
# A bus stands in the view beside its bits; the netlist lists the bits.
foreach name [dict keys $view_pins] {
  if {[string first {[} $name] < 0 && [llength [dict keys $view_pins "$name\\\[*"]] > 0} {
    dict unset view_pins $name
  }
}

# The netlist with the kit's cells
foreach lib $::env(READBACK_KIT_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
set design_pins [dict create]
foreach port [get_ports *] {
  dict set design_pins [get_property $port full_name] [get_property $port direction]
}
note "view: [dict size $view_pins] pins; netlist: [dict size $design_pins] ports"

set only_view   [lmap name [dict keys $view_pins] {expr {[dict exists $design_pins $name] ? [continue] : $name}}]
set only_design [lmap name [dict keys $design_pins] {expr {[dict exists $view_pins $name] ? [continue] : $name}}]
set directions  [lmap name [dict keys $view_pins] {
  expr {[dict exists $design_pins $name] && [dict get $design_pins $name] ne [dict get $view_pins $name] ? $name : [continue]}
}]
note "pins only in the view: [llength $only_view] [lrange $only_view 0 9]"
note "ports only in the netlist: [llength $only_design] [lrange $only_design 0 9]"
note "pins with another direction: [llength $directions] [lrange $directions 0 9]"
if {[llength $only_view] || [llength $only_design] || [llength $directions]} {
  lappend failures pins
}

# The SPEF of the same run annotates every net that has a load
read_spef $spef
set annotation [string trim [with_output_to_variable text {report_parasitic_annotation -report_unannotated}; set text]]
note "parasitics: $spef"
note $annotation
# A driver whose net has no load has no wire and no parasitics; the others
# must all be annotated.
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} "$annotation\n" -> count listed]} {
  note "parasitics: the annotation report has no count of drivers without parasitics"
  lappend failures parasitics
} else {
  set loaded {}
  set dangling {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      note "parasitics: unannotated driver $name is not a pin of the netlist"
      lappend failures parasitics
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads > 0} { lappend loaded $name } else { lappend dangling $name }
  }
  if {[llength $loaded] + [llength $dangling] != $count} {
    note "parasitics: $count unannotated drivers reported, [expr {[llength $loaded] + [llength $dangling]}] read"
    lappend failures parasitics
  }
  note "unannotated drivers without a load: [llength $dangling]; with loads: [llength $loaded] [lrange $loaded 0 9]"
  if {[llength $loaded] > 0} {
    lappend failures parasitics
  }
}

if {[llength $failures]} {
  note "READBACK FAIL ([join $failures {, }])"
  close $out
  exit 1
}
note "READBACK PASS"
close $out
