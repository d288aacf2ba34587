# ------------------------------------------------------------------------------
# ir_drop.tcl    Static supply drop of one level in one mode
# ------------------------------------------------------------------------------

set level   $::env(IR_LEVEL)
set mode    $::env(IR_MODE)
set volts   $::env(IR_VOLTS)
set out     $::env(IR_OUT)
set name    ${level}_$mode

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The wire values leave the vias a thousand times too small in the database,
# which the analysis reads in ohms: give them the platform's values.
source [file join [file dirname [info script]] .. .. flow common cut_resistance.tcl]
set_cut_resistances

# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the kit's extraction rules.
foreach {layer resistance} $::env(IR_LAYER_RES) {
  set_layer_rc -layer $layer -resistance $resistance
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# A dump of the workload gives the activity where there is one. Otherwise every
# net toggles at the given rate per period of the named clock, which for
# random data and random shift patterns is half the edges.
set activity_clock $::env(IR_ACTIVITY_CLOCK)
set period [get_property [get_clocks $activity_clock] period]
if {$::env(IR_VCD) ne ""} {
  read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)
  set source "dump $::env(IR_VCD)"
} else {
  set_power_activity -global -activity $::env(IR_ACTIVITY) -clock $activity_clock
  set_power_activity -input -activity $::env(IR_ACTIVITY) -clock $activity_clock
  set source "activity $::env(IR_ACTIVITY) per $period ps"
}

# ------------------------------------------------------------------------------
# Macros and blocks at fixed power
# ------------------------------------------------------------------------------

# IR_MACRO_POWER holds master and watts pairs, the power of one macro
# accessed every cycle. The workload's accesses per cycle spread over every
# instance of the master, so B comes from the layout. IR_BLOCK_POWER holds
# master and watts pairs taken as they are, for the slices at the top.
set fixed_count 0
set fixed_watts 0.0
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return $found
}
foreach {master watts} $::env(IR_MACRO_POWER) {
  set names [instances_of $master]
  if {[llength $names] == 0} {
    continue
  }
  set rate [expr {min(1.0, double($::env(IR_ACCESSES)) / [llength $names])}]
  puts [format "%s: %d instances, %.3f accesses per cycle each" $master [llength $names] $rate]
  foreach inst $names {
    set_pdnsim_inst_power -inst $inst -power [expr {$watts * $rate}]
    incr fixed_count
    set fixed_watts [expr {$fixed_watts + $watts * $rate}]
  }
}
foreach {master watts} $::env(IR_BLOCK_POWER) {
  set names [instances_of $master]
  if {[llength $names] == 0} {
    puts "FLOW-FAIL: no instance of $master for its block power"
    exit 1
  }
  foreach inst $names {
    set_pdnsim_inst_power -inst $inst -power $watts
    incr fixed_count
    set fixed_watts [expr {$fixed_watts + $watts}]
  }
}

# A signed-off power report, a line an instance with its power in mW, wins
# over the computed power of every instance it names.
set listed 0
if {$::env(IR_POWER_LIST) ne ""} {
  set stream [open $::env(IR_POWER_LIST)]
  while {[gets $stream line] >= 0} {
    lassign $line inst milliwatts
    if {[$block findInst $inst] eq "NULL"} {
      puts "FLOW-FAIL: power list names $inst, which the layout lacks"
      exit 1
    }
    set_pdnsim_inst_power -inst $inst -power [expr {$milliwatts * 1e-3}]
    incr listed
  }
  close $stream
  set source "power list $::env(IR_POWER_LIST), $listed instances"
}

report_power -digits 6 > $out/${name}_power.rpt
# Macros and blocks take their fixed power above, so their own group of the
# report is left out of the cells' total.
set total ""
set macro 0.0
set stream [open $out/${name}_power.rpt]
while {[gets $stream line] >= 0} {
  if {[catch {lindex $line 4} value] || ![string is double -strict $value]} {
    continue
  }
  switch -- [lindex $line 0] {
    Total { set total $value }
    Macro { set macro $value }
  }
}
close $stream
set cell_watts [expr {$total eq "" ? "" : $total - $macro}]
if {$cell_watts eq ""} {
  puts "FLOW-FAIL: no total in the power report"
  exit 1
}

# ------------------------------------------------------------------------------
# Drop on each rail
# ------------------------------------------------------------------------------

set results {}
foreach {net vsrc} [list VDD $::env(IR_VSRC_VDD) VSS $::env(IR_VSRC_VSS)] {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  set csv $out/${name}_$net.csv
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $csv -error_file $out/${name}_$net.err
  if {![file exists $csv]} {
    puts "FLOW-FAIL: no voltages written for $net"
    exit 1
  }
  set worst 0.0
  set nodes 0
  set stream [open $csv]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      continue
    }
    incr nodes
    set drop [expr {$net eq "VDD" ? $volts - $value : $value}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  if {$nodes == 0} {
    puts "FLOW-FAIL: no node voltages for $net"
    exit 1
  }
  lappend results $net $worst $nodes
}

set stream [open $out/$name.txt w]
puts $stream [format "level %s" $level]
puts $stream [format "mode %s" $mode]
puts $stream [format "volts %.4f" $volts]
puts $stream [format "cell_power_mw %.4f" [expr {1e3 * $cell_watts}]]
puts $stream [format "fixed_power_mw %.4f" [expr {1e3 * $fixed_watts}]]
puts $stream [format "fixed_instances %d" $fixed_count]
foreach {net worst nodes} $results {
  puts $stream [format "%s_drop_mv %.4f" $net [expr {1e3 * $worst}]]
  puts $stream [format "%s_nodes %d" $net $nodes]
}
puts $stream "source $source"
close $stream
puts "FLOW-DONE ir $level $mode"
