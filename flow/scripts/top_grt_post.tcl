# After global routing of mha_top

source [file join [file dirname [info script]] top_connect.tcl]

# Clock arrival on global-route parasitics (top_clock_report.tcl)
source [file join [file dirname [info script]] top_clock_report.tcl]
top_clock_arrivals
