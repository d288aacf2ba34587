# ------------------------------------------------------------------------------
# final.tcl    Fill, final database, netlist and parasitics
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/report.tcl

read_db $results/5_1_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/timing.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slice straps
# ------------------------------------------------------------------------------

# The grid is laid again as the floorplan laid it, with the M7 straps over
# the slices added (pdn.tcl).
pdngen -ripup
pdngen -reset
set slice_straps 1
source $::env(FLOW_DIR)/top/pdn.tcl
check_supplies final

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each threshold flavour's rows take fillers of their own flavour.
filler_placement {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Sign-off reads the DEF, written ahead of extraction.
write_db      $results/6_final.odb
write_def     $results/final.def
write_verilog $results/nilgai_rf.v

extract_with_cuts -ext_model_file $platform/rcx_patterns.rules
write_spef $results/nilgai_rf.spef
read_spef $results/nilgai_rf.spef
report_stage final
puts "FLOW-DONE final"
