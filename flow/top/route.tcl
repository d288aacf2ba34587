# ------------------------------------------------------------------------------
# route.tcl    Detailed routing of the top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl

read_db $results/4_groute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt \
               -bottom_routing_layer M2 -top_routing_layer M7 \
               -droute_end_iter 64 -verbose 1
set_thread_count $::env(TOP_THREADS)
write_db $results/5_route.odb

puts "FLOW-DONE route"
