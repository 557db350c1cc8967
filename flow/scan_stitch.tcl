# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set clock_chains 15

# Trace a clock pin back to its port
# The walk passes clock gates (CLK to GCLK), buffers and inverters.
proc clock_port { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } { return "" }
  }
  return ""
}

# Tell flops that must not end a chain
# These are flops whose output feeds a clock gate or a port, and flops whose data cone starts at an
# input port or at a flop of the other clock, such as the first stage of a crossing.
proc odd_end { inst domain } {
  set output [[$inst findITerm QN] getNet]
  foreach bterm [$output getBTerms] { return 1 }
  foreach iterm [$output getITerms] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } { return 1 }
  }
  set front [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  set visits 0
  while { [llength $front] && $visits < 2000 } {
    set front [lassign $front net]
    if { $net eq "NULL" || [dict exists $seen [$net getId]] } { continue }
    dict set seen [$net getId] 1
    incr visits
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return 1 }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set driver [$iterm getInst]
      set name [$driver getName]
      if { [info exists ::flop_domain($name)] } {
        if { $::flop_domain($name) ne $domain } { return 1 }
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] } { lappend front [$input getNet] }
      }
    }
  }
  return 0
}

# Order flops for short wires
# Each group runs north along its west half and back south along its east half, in bands of
# 2.16 um whose x order alternates, so that both ends of the chain lie at the south edge.
proc snake { flops } {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr { [llength $placed] / 2 }]
  set band [ord::microns_to_dbu 2.16]
  set order {}
  foreach part [list [lrange $placed 0 [expr { $half - 1 }]] [lrange $placed $half end]] \
          direction {increasing decreasing} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr { [lindex $item 2] / $band }] $item
    }
    set flip 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set items [lsort -integer -index 1 [dict get $rows $row]]
      if { $flip } { set items [lreverse $items] }
      foreach item $items { lappend order [lindex $item 0] }
      set flip [expr { !$flip }]
    }
  }
  return $order
}

# Sort the scan flops by clock
array unset ::flop_domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { $port ni {clk axi_clk} } {
    utl::error FLW 930 "scan_stitch: [$inst getName] is clocked from '$port', not clk or axi_clk"
  }
  set ::flop_domain([$inst getName]) $port
  dict lappend domains $port $inst
}

# Cut the clk flops into columns of equal count
set chains {}
set clk_flops {}
foreach inst [dict get $domains clk] {
  lappend clk_flops [list $inst [lindex [$inst getLocation] 0]]
}
set clk_flops [lsort -integer -index 1 $clk_flops]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr { $chain * $count / $clock_chains }]
  set last [expr { ($chain + 1) * $count / $clock_chains - 1 }]
  set members {}
  foreach item [lrange $clk_flops $first $last] { lappend members [lindex $item 0] }
  lappend chains [list clk [snake $members]]
}
lappend chains [list axi_clk [snake [dict get $domains axi_clk]]]

# Move an odd last flop away from the end
set index 0
foreach entry $chains {
  lassign $entry domain order
  set end [expr { [llength $order] - 1 }]
  for {set candidate $end} {$candidate >= 0} {incr candidate -1} {
    if { ![odd_end [lindex $order $candidate] $domain] } { break }
  }
  if { $candidate < 0 } {
    utl::error FLW 931 "scan_stitch: chain $index has no flop that may end it"
  }
  if { $candidate != $end } {
    set keep [lindex $order $candidate]
    set order [lreplace $order $candidate $candidate]
    lappend order $keep
    lset chains $index [list $domain $order]
  }
  incr index
}

# Drive a scan output from a flop
# The RTL ties each scan output low, so the tie cell gives way to a buffer, or a port buffer that
# the flow has added is fed from the flop instead of the tie.
proc drive_port { port source_net near } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm }
  }
  if { $driver eq "" } {
    utl::error FLW 932 "scan_stitch: $port has no driver"
  }
  set inst [$driver getInst]
  set type [[$inst getMaster] getType]
  if { [regexp {^BUF} [[$inst getMaster] getName]] } {
    set input [$inst getFirstInput]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source_net
    set rest [$tie_net getITerms]
    if { [llength $rest] == 1 && [string match CORE_TIE* [[[[lindex $rest 0] getInst] getMaster] getType]] } {
      odb::dbInst_destroy [[lindex $rest 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    return
  }
  if { ![string match CORE_TIE* $type] } {
    utl::error FLW 933 "scan_stitch: $port is driven by [$inst getName], not a tie cell"
  }
  odb::dbInst_destroy $inst
  set name [string trim [regsub -all {[^A-Za-z0-9]+} $port _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch scan_in[n] to chain n to scan_out[n]
set index 0
foreach entry $chains {
  lassign $entry domain order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port "scan_out\[$index\]" $previous [lindex $order end]
  puts [format "scan_stitch: chain %2d %-7s %5d flops" $index $domain [llength $order]]
  incr index
}
