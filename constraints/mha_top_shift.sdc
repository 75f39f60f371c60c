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

# Head link outputs
# They leave on head_clk, up to 330 ps before the mean arrival of the top's registers, and
# in shift no flop captures them, because the chip's link controllers shift as well
# (integration notes, Scan shift). Setup goes with hold, since a port timed for setup
# keeps its hold check. scripts/shift_exceptions.tcl proves that each is driven by a
# head's link pin.
set_false_path -to [get_ports -filter "direction == output" {h*_m2s_* h*_s2m_*}]

# Resets
# test_mode hands every reset to the tester, here and inside the heads, so in shift
# they are timed like any other tester input, as the heads' own shift SDC times them.
set resets [get_ports {core_rst_n head_rst_n_* cfg_rst_n}]
set_input_delay {*}$outside -max 2000 $resets
set_input_delay {*}$outside -min 0 $resets

# Register port crossing
# Under one test clock the register port's cfg_clk to core_clk paths become single-clock
# paths, and in shift none of them is captured. The synchronizers' first stages are no scan
# flops and reach only D pins of scan flops, which take SI while scan_en is high.
# scripts/shift_exceptions.tcl proves this on the netlist.
set_false_path -hold -to [get_pins {u_reg_port.u_request_sync.meta*/D u_reg_port.u_ack_sync.meta*/D u_cfg_running_sync.meta*/D}]

set held_request [get_cells {u_reg_port.request_write* u_reg_port.request_addr* u_reg_port.request_wdata*}]
set access_inputs [get_pins {u_reg_port.access_write*/D u_reg_port.access_addr*/D u_reg_port.access_wdata*/D}]
# The access registers load the held request in Idle only. In shift scan_en holds them on SI,
# so the held request reaches no flop that captures it.
set_false_path -hold -from $held_request -to $access_inputs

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
