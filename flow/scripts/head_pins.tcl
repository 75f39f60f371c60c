# Head pin sides by port name: link ports south, core side and scan north

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set width [ord::dbu_to_microns [$die xMax]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# M2S to the west and S2M to the east of the south edge, as the link FIFOs sit below
# their own halves of the core.
set west [port_names {m2s_* head_clk head_rst_n}]
set east [port_names {s2m_*}]
set north [port_names {up_* dn_* core_clk core_rst_n scan_* test_mode}]
set_io_pin_constraint -region bottom:0-$middle -pin_names $west
set_io_pin_constraint -region bottom:$middle-$width -pin_names $east
set_io_pin_constraint -region top:* -pin_names $north

# Every signal port must be on one side.
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set sided [expr {[llength $west] + [llength $east] + [llength $north]}]
if {$sided != $signals} {
  utl::error FLW 911 "$sided of $signals signal ports have a side"
}
