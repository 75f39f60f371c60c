# mha_top scan shift mode

set_units -time ps -capacitance fF

# Test clock
# One 100 MHz tester clock drives every clock root, so the domains are timed as one.
set roots [get_ports {core_clk head_clk_0 head_clk_1 head_clk_2 head_clk_3 cfg_clk}]
create_clock -name test_clk -period 10000 $roots
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Test controls
# Shift holds scan_en high, which also forces every clock gate open through SE, and
# test_mode high, which hands each reset synchronizer's output to its reset port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {h*_m2s_* h*_s2m_* reg_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" mc*_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# Scan ports
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds them during shift; they keep the scan ports' 2 ns each way.
set functional_inputs [get_ports -filter "direction == input" {h*_m2s_* h*_s2m_* mc*_* reg_*}]
set functional_outputs [get_ports -filter "direction == output" {h*_m2s_* h*_s2m_* mc*_* reg_*}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Resets
# test_mode hands every reset to the tester, here and inside the heads, so in shift
# they are timed like any other tester input, as the heads' own shift SDC times them.
set resets [get_ports {core_rst_n head_rst_n_* cfg_rst_n}]
set_input_delay {*}$outside -max 2000 $resets
set_input_delay {*}$outside -min 0 $resets

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
