# ------------------------------------------------------------------------------
# shift.sdc    Slice constraints in scan shift
# ------------------------------------------------------------------------------

# In shift the slice clock carries its pair's phase, shift_ph0 to shift_ph3.
create_clock -name clk -period 5000 [get_ports clk]

# Shift holds both test controls high, so every scan flop takes its scan input
# and every macro enable is held low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The tester changes scan_in 200 to 500 ps after test_ph0_out rises and strobes
# scan_out 600 to 400 ps before it rises. Seen from the slice's own edge, the
# worst input is a chain on shift_ph1, which captures 1250 ps after that edge,
# and the worst output is one on shift_ph3, launched 1250 ps before the next:
#
#   scan_in    3750 + 500 + 100 (top wire)    4350 ps  (slice 622)
#   scan_out   5000 - 1250 + 600 + 100        4450 ps  (slice 522)
#
# Minimum delays are 0, which covers the chains on shift_ph0.

set_input_delay  {*}$outside -max 4350 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 4450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
