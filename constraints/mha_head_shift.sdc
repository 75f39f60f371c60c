# mha_head scan shift

source /opt/signoff/sdc.tcl

# Scan and test mode on
# scan_en also opens every clock gate through SE, so every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Test clock
# One tester clock drives both roots, so paths between the core_clk and head_clk trees are
# ordinary single-clock paths here.
create_clock -name test_clk -period 10000 [get_ports {core_clk head_clk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tester ports
# test_mode hands both resets to the tester, so in shift they are timed like any other input.
set tester_clock [at_mean_arrival test_clk]
set tester_inputs [get_ports {m2s_* s2m_* dn_* scan_in* core_rst_n head_rst_n} -filter "direction == input"]
set_input_delay {*}$tester_clock -max 2000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 2000 [all_outputs]
set_output_delay {*}$tester_clock -min 0 [all_outputs]

# Synchronizers between core_clk and head_clk
# One tester clock makes every crossing of the head a single-clock path. The first stage of
# each two-flop synchronizer is no scan flop and reaches only D pins of scan flops and clock
# gate enables, held off while scan_en is high, and link outputs, whose receivers shift too.
# Nothing captures these paths in shift. scripts/shift_exceptions.tcl proves this.
set_false_path -hold -to [get_pins {*_sync*.meta*/D}]
