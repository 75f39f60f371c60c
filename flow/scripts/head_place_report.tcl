# Placed head at the slow corner: worst setup paths and a DEF for the picture

read_db $::env(HEAD_ODB)
foreach library $::env(HEAD_SLOW_LIBS) {
  read_liberty $library
}
read_sdc $::env(HEAD_SDC_PLACED)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc negative_slack {group} {
  set paths [find_timing_paths -path_group $group -path_delay max -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  return [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
    $group $worst $total [llength $paths]]
}

set report [open $::env(HEAD_PATHS) w]
puts $report "mha_head after detailed placement, slow corner (SS, 0.63 V, 100 C), placement parasitics\n"
foreach group {core_clk head_clk} {
  puts $report [negative_slack $group]
}
close $report

# Worst endpoints and paths
foreach group {core_clk head_clk} {
  report_checks -path_group $group -path_delay max -format end -group_path_count 5 \
    >> $::env(HEAD_PATHS)
  report_checks -path_group $group -path_delay max -fields {fanout} -digits 1 \
    >> $::env(HEAD_PATHS)
}
report_checks -path_group {path delay} -path_delay max -format end -group_path_count 3 \
  >> $::env(HEAD_PATHS)

write_def $::env(HEAD_DEF)
