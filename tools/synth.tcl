# ------------------------------------------------------------------------------
# synth.tcl    gatesyn script for the slice and the top
# ------------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "" && $name ni {SYNTH_INCLUDES SYNTH_PARAMS SYNTH_BLACKBOXES SYNTH_LEFS SYNTH_MACRO_LIBS SYNTH_SDC_DIRS}} {
    puts stderr "synth.tcl: $name is not set"
    exit 1
  }
  return $default
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS [file dirname $netlist]]
set stages   [setting SYNTH_STAGES [file join [file dirname $netlist] stages]]
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count [setting SYNTH_THREADS 4]

# The first library sets the units, so cell libraries come before the macros.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set options [list -top $top]
foreach dir [setting SYNTH_INCLUDES] {
  lappend options -include $dir
}
foreach param [setting SYNTH_PARAMS] {
  lappend options -parameter $param
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so that the layout's scan swap,
# the sign-off register match and the equivalence check all pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sdc_options {}
foreach dir [setting SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file delete -force $stages
synthesize -stages $stages

write_netlist $netlist

report_results                > [file join $reports synth_results.rpt]
report_cell_usage             > [file join $reports synth_cells.rpt]
report_design_area            > [file join $reports synth_area.rpt]
report_estimate -path_count 20 > [file join $reports synth_paths.rpt]
report_checks -path_count 10 -digits 1 > [file join $reports synth_checks.rpt]
