# Head abstract and timing model for one corner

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

# Routed head: propagated clocks and extracted parasitics. A head with its tree but
# not yet routed (HEAD_TREE=1) gets propagated clocks on placement estimates. The constraints are read
# with undriven inputs, because write_timing_model counts a driving cell into every
# arc from its port (set_drive 0 does not remove one). The placed head's constraints,
# written by the flow, set one on every input, the clocks included, so set_driving_cell
# is skipped while any of them is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
if {[info exists ::env(HEAD_SPEF)] && $::env(HEAD_SPEF) ne ""} {
    set ::clock_tree_built 1
    set ::head_views 1
    read_sdc $::env(HEAD_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(HEAD_SPEF)
} elseif {[info exists ::env(HEAD_TREE)] && $::env(HEAD_TREE)} {
    set ::clock_tree_built 1
    set ::head_views 1
    read_sdc $::env(HEAD_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_sdc $::env(HEAD_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mha_head_$corner $::env(VIEW_DIR)/mha_head_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mha_head.lef
}
