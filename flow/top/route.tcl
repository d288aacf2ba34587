# ------------------------------------------------------------------------------
# route.tcl    Detailed routing, fill and final database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/report.tcl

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

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                  DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Sign-off reads the DEF, written ahead of extraction.
write_db      $results/6_final.odb
write_def     $results/final.def
write_verilog $results/nilgai_rf.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/nilgai_rf.spef
read_spef $results/nilgai_rf.spef
report_stage route
puts "FLOW-DONE route"
