# Pin sides of mha_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set middle [expr {($die_x0 + $die_x1) / 2}]

proc constrain {ports region} {
    if {[llength $ports] == 0} {
        error "top_pins: no ports for $region"
    }
    set names {}
    foreach port $ports {
        lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names -region $region
}

# Head links
# Each head's link ports, clock and reset sit on the south edge right below the head.
foreach head {0 1 2 3} {
    set box [[$block findInst u_head$head] getBBox]
    set x0 [expr {double([$box xMin]) / $dbu + 0.2}]
    set x1 [expr {double([$box xMax]) / $dbu - 0.2}]
    constrain [get_ports "h${head}_* head_clk_$head head_rst_n_$head"] bottom:$x0-$x1
}

# Memory controllers and the core clock
constrain [get_ports mc0_*] top:$die_x0-[expr {$middle - 3.0}]
constrain [get_ports {core_clk core_rst_n}] top:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]
constrain [get_ports mc1_*] top:[expr {$middle + 3.0}]-$die_x1

# Register port and test
constrain [get_ports {reg_* cfg_clk cfg_rst_n}] left:$die_y0-$die_y1
constrain [get_ports {scan_* test_mode}] left:$die_y0-$die_y1
