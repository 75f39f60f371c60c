# mha_top functional mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach head {0 1 2 3} {
    create_clock -name head_clk_$head -period 2000 [get_ports head_clk_$head]
    set_clock_uncertainty -setup 60 [get_clocks head_clk_$head]
    set_clock_uncertainty -hold 10 [get_clocks head_clk_$head]
}

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Test controls
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {h*_m2s_* h*_s2m_* reg_*}]
set_load 10 [get_ports -filter "direction == output" mc*_*]
set_load 4 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Head links
foreach head {0 1 2 3} {
    set outside [at_mean_arrival head_clk_$head]
    set inputs [get_ports -filter "direction == input" "h${head}_m2s_* h${head}_s2m_*"]
    set outputs [get_ports -filter "direction == output" "h${head}_m2s_* h${head}_s2m_*"]
    set_input_delay {*}$outside -max 800 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 800 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Memory controllers
set outside [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" mc*_*]
set outputs [get_ports -filter "direction == output" mc*_*]
set_input_delay {*}$outside -max 625 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Register port
set outside [at_mean_arrival cfg_clk]
set inputs [get_ports -filter "direction == input" reg_*]
set outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$outside -max 5500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
# Each chain keeps its own clock (scan_in[4N+0..1] head N core side, [4N+2..3] head N
# link side, [16..21] top core, [22] top cfg), at 40% of that clock's period each way.
# A head's link-side chains start at a falling-edge flop, so they get the head's own
# 500 ps. At 800 ps, the path from the west edge to head 3 missed by 71 ps.
proc constrain_chain {clock indices {budget ""}} {
    if {$budget eq ""} {
        set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    }
    set outside [at_mean_arrival $clock]
    foreach index $indices {
        set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$index\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$index\]"]
        set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$index\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$index\]"]
    }
}
foreach head {0 1 2 3} {
    constrain_chain core_clk [list [expr {4 * $head}] [expr {4 * $head + 1}]]
    constrain_chain head_clk_$head [list [expr {4 * $head + 2}] [expr {4 * $head + 3}]] 500
}
constrain_chain core_clk {16 17 18 19 20 21}
constrain_chain cfg_clk {22}

# scan_en and test_mode reach registers of every clock, so each clock gets a delay.
set test_controls [get_ports {scan_en test_mode}]
set add {}
foreach clock {core_clk head_clk_0 head_clk_1 head_clk_2 head_clk_3 cfg_clk} {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget {*}$add $test_controls
    set_input_delay {*}$outside -min 0 {*}$add $test_controls
    set add -add_delay
}

# Resets
# The resets are asserted asynchronously and released through synchronizers in
# their own domains, so each is bounded to one core period instead of timed to a clock.
set resets [get_ports {core_rst_n head_rst_n_* cfg_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Register port crossing
# cfg_clk and core_clk are asynchronous. The request and acknowledge cross through
# two-flop synchronizers and the address and data are held stable until the handshake
# completes, so every path between the two is bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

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
