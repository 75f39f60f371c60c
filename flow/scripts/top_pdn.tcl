# Power grid of mha_top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.5

# M7 stripes
# Any M7 wire wider than 0.032 um would cover a reserved track, so each supply runs in
# single minimum-width stripes on free tracks, one every 5.376 um (28 track groups), with
# VDD and VSS half a period apart, so that every channel between heads holds both
# supplies. Two stripes never stand on the two free tracks of one group: their V6 cuts
# at each M6 crossing would be 32 nm apart, against the deck's 45 nm.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set stripe_pitch 5.376
set first_free [expr {0.080 + 0.192 * ceil(($core_x0 + 1.0 - 0.080) / 0.192)}]
set stripe_starts [dict create VDD $first_free VSS [expr {$first_free + $stripe_pitch / 2}]]
dict for {net start} $stripe_starts {
    add_pdn_stripe -grid top -layer M7 -nets $net -width 0.032 -pitch $stripe_pitch \
        -offset [expr {$start - $core_x0}]
}

# Regfile feeds
# A regfile (8.36 um) is wider than the stripe pitch, but the middle half of some has no
# stripe of one supply, and draws that supply along up to 5 um of M6, which gave the
# top's worst drop. Each of those gets one more stripe of that supply on the free track
# group nearest its centre that no stripe takes.
proc free_group {x} {
    return [expr {round(($x - 0.080) / 0.192)}]
}

foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set centre [expr {($left + $right) / 2}]
    set quarter [expr {($right - $left) / 4}]
    set taken {}
    dict for {net start} $stripe_starts {
        for {set x [expr {$start + $stripe_pitch * floor(($left - $start) / $stripe_pitch)}]} \
            {$x < $right + $stripe_pitch} {set x [expr {$x + $stripe_pitch}]} {
            lappend taken [free_group $x]
        }
    }
    dict for {net start} $stripe_starts {
        set first [expr {$start + $stripe_pitch * ceil(($left + $quarter - $start) / $stripe_pitch)}]
        if {$first < $right - $quarter} {
            continue
        }
        set group [free_group $centre]
        while {$group in $taken} {
            incr group
        }
        lappend taken $group
        add_pdn_stripe -grid top -layer M7 -nets $net -width 0.032 -pitch $stripe_pitch \
            -offset [expr {0.080 + 0.192 * $group - $core_x0}] -number_of_straps 1
    }
}

# Row ends beside the header copies
# Rows stop 2 um short of a macro's sides, and the top's M5 pitch can leave the last
# 5 um of a row there on M1/M2 alone. Beside the header copies that gave the worst drop
# of the top's own cells, so each of their sides gets an M5 pair just outside the row halo.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [string match *pipe* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    foreach centre [list [expr {$left - 2.302}] [expr {$right + 2.11}]] {
        add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
            -offset [expr {$centre - $core_x0}] -number_of_straps 1
    }
}

# V6 cuts at the default 34 nm spacing break the deck's 45 nm rule, so every M6-M7
# connection uses a 78 nm cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Write buffer macros
# Their rails are on M4, reached from the top's M5 straps. Rows come within 0.5 um of a
# macro's top and bottom edges, so the halo covers only its sides, or those rows would
# lose every M2-M5 via under the macro.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {2 0 2 0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Regfiles
# Each regfile gets three M5 pairs of its own, 2.7 um apart from 1.45 um inside its left
# edge in either orientation, in place of the one or two top straps that cross it. The
# halo is zero because mirrored pairs abut, and pdngen drops a strap that lies in a
# neighbour's halo.
define_pdn_grid -name regfile -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.45
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# Heads
# A head's M6 straps are its power pins, joined from the M7 pairs that cross it.
define_pdn_grid -name head -macro -cells mha_head -voltage_domains CORE
add_pdn_connect -grid head -layers {M6 M7} -cut_pitch {0.078 0.078}
