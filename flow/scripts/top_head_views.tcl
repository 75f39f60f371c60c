# Head abstract and timing model for one corner, from the head's placed database

set corner $::env(VIEW_CORNER)
set platform /opt/orfs/flow/platforms/asap7
set flavor [dict get {slow SS fast FF typical TT} $corner]

read_db $::env(HEAD_ODB)
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${flavor}_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${flavor}_nldm_*.lib] 0]
}
read_sdc $::env(HEAD_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# write_timing_model puts an input's driving cell into every arc from it, the clock's
# too, so the model is written with ideal drivers.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mha_head_$corner $::env(VIEW_DIR)/mha_head_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mha_head.lef
}
