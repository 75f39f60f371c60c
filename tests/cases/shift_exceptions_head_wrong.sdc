# mha_head shift exceptions that scripts/shift_exceptions.tcl must refuse, one fault each

# a scan port, which the tester captures
set_false_path -hold -to [get_ports {scan_out[1]}]

# an upstream output, which the top captures
set_false_path -hold -to [get_ports up_req_valid]

# a scan link into SI
set_false_path -hold -to [get_pins {u_rwd_fifo.wr_bin[0]*/SI}]

# removal at a synchronizer's first stage
set_false_path -hold -to [get_pins {u_rwd_fifo.u_sync_to_rd.meta[0]*/RESETN}]

# a reset synchronizer's first stage, whose output reaches asynchronous resets
set_false_path -hold -to [get_pins u_core_reset.meta*/D]

# setup cut as well as hold at a pin
set_false_path -to [get_pins {u_rwd_fifo.u_sync_to_wr.meta[0]*/D}]

# an exception that is no false path
set_multicycle_path -hold 1 -to [get_pins {u_rwd_fifo.u_sync_to_wr.meta[1]*/D}]

# scan_en low, so the scan flops behind the first stages would capture D
set_case_analysis 0 [get_ports scan_en]
