# ------------------------------------------------------------------------------
# setup.tcl    Timing views and build folders of the top
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/read_design.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
file mkdir $results $reports

set_thread_count $::env(TOP_THREADS)

read_timing_views
read_liberty $::env(TOP_SLICE_LIB)
