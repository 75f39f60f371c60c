# mha_top shift exceptions that scripts/shift_exceptions.tcl must refuse, one fault each

# a scan port, which the tester captures
set_false_path -hold -to [get_ports {scan_out[2]}]

# a functional output outside the head links
set_false_path -hold -to [get_ports reg_ack]

# a scan link into SI
set_false_path -hold -to [get_pins {u_reg_port.access_addr[0]*/SI}]

# removal at a reset synchronizer
set_false_path -hold -to [get_pins u_cfg_reset.meta*/RESETN]

# a non-scan flop whose output reaches asynchronous resets
set_false_path -hold -to [get_pins u_cfg_reset.released*/D]

# setup cut as well as hold at a pin
set_false_path -to [get_pins {u_reg_port.access_addr[1]*/D}]

# setup alone at a link output
set_false_path -setup -to [get_ports h0_s2m_drs_valid]

# an exception that is no false path
set_multicycle_path -hold 1 -to [get_pins {u_reg_port.access_write*/D}]

# scan_en low, so the access registers would capture D
set_case_analysis 0 [get_ports scan_en]
