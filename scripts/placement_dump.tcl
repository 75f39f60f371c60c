# Placed instances by unit, for the layout picture (ODB and OUT in the environment)
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE_WELLTAP" $type] || [string match "*SPACER*" $type] || [string match "ENDCAP*" $type]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set group "macro"
  } elseif {[regexp {^\\?([A-Za-z]\w*?)(\.|\\?\[|$)} [$inst getName] -> unit] && [string match "u_*" $unit]} {
    set group $unit
  } elseif {[string match "*clkbuf*" [$inst getName]] || [string match "*CKINV*" [$master getName]]} {
    set group "clock"
  } else {
    set group "logic"
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
