# Standard cells, SRAM macros and the head's timing model at one corner ($corner)

set platform $::env(FLOW_HOME)/platforms/asap7
set flavor [dict get {slow SS fast FF typical TT} $corner]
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
