# After global routing of mha_top

source [file join [file dirname [info script]] top_connect.tcl]

# The clock nets' guides from their own routes (top_clock_route.tcl)
top_clock_guides_save $::env(RESULTS_DIR)/5_1_grt_routes.segs
file delete $::env(RESULTS_DIR)/5_1_grt_routes.segs

# Clock arrival on global-route parasitics (top_clock_report.tcl)
source [file join [file dirname [info script]] top_clock_report.tcl]
top_clock_arrivals
