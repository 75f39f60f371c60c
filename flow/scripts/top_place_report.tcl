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
# Paths that start or end at a head are counted apart, because a head view from a database
# without a clock tree gives its unbuffered clock net as the head's insertion delay.
proc at_head {path} {
    return [expr {[string match u_head* [get_full_name [get_property $path startpoint]]]
                  || [string match u_head* [get_full_name [get_property $path endpoint]]]}]
}

set report [open $::env(TOP_PATHS) w]
puts $report "mha_top after placement, functional mode, slow corner (SS, 0.63 V, 100 C), placement parasitics, ideal clocks"
puts $report ""
puts $report [format "%-12s %10s %12s %8s %10s %12s %8s" clock "WNS (ps)" "TNS (ps)" failing \
    "head WNS" "head TNS" failing]
foreach clock {core_clk head_clk_0 head_clk_1 head_clk_2 head_clk_3 cfg_clk} {
    set figures {own,worst 0.0 own,total 0.0 own,failing 0 head,worst 0.0 head,total 0.0 head,failing 0}
    foreach path [find_timing_paths -path_delay max -path_group $clock -slack_max 0 \
                      -group_path_count 200000 -endpoint_path_count 1] {
        set kind [expr {[at_head $path] ? "head" : "own"}]
        set slack [get_property $path slack]
        dict set figures $kind,worst [expr {min([dict get $figures $kind,worst], $slack)}]
        dict set figures $kind,total [expr {[dict get $figures $kind,total] + $slack}]
        dict incr figures $kind,failing
    }
    puts $report [format "%-12s %10.1f %12.1f %8d %10.1f %12.1f %8d" $clock \
        [dict get $figures own,worst] [dict get $figures own,total] [dict get $figures own,failing] \
        [dict get $figures head,worst] [dict get $figures head,total] [dict get $figures head,failing]]
}
puts $report ""
close $report

# Worst paths
sta::redirect_file_append_begin $::env(TOP_PATHS)
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap} -digits 1
report_checks -path_delay max -path_group head_clk_0 -fields {fanout cap} -digits 1
sta::redirect_file_end
