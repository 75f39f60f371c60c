# mha_top in the flow: the functional mode with the test controls left free

source $::env(CONSTRAINTS_DIR)/mha_top_func.sdc

# The flow closes one mode. With scan_en and test_mode free, the shift paths through
# the scan inputs and the reset bypass also get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
