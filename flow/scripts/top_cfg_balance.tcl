# Delay at the root of cfg_clk, after the tree of mha_top

# In shift one test clock drives every root, so the register port's cfg_clk flops launch
# into core_clk flops with the difference of the two trees as hold. The cfg_clk tree is
# small and came out about 490 ps ahead of core_clk, which the sign-off read as 400 ps
# of shift hold on the routed top. Delay buffers at the root bring the cfg_clk registers'
# mean to the core_clk registers' mean. In function the clocks are asynchronous, and the
# register port's budgets count from the mean arrival, so only shift sees the change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set load_pins [get_pins -of_objects [get_nets cfg_clk] -filter "direction == input"]
set first_load [$block findInst [get_full_name [get_cells -of_objects [lindex $load_pins 0]]]]
lassign [$first_load getLocation] root_x root_y

set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
set start $cfg_mean
set added 0
# One buffer adds about 20 ps, so the mean is left within 15 ps of its aim.
while {$core_mean - $cfg_mean > 15.0 && $added < 60} {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $load_pins \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
        -buffer_name cfg_clk_delay_$added -net_name cfg_clk_delay_$added
    incr added
    if {$added % 4 == 0 || $core_mean - $cfg_mean < 100.0} {
        estimate_parasitics -placement
        set cfg_mean [mean_clock_arrival cfg_clk slow]
    }
}
estimate_parasitics -placement
set cfg_mean [mean_clock_arrival cfg_clk slow]
utl::info FLW 936 [format "cfg_clk: %d delay buffers at the root, registers' mean from %.1f to %.1f ps against core_clk's %.1f ps" \
    $added $start $cfg_mean $core_mean]
