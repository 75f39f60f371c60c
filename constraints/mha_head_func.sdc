# mha_head functional mode

# Scan and test mode off
# In normal operation the clock gates follow their enables and each domain runs from its
# synchronized reset.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Clocks, boundary and crossings, as the flow uses them
source constraints/mha_head_flow.sdc
