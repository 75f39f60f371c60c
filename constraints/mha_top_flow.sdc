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

# The test controls carry one input delay under each clock, and their hold is checked only
# against that clock's registers. Timed from one clock's delay into another clock's
# registers, they asked for about 500 ps of delay at every SE pin, a case that no mode
# has: the clocks are asynchronous, and both controls are static in function.
set clocks {core_clk head_clk_0 head_clk_1 head_clk_2 head_clk_3 cfg_clk}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch ne $capture} {
            set_false_path -hold -from [get_clocks $launch] -through [get_ports {scan_en test_mode}] \
                -to [get_clocks $capture]
        }
    }
}

# Slew at every pin, the heads' input pins among them
# The heads' timing views carry no transition limit, so the repairs left top wires into
# head pins that reach the heads' first cells with up to 1,135 ps of slew at SS, flat on
# the routed top of cb21c30 (run record 19). The design limit is the cells' own 320 ps.
set_max_transition 320 [current_design]
