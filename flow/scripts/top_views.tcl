# Top abstract and timing model for one corner

set corner $::env(VIEW_CORNER)
set platform /opt/orfs/flow/platforms/asap7
set flavor [dict get {slow SS fast FF typical TT} $corner]

read_db $::env(TOP_ODB)
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${flavor}_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${flavor}_nldm_*.lib] 0]
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(HEAD_VIEWS)/mha_head_$corner.lib

# Constraints on the built tree, without the ports' driving cells
# write_timing_model counts a driving cell into every arc from its port, so set_driving_cell
# is skipped while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mha_top_$corner $::env(VIEW_DIR)/mha_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mha_top.lef
}
