# Clock buffers of mha_top moved to their loads before detailed routing
#
# On tree 2 at global route (commit 1ad8d25), two of the tree builder's buffers above the
# u_mc_port1 leaves stood 45 um west of their 12 and 16 leaf buffers, which then saw 187
# and 223 ps of slew at the slow corner, and their registers, port registers among them,
# were the top's latest (597.8 ps against a mean of 521.6 ps). Each SRAM's clock buffer
# stood beside its register leaf, up to 28 um from the macro's clock pins, which saw up
# to 157 ps. The plan's tree puts port registers near the mean arrival, and clock pins
# want sharp edges (the sign-off's clocks check reads 60 ps at typical in this kit).
#
# Each buffer that drives a clock net whose worst load slew at the slow corner exceeds
# CLOCK_MOVE_SLEW ps, and whose loads' centre lies more than CLOCK_MOVE_DISTANCE um from
# its output, moves to that centre. A clock port that reaches only a hardened block's pin
# (head_clk_N) gets a CLOCK_ROOT_CELL beside the port, so that the block's pin is driven
# by a buffer of the top and not by the port's wire. Only the new and moved cells are
# legalized, and only their nets are routed again (incremental global routing). The
# arrivals are reported before and after on global-route parasitics.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The kit's Liberty gives times in ps, and so does the timer.
set slew_limit $::env(CLOCK_MOVE_SLEW)
set distance_limit $::env(CLOCK_MOVE_DISTANCE)

source [file join [file dirname [info script]] top_clock_report.tcl]

# The global router's settings of the stage before (top_grt_pre.tcl), for the
# incremental route below.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
top_clock_arrivals

source [file join [file dirname [info script]] top_clock_far.tcl]
set moves [far_clock_buffers $slew_limit $distance_limit]

# Clock ports that reach only hardened blocks' pins
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set blocks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            lappend blocks $iterm
        } else {
            incr others
        }
    }
    if {[llength $blocks] > 0 && $others == 0} {
        lappend ports [list $bterm $blocks]
    }
}

# The step is for a few far-off buffers; many would mean a wrong unit or limit.
if {[llength $moves] > 40} {
    utl::error FLW 948 "[llength $moves] clock buffers qualify for a move, more than the 40 that this step allows"
}

global_route -start_incremental

set moved [move_clock_buffers $moves]

# The buffers are made in the database: insert_buffer stops in the placer's
# legalization (SIGFPE in pointOffMacro) in this stage.
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
set added 0
foreach port $ports {
    lassign $port bterm blocks
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ base
    # The net takes a name apart from its buffer's: the sign-off's parasitics check reads
    # the driver of a net named like an instance as unannotated.
    set buffer [odb::dbInst_create $block $root_master portbuf_$base]
    set net [odb::dbNet_create $block ${base}_buffered]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $blocks {
        $iterm connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    incr added
    utl::info FLW 945 "[$bterm getName]: $::env(CLOCK_ROOT_CELL) [$buffer getName] beside the port for [llength $blocks] block pins"
}
utl::info FLW 946 "[llength $moves] clock buffers moved to their loads, $added port buffers"

# Legal places for the moved and new cells only
if {[llength $moved] > 0} {
    legalize_only $moved
    source [file join [file dirname [info script]] top_connect.tcl]
}

global_route -end_incremental {*}$::env(GLOBAL_ROUTE_INCREMENTAL_ARGS)

estimate_parasitics -global_routing
top_clock_arrivals
foreach move $moves {
    lassign $move inst net
    lassign [clock_net_loads $net] worst
    utl::info FLW 947 [format "%s: %.1f ps of slew at its loads after the move" [$inst getName] $worst]
}
