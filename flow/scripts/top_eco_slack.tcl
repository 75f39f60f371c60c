# Hold slack through each hold buffer of the routed top, in one mode and corner
# Writes one line per buffer: name, worst hold slack at its output in ps ("none" when
# no timed path passes), and the buffer's own fall delay in ps.

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)

read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] top_libraries.tcl]

# Parasitics come first, since the port budgets follow the built tree.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mha_top_$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

set out [open $::env(ECO_OUT) w]
set count 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  if {$slack eq "" || abs($slack) > 1e6} {
    set slack none
  } else {
    set slack [format %.1f $slack]
  }
  set delay none
  foreach arc [get_timing_edges -from [get_pins $name/A] -to $output] {
    set delay [format %.1f [lindex [get_property $arc delay_min_fall] 0]]
  }
  puts $out "$name $slack $delay"
  incr count
}
close $out
if {$count == 0} {
  error "top_eco_slack: no hold buffer in $::env(ECO_ODB)"
}
utl::info FLW 970 "$mode $corner: $count hold buffers written to $::env(ECO_OUT)"
