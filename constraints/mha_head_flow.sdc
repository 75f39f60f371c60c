# mha_head clocks, boundary and crossings, with scan_en and test_mode left free

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name head_clk -period 2000 [get_ports head_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks head_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk head_clk}]

# Drivers and loads
# The timing views are written with undriven inputs (head_views set), because
# write_timing_model counts a port's driving cell into every arc from that port.
if {![info exists ::head_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The sign-off's design slew limit, which the kit's Liberty does not carry. Without it the
# rebuilt head ended 41 pins over 320 ps at SS, on its placement repair buffers.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Link ports, head_clk
# The interface counts the link budgets from the mean clock arrival at the heads' link
# registers, which are ours, and the top's port buffer and wire (50 ps) lie between its
# port and our pin. Its 800 ps each way then leave 850 ps outside our pins. Inputs are
# captured on the falling edge.
set link_clock [at_mean_arrival head_clk]
set link_inputs [get_ports {m2s_* s2m_*} -filter "direction == input"]
set link_outputs [get_ports {m2s_* s2m_*} -filter "direction == output"]
set_input_delay {*}$link_clock -max 850 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 850 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# Core-side ports, core_clk
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 750 [get_ports dn_*]
set_input_delay {*}$core_clock -min 0 [get_ports dn_*]
set_output_delay {*}$core_clock -max 750 [get_ports up_*]
set_output_delay {*}$core_clock -min 0 [get_ports up_*]

# Scan ports
# They sit on the north edge with the core side and take its split, 60% of their chain's
# clock period outside. scan_en and test_mode get no delay: the sign-off modes hold them
# constant, and the flow leaves them free only so that the scan paths get hold repair.
set_input_delay {*}$core_clock -max 750 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_clock -max 750 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1]}]
# The head_clk chains begin with the falling-edge capture flops, which leave half a
# period from scan_in, so those inputs get 500 ps outside instead of 1200.
set_input_delay {*}$link_clock -max 500 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$link_clock -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$link_clock -max 1200 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$link_clock -min 0 [get_ports {scan_out[2] scan_out[3]}]

# Resets
# Both are asserted asynchronously and released through synchronizers, so only a bound on
# their wire delay is kept.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n head_rst_n}]
# A reset edge is never sampled against a clock edge at the port, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n head_rst_n}]

# Crossings between core_clk and head_clk
# Gray pointers, reset handshakes and FIFO words cross through synchronizers. The bound
# keeps the bits of a pointer within one core_clk period of each other.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks head_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks head_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks head_clk]
set_false_path -hold -from [get_clocks head_clk] -to [get_clocks core_clk]
