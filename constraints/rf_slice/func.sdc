# ------------------------------------------------------------------------------
# func.sdc    Slice constraints in functional mode
# ------------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]

# Functional mode holds both test controls low, so every scan flop takes its
# data input and every macro enable follows its bank control.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Scan pins are idle in this mode, and the chain tails are functional
# registers. Short budgets keep them constrained without an exception.
set_input_delay  {*}$outside -max 100 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
