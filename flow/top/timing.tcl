# ------------------------------------------------------------------------------
# timing.tcl    Constraints, wire values and derates
# ------------------------------------------------------------------------------

read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# On-chip variation at the slow corner
set_timing_derate -late  1.05
set_timing_derate -early 0.95

# The request ports' bank computation misses its budget by far, so repairs
# close every other end they can reach instead of giving up at the worst.
set_opt_config -close_reachable 1
