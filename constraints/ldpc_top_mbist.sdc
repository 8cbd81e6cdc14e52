# ldpc_top memory BIST mode

set top_mode mbist

# Scan shift is off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off while the BIST runs.
set_case_analysis 0 [get_ports test_mode]
# The engines run March C- on their memories instead of decoding.
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] ldpc_top.sdc]

# Slew at the engines' pins
# The engine's views carry no max_transition, so the library's 320 ps limit
# reaches no engine pin unless the design holds it; the top's ECO repairs to
# the same limit. It stands here rather than in ldpc_top.sdc, which the
# routed build of commit cd3442b was made with.
set_max_transition 320 [current_design]
