# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, timing repair at both corners
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/fence.tcl
source $::env(FLOW_DIR)/top/report.tcl

read_db $results/2_place.odb
source $::env(FLOW_DIR)/top/timing.tcl
set_layers
set block [ord::get_db_block]
set region_group [lindex [$block getGroups] 0]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, but the trees are routed on
# M4 to M7, so they are estimated as M5.
set_wire_rc -clock -layer M5

# clk reaches the top's registers through u_core_mux and each slice pair
# through its own mux. The tree builder balances the pairs against the
# registers, counting the insertion delay that the slice's timing view gives.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
                     -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                     -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
                     -max_skew 30
update_fence $block $region_group
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_stage tree

# ------------------------------------------------------------------------------
# Balance of the registers against the slices
# ------------------------------------------------------------------------------

# The write data and slice scan inputs run straight from the pins to the
# slices, with no room for hold buffers, so the clock alone sets their
# window: the top's registers, which the port budgets count from, must be
# late enough for the slices' hold at both corners and early enough for
# their setup at the slow corner. The tree builder balances against the
# slices' largest clock tree path, and the delay chain ahead of u_core_mux is
# then lengthened or shortened to centre that window.
proc direct_pins {} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == rf_slice"] {
    lappend pins {*}[get_pins [get_full_name $inst]/wr_data*] \
                 {*}[get_pins [get_full_name $inst]/scan_in*]
  }
  return $pins
}

proc window {pins} {
  return [list [path_slack -path_delay min -corner slow -to $pins] \
               [path_slack -path_delay min -corner fast -to $pins] \
               [path_slack -path_delay max -corner slow -to $pins]]
}

proc delay_chain {block mux_name} {
  set iterm [[$block findInst $mux_name] findITerm A1]
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]
        || [llength [$net getITerms]] != 2} {
      return $chain
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
}

proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    flow_fail "no clock arrival at $pin"
  }
  return $late
}

proc stage_delay {buffer corner} {
  set name [$buffer getName]
  return [expr {[late_arrival [get_pins $name/Y] $corner] - [late_arrival [get_pins $name/A] $corner]}]
}

set pins [direct_pins]
lassign [window $pins] hold_slow hold_fast setup_slow
set chain [delay_chain $block u_test_clock_gen.u_core_mux.u_cell]
set step_slow [stage_delay [lindex $chain 1] slow]
set step_fast [stage_delay [lindex $chain 1] fast]

# Buffers to add (or take out, below 0) for the widest smallest margin
set best 0
set best_margin -1e9
for {set count [expr {2 - [llength $chain]}]} {$count <= 20} {incr count} {
  set margin [expr {min($hold_slow + $count * $step_slow, $hold_fast + $count * $step_fast,
                        $setup_slow - $count * $step_slow)}]
  if {$margin > $best_margin} {
    set best $count
    set best_margin $margin
  }
}
puts [format "balance: hold %.1f slow %.1f fast, setup %.1f slow; %+d buffers of %.1f/%.1f ps for %.1f ps" \
        $hold_slow $hold_fast $setup_slow $best $step_slow $step_fast $best_margin]

set core_mux [$block findInst u_test_clock_gen.u_core_mux.u_cell]
for {set count 0} {$count < abs($best)} {incr count} {
  set chain [delay_chain $block u_test_clock_gen.u_core_mux.u_cell]
  set last [[lindex $chain 0] findITerm A]
  if {$best > 0} {
    insert_buffer -net [[$last getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
                  -buffer_name clkbuf_balance -net_name clk_balance
  } else {
    # The mux is kept as it is, so the buffer ahead of its driver goes.
    set buffer [lindex $chain 1]
    set output [[$buffer findITerm Y] getNet]
    set input  [[$buffer findITerm A] getNet]
    $last disconnect
    $last connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "balance: hold %.1f slow %.1f fast, setup %.1f slow after" {*}[window $pins]]
report_stage balance

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
update_fence $block $region_group
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
write_db  $results/3_cts.odb
puts "FLOW-DONE cts"
