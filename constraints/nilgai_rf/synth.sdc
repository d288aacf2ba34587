# ------------------------------------------------------------------------------
# synth.sdc    Functional constraints with layout margins for synthesis
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] func.sdc]

# ------------------------------------------------------------------------------
# Request and write ports
# ------------------------------------------------------------------------------

# Synthesis times ideal clocks without derates. In the layout the port
# registers sit about 1.05 ns down the clock tree, whose 5% derate alone
# takes some 50 ps from the request paths, and placement adds the wires
# along the west edge. The request inputs are therefore built against
# budgets 200 ps later than the interface's, which is as far as the range
# check reaches (run nilgai_rf-place-6).
set_input_delay {*}$core -max [expr {424 + 200}] $request_inputs
set_input_delay {*}$core -max [expr {472 + 200}] $write_inputs
