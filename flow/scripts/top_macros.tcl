# Heads and SRAM macros of mha_top, found by master and instance path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_y0 [expr {double([[$block getDieArea] yMin]) / $dbu}]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc expect {what names count} {
    if {[llength $names] != $count} {
        error "top_macros: expected $count $what, found [llength $names]: $names"
    }
}

# place_macro snaps the origin to the grid of the macro's pin tracks, which can put a
# macro that is flush with a core edge a few nm outside it. We move the request inward
# by the overshoot until the snapped box lies inside the core. A placed macro is taken
# for an overlap with itself (MPL-0041), so every attempt starts from an unplaced one.
proc place {name x y orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [$block findInst $name]
    set dbu [$block getDbUnitsPerMicron]
    for {set attempt 0} {$attempt < 20} {incr attempt} {
        $inst setPlacementStatus NONE
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set step_x [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
        set step_y [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
        if {$step_x == 0 && $step_y == 0} {
            break
        }
        set x [expr {$x + double($step_x) / $dbu}]
        set y [expr {$y + double($step_y) / $dbu}]
    }
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set edges [lmap edge $edges {expr {double($edge) / $dbu}}]
    if {$step_x != 0 || $step_y != 0} {
        error "top_macros: $name stays outside the core at $edges"
    }
    $inst setPlacementStatus FIRM
    puts [format "top_macros: %-48s %-5s %8.3f %8.3f %8.3f %8.3f" $name $orientation {*}$edges]
    return [lindex $edges 3]
}

# Heads
# A row along the south edge, 4 um above the die edge, so that one band of port
# buffers fits under each head. place_macro snaps to a 0.144 um grid, so each head is
# placed from the last one's real edge with a channel of 11.8 um, which the snap
# widens by up to 0.144 um (12.001 um with 11.9 on the head of commit 9e0145e).
set heads [instances_of mha_head]
expect "heads" $heads 4
lassign [size_of mha_head] head_width head_height
set channel 11.8
set row_width [expr {4 * $head_width + 3 * $channel}]
set head_x [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}]
set head_y [expr {$die_y0 + 4.0}]
if {$head_x - $core_x0 < 14.0} {
    error "top_macros: the head row ($row_width um) leaves [expr {$head_x - $core_x0}] um at the core's side edges, under 14 um"
}
set channel_edges {}
foreach name {u_head0 u_head1 u_head2 u_head3} {
    if {$name ni $heads} {
        error "top_macros: no head instance $name among $heads"
    }
    place $name $head_x $head_y R0
    set box [[$block findInst $name] getBBox]
    lappend channel_edges [$box xMin] [$box xMax]
    set head_x [expr {double([$box xMax]) / $dbu + $channel}]
}
set strip_y0 [expr {double([$box yMax]) / $dbu}]
foreach {x0 x1} [lrange $channel_edges 1 end-1] {
    if {$x1 - $x0 > round(12.0 * $dbu)} {
        error "top_macros: a head channel is [expr {double($x1 - $x0) / $dbu}] um wide, over 12 um"
    }
}

# The channels between heads carry top wiring only.
foreach {x0 x1} [lrange $channel_edges 1 end-1] {
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# Write buffer banks
# Each bank is a mirrored pair at one end of the north edge, flush with the core corner,
# with both pin edges facing a 24 um channel that holds the bank's read and write registers.
set buffers [instances_of fakeram7_64x256]
expect "write buffer macros" $buffers 4
lassign [size_of fakeram7_64x256] ram_width ram_height
set bank_channel 24.0
set bank_width [expr {2 * $ram_width + $bank_channel}]
set ram_y [expr {$core_y1 - $ram_height}]
foreach {west east} $buffers bank_x [list $core_x0 [expr {$core_x1 - $bank_width}]] {
    place $west $bank_x $ram_y MY
    place $east [expr {$bank_x + $ram_width + $bank_channel}] $ram_y R0
}

# Hazard and sharer regfiles
# One row of four mirrored pairs, flush with the core's top edge and centred over the
# request pipeline, each pair's pin edges facing a channel that holds its read and write
# registers. A regfile blocks M1 to M4, so an upright column leaves only M6 to the
# traffic that crosses it from east to west. Four columns of two at full strip height
# overflowed global routing over the columns, with or without a passage through them,
# so the row now leaves the 92 um of the strip below it free for that traffic.
set hazards [instances_of fakeregfile_64x64]
expect "hazard macros" $hazards 4
set sharers {}
set headers {}
foreach name [instances_of fakeregfile_128x64] {
    if {[string match *pipe* $name]} {
        lappend sharers $name
    } else {
        lappend headers $name
    }
}
expect "sharer macros" $sharers 4
expect "header macros" $headers 2
lassign [size_of fakeregfile_64x64] regfile_width hazard_height
lassign [size_of fakeregfile_128x64] regfile_width sharer_height

set pair_channel 10.0
set pair_width [expr {2 * $regfile_width + $pair_channel}]
set x [expr {($core_x0 + $core_x1) / 2 - 2 * $pair_width}]
set pairs [list \
    [lrange $sharers 0 1] $sharer_height \
    [lrange $hazards 0 1] $hazard_height \
    [lrange $hazards 2 3] $hazard_height \
    [lrange $sharers 2 3] $sharer_height]
foreach {pair height} $pairs {
    lassign $pair west east
    place $west $x [expr {$core_y1 - $height}] MY
    place $east [expr {$x + $regfile_width + $pair_channel}] [expr {$core_y1 - $height}] R0
    set x [expr {$x + $pair_width}]
}

# Header store
# One copy beside each MC's request logic, between its bank and the centre, pins facing
# the MC logic. It stands 14.5 um below the north edge, so that the snap to the row grid
# keeps it at least 14 um away.
lassign $headers header_west header_east
set header_y [expr {$core_y1 - 14.5 - $sharer_height}]
place $header_west [expr {$core_x0 + $bank_width + 14.0}] $header_y MY
place $header_east [expr {$core_x1 - $bank_width - 14.0 - $regfile_width}] $header_y R0
