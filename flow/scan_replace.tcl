# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the enable
set scan_en [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin
# Every flop of the netlist is a DFFHQN, whose QN matches the SDFH output. The twin is made under the
# same name with the same drive and Vt. SI loops back to the flop's own QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name {SDFH\1} twin_name] } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    utl::error FLW 901 "scan_replace: no scan twin $twin_name for [$inst getName]"
  }
  set inst_name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $output
  incr swapped
}

# Refuse flops without a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]] } {
    utl::error FLW 902 "scan_replace: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan_replace: $swapped flops swapped to scan flops"
