# Plain flops to scan flops, rising and falling edge

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SI is tied back to the flop's own QN until the chains are stitched after placement,
# so that no scan input floats in the meantime.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for $master_name"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Checks
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF?Q* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 902 "$plain flops without a scan twin are left (DFFHQx4 and DFFLQx4 must be in DONT_USE_CELLS)"
}
utl::info FLW 903 "Swapped $swapped flops to scan flops"
