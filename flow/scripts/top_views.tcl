# Top abstract and timing model for one corner

set corner $::env(VIEW_CORNER)
read_db $::env(TOP_ODB)
source [file join [file dirname [info script]] top_libraries.tcl]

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
