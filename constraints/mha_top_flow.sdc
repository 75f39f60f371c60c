# mha_top in the flow: the functional mode with the test controls left free

source $::env(CONSTRAINTS_DIR)/mha_top_func.sdc

# The flow closes one mode. With scan_en and test_mode free, the shift paths through
# the scan inputs and the reset bypass also get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Left free, the two controls would be timed for setup against every clock and across
# the register crossing, which no mode does: they are held at 0 in function and have the
# whole 10 ns test clock in shift. Only their hold is kept.
set_false_path -setup -from [get_ports {scan_en test_mode}]
