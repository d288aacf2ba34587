# ------------------------------------------------------------------------------
# level_export.tcl    Netlist and wire estimate of one level
# ------------------------------------------------------------------------------

set lefs    $::env(CHECK_LEFS)
set libs    $::env(CHECK_LIBS)
set def     $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Nets named like a port they do not reach
# ------------------------------------------------------------------------------

# Scan stitching moves each scan output port to the chain's last net and
# leaves the old net, still named after the port. The netlist would rename it
# and the SPEF would not, so the port's net would take its parasitics.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[regsub -all {[\[\]]} [$net getName] _]port_free"
  }
}

# ------------------------------------------------------------------------------
# Netlist without physical cells
# ------------------------------------------------------------------------------

set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $netlist

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Placed and legalized databases get placement estimates. A routed one is
# extracted by its own flow, whose SPEF the flat run reads instead.
if {$spef ne ""} {
  # The top's flow keeps the spine nets at the slices' pins on its trunk
  # layers, so their estimate takes those layers too. Nets that run straight
  # to a port keep the default.
  if {$::env(CHECK_TRUNK_LAYERS) ne ""} {
    set trunk {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
          lappend trunk [$net getName]
        }
      }
    }
    set trunk [lsort -unique $trunk]
    puts "trunk nets on $::env(CHECK_TRUNK_LAYERS): [llength $trunk]"
    set_net_routing -layers $::env(CHECK_TRUNK_LAYERS) [get_nets $trunk]
  }
  estimate_parasitics -placement -spef_file $spef
  if {![file exists $spef]} {
    puts "FLOW-FAIL: no wire estimate written to $spef"
    exit 1
  }
}

puts "FLOW-DONE export [file tail $def]"
