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

# M7 pairs
# Any M7 wire wider than 0.032 um would cover a reserved track, so each supply takes the
# two free tracks between reserved ones at minimum width. A pair repeats every 10.752 um
# (56 tracks), with VDD and VSS half a period apart, so that every channel between heads
# holds both supplies. With a wider pitch, pdngen repairs a channel that lacks one by a
# stripe of its own, which lands on a reserved track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_pitch 10.752
set first_free [expr {0.080 + 0.192 * ceil(($core_x0 + 1.0 - 0.080) / 0.192)}]
foreach net {VDD VSS} start [list $first_free [expr {$first_free + $pair_pitch / 2}]] {
    add_pdn_stripe -grid top -layer M7 -nets [list $net $net] -width 0.032 -spacing 0.032 \
        -pitch $pair_pitch -offset [expr {$start - $core_x0}]
}

# V6 cuts at the default 34 nm spacing break the deck's 45 nm rule, so every M6-M7
# connection uses a 78 nm cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM macros
# Their rails are on M4, reached from the top's M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} \
    -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Heads
# A head's M6 straps are its power pins, joined from the M7 pairs that cross it.
define_pdn_grid -name head -macro -cells mha_head -voltage_domains CORE
add_pdn_connect -grid head -layers {M6 M7} -cut_pitch {0.078 0.078}
