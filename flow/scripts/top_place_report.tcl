# Worst setup paths of the placed top at the slow corner

set platform /opt/orfs/flow/platforms/asap7
read_db $::env(TOP_ODB)
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib] 0]
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(HEAD_VIEWS)/mha_head_slow.lib
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Slack by clock
set report [open $::env(TOP_PATHS) w]
puts $report "mha_top after placement, functional mode, slow corner (SS, 0.63 V, 100 C), placement parasitics, ideal clocks"
puts $report ""
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {core_clk head_clk_0 head_clk_1 head_clk_2 head_clk_3 cfg_clk} {
    set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock] 0] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group $clock -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    puts $report [format "%-12s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
puts $report ""
close $report

# Worst paths
sta::redirect_file_append_begin $::env(TOP_PATHS)
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
sta::redirect_file_end
