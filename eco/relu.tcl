# ReLU ECO on the Vt recovery database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RELU_START_DB)
set relu_dir $::env(RELU_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)

# Start incremental global routing ahead of the edits, so that the router sees each change
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
global_route -start_incremental

# Cells and nets of the ECO, by cause
set added_cells {}
set net_causes [dict create]
set new_nets {}

proc note_net { net cause } {
  if { ![dict exists $::net_causes [$net getName]] } {
    dict set ::net_causes [$net getName] $cause
  }
}

proc new_cell { master_name name cause } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "relu_eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added_cells [list $inst $cause]
  return $inst
}

proc new_net { name cause } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  note_net $net $cause
  return $net
}

# Connect a pin, noting the net that it leaves and the one that it joins
proc connect { inst pin net cause } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "relu_eco: [[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    note_net $old $cause
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net $cause
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "relu_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The RVT twin of a master
proc rvt { master_name } {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master_name {_ASAP7_75t_R}]
}

# Find registers by the names that synthesis gives them
set registers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    dict set registers [$inst getName] $inst
  }
}

proc find_register { name } {
  set found {}
  dict for { key inst } $::registers {
    if { [string first $name [string map {\\ {}} $key]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "relu_eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

# The net that an input port's buffer drives
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "relu_eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Copy the gates between a register's own sources and its D pin
# net_map holds each source net of a STRIDE2 register with its RELU twin. A gate is copied when one of
# its inputs reaches such a net, and shared otherwise, so the copy reads the same write enables,
# snapshot enable and start event as its counterpart, through the same buffers.
set net_map [dict create]
set copy_count 0

proc twin_net { net } {
  set name [$net getName]
  if { [dict exists $::net_map $name] } {
    return [dict get $::net_map $name]
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] } {
    dict set ::net_map $name $net
    return $net
  }
  set gate [$driver getInst]
  set inputs {}
  set changed 0
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set twin [twin_net [$iterm getNet]]
    if { $twin ne [$iterm getNet] } {
      set changed 1
    }
    lappend inputs [[$iterm getMTerm] getName] $twin
  }
  if { !$changed } {
    dict set ::net_map $name $net
    return $net
  }
  incr ::copy_count
  set copy [new_cell [rvt [[$gate getMaster] getName]] "eco_relu_copy_$::copy_count" copy]
  dict set ::copy_of $copy $gate
  foreach { pin twin } $inputs {
    connect $copy $pin $twin copy
  }
  set out [new_net "eco_relu_copy_${::copy_count}_out" copy]
  connect $copy [[$driver getMTerm] getName] $out copy
  dict set ::net_map $name $out
  return $out
}

# Registers: RELU beside each STRIDE2 register
# Each new register joins its counterpart's clock net, so it sees the same gate enable and arrival,
# and its scan enable. It is stitched into the counterpart's chain just ahead of it.
# The new registers take their counterparts' names with STRIDE2 read as RELU, and bit 8 as bit 9
set counterparts {slave.write_data[8]$ slave.stride2$ slave.snap_stride2$ job.cfg_stride2$}
set register_pairs {}
foreach counterpart_name $counterparts {
  set counterpart [find_register $counterpart_name]
  set name [string map {stride2 relu {write_data\[8\]} {write_data\[9\]}} [$counterpart getName]]
  set register [new_cell SDFHx1_ASAP7_75t_R $name register]
  dict set registers $name $register
  connect $register CLK [pin_net $counterpart CLK] register
  connect $register SE [pin_net $counterpart SE] register
  connect $register SI [pin_net $counterpart SI] scan
  set output [new_net "eco_relu_[regsub -all {[^A-Za-z0-9]+} [lindex [split $name $] 0] _]_qn" register]
  connect $register QN $output register
  connect $counterpart SI $output scan
  dict set net_map [[pin_net $counterpart QN] getName] $output
  lappend register_pairs [list $counterpart $register]
}
dict set net_map axil_wdata\[8\] [[$block findBTerm axil_wdata\[9\]] getNet]

# Connect each register's D pin to the copy of its counterpart's cone
set copy_of [dict create]
foreach pair $register_pairs {
  lassign $pair counterpart register
  connect $register D [twin_net [pin_net $counterpart D]] register
}
puts "relu_eco: copied $copy_count gates of the STRIDE2 registers' cones"

# Read-back of CONFIG bit 9 and the ID's version 2
# A read takes axil_rdata at the edge where arvalid and arready are high. Each bit's present D is kept
# and corrected: bit 9 adds the ID word and RELU under the CONFIG word, and bit 8 drops the ID word.
proc address_net { bit } {
  return [port_net "axil_araddr\[$bit\]"]
}
proc read_gate { master name inputs } {
  set gate [new_cell $master $name read]
  set out [new_net "${name}_out" read]
  foreach { pin net } $inputs {
    connect $gate $pin $net read
  }
  connect $gate Y $out read
  return $out
}
set arready [find_register {slave.axil_arready$}]
set rdata8 [find_register {slave.axil_rdata[8]$}]
set rdata9 [find_register {slave.axil_rdata[9]$}]
set relu_config [find_register {slave.relu$}]
set upper_high [read_gate OR4x1_ASAP7_75t_R eco_relu_read_upper \
  [list A [address_net 8] B [address_net 9] C [address_net 10] D [address_net 11]]]
set middle_high [read_gate OR3x1_ASAP7_75t_R eco_relu_read_middle \
  [list A [address_net 5] B [address_net 6] C [address_net 7]]]
set upper_zero [read_gate NOR2x1_ASAP7_75t_R eco_relu_read_zero [list A $upper_high B $middle_high]]
set address2_low [read_gate INVx1_ASAP7_75t_R eco_relu_read_a2n [list A [address_net 2]]]
set address3_low [read_gate INVx1_ASAP7_75t_R eco_relu_read_a3n [list A [address_net 3]]]
set address4_low [read_gate INVx1_ASAP7_75t_R eco_relu_read_a4n [list A [address_net 4]]]
set arready_high [read_gate INVx1_ASAP7_75t_R eco_relu_read_arready [list A [pin_net $arready QN]]]
set read_take [read_gate AND2x2_ASAP7_75t_R eco_relu_read_take [list A [port_net axil_arvalid] B $arready_high]]
set read_id [read_gate AND5x1_ASAP7_75t_R eco_relu_read_id \
  [list A $upper_zero B [address_net 4] C $address3_low D [address_net 2] E $read_take]]
set read_config [read_gate AND5x1_ASAP7_75t_R eco_relu_read_config \
  [list A $upper_zero B $address4_low C [address_net 3] D $address2_low E $read_take]]
set relu_high [read_gate INVx1_ASAP7_75t_R eco_relu_read_relu [list A [pin_net $relu_config QN]]]
set bit9_set [read_gate AO21x1_ASAP7_75t_R eco_relu_read_bit9_set [list A1 $read_config A2 $relu_high B $read_id]]
set bit9_d [read_gate OR2x2_ASAP7_75t_R eco_relu_read_bit9 [list A [pin_net $rdata9 D] B $bit9_set]]
connect $rdata9 D $bit9_d read
set id_low [read_gate INVx1_ASAP7_75t_R eco_relu_read_id_n [list A $read_id]]
set bit8_d [read_gate AND2x2_ASAP7_75t_R eco_relu_read_bit8 [list A [pin_net $rdata8 D] B $id_low]]
connect $rdata8 D $bit8_d read

# ReLU between the requantizer's result register and the output FIFO
# The result registers drive their inverted value (QN). Each channel's sign gate is high when the
# job's RELU and the result's bit 7 are both set, and each result bit's gate then forces the inverted
# bit high, which clears the bit. The scan chain keeps reading the register itself.
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centroid { points } {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

set dbu [$block getDbUnitsPerMicron]
set targets [dict create]

# A load that reaches only scan inputs, through buffers or inverters, stays on the register
proc scan_only { iterm } {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    return 1
  }
  set master [[$iterm getInst] getMaster]
  if { ![regexp {^(BUF|HB|INV)} [$master getName]] } {
    return 0
  }
  foreach output [[$iterm getInst] getITerms] {
    if { [$output isOutputSignal] } {
      foreach load [[$output getNet] getITerms] {
        if { ![$load isOutputSignal] && ![scan_only $load] } {
          return 0
        }
      }
    }
  }
  return 1
}

# The net where a result bit's gate goes
# That is the register's output, unless its only functional load is a buffer that also drives a scan
# input. The gate then goes behind that buffer, so that the chain keeps its path.
proc insertion_net { net sign } {
  set functional {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![scan_only $iterm] && [$iterm getInst] ne $sign } {
      lappend functional $iterm
    }
  }
  if { [llength $functional] == 1 && [regexp {^(BUF|HB)} [[[[lindex $functional 0] getInst] getMaster] getName]] } {
    return [insertion_net [pin_net [[lindex $functional 0] getInst] Y] $sign]
  }
  return $net
}

# Retimed copy of the job's RELU beside the result registers
# The job's copy sits with cfg_stride2, about 220 um from the result registers, and the FIFO's head
# path leaves too little of the clk period for that wire ahead of the sign gates. A copy retimed by one
# edge is placed beside the result register nearest the channels' middle, on that register's clock net,
# which no gate stops, and in its chain. Its D input is the only long wire, with a whole period and
# repeaters at a fixed pitch. The first repeater inverts the job's copy's QN, so that the retimed copy
# holds RELU as the RTL's register does, which sign-off's register by register proof needs. A buffer
# beside it drives the sign gates with RELU inverted.
set job_relu [find_register {job.cfg_relu$}]
set job_counterpart [lindex [lsearch -inline -index 1 $register_pairs $job_relu] 0]
set channel_points {}
for { set channel 0 } { $channel < 8 } { incr channel } {
  set points {}
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lappend points [center [find_register "requant.out_pixel\[[expr { $channel * 8 + $bit }]\]\$"]]
  }
  lappend channel_points [centroid $points]
}
lassign [centroid $channel_points] middle_x middle_y
set anchor ""
set anchor_distance 1e18
dict for { name inst } $registers {
  if { [string first "requant.out_pixel" $name] == 0 } {
    lassign [center $inst] x y
    set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
    if { $distance < $anchor_distance } {
      set anchor_distance $distance
      set anchor $inst
    }
  }
}
set retimed [new_cell $::env(RELU_RETIMED_CELL) {relu_retimed$_DFF_P_} retimed]
dict set registers [$retimed getName] $retimed
connect $retimed CLK [pin_net $anchor CLK] retimed
connect $retimed SE [pin_net $anchor SE] retimed
connect $retimed SI [pin_net $anchor SI] scan
set retimed_out [new_net eco_relu_retimed_qn retimed]
connect $retimed QN $retimed_out retimed
connect $anchor SI $retimed_out scan
dict set targets $retimed [center $anchor]

lassign [center $job_counterpart] job_x job_y
lassign [center $anchor] anchor_x anchor_y
set across [expr { $anchor_x - $job_x }]
set upward [expr { $anchor_y - $job_y }]
set length [expr { abs($across) + abs($upward) }]
set repeaters [expr { int(ceil($length / double($::env(RELU_REPEATER_PITCH) * $dbu))) - 1 }]
set driven [pin_net $job_relu QN]
for { set index 1 } { $index <= $repeaters } { incr index } {
  set buffer [new_cell [expr { $index == 1 ? $::env(RELU_FIRST_REPEATER_CELL) : $::env(RELU_REPEATER_CELL) }] \
    "eco_relu_repeater_$index" retimed]
  set buffered [new_net "eco_relu_repeater_${index}_out" retimed]
  connect $buffer A $driven retimed
  connect $buffer Y $buffered retimed
  set run [expr { $length * $index / double($repeaters + 1) }]
  if { $run <= abs($across) } {
    dict set targets $buffer [list [expr { int($job_x + ($across < 0 ? -$run : $run)) }] $job_y]
  } else {
    set rest [expr { $run - abs($across) }]
    dict set targets $buffer [list $anchor_x [expr { int($job_y + ($upward < 0 ? -$rest : $rest)) }]]
  }
  set driven $buffered
}
connect $retimed D $driven retimed
set driver [new_cell $::env(RELU_SIGN_DRIVER_CELL) eco_relu_sign_driver retimed]
set relu_net [new_net eco_relu_sign_driver_out retimed]
connect $driver A $retimed_out retimed
connect $driver Y $relu_net retimed
dict set targets $driver [center $anchor]
puts [format "relu_eco: job RELU wire %.1f um with %d repeaters to the retimed copy beside %s" \
  [expr { $length / double($dbu) }] $repeaters [$anchor getName]]

# Sign and result gates, beside the result registers
set result_gates {}
set sign_gates {}
for { set channel 0 } { $channel < 8 } { incr channel } {
  set sign_register [find_register "requant.out_pixel\[[expr { $channel * 8 + 7 }]\]\$"]
  set sign [new_cell $::env(RELU_SIGN_CELL) "eco_relu_sign_$channel" sign]
  set kill [new_net "eco_relu_sign_${channel}_out" sign]
  connect $sign A $relu_net sign
  connect $sign B [pin_net $sign_register QN] sign
  connect $sign Y $kill sign
  lappend sign_gates $sign
  dict set targets $sign [lindex $channel_points $channel]
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set index [expr { $channel * 8 + $bit }]
    set register [find_register "requant.out_pixel\[$index\]\$"]
    set result [insertion_net [pin_net $register QN] $sign]
    set loads {}
    foreach iterm [$result getITerms] {
      if { [$iterm isOutputSignal] || [scan_only $iterm] || [$iterm getInst] eq $sign } {
        continue
      }
      lappend loads $iterm
    }
    set gate [new_cell $::env(RELU_RESULT_CELL) "eco_relu_result_$index" result]
    set cleared [new_net "eco_relu_result_${index}_out" result]
    connect $gate A $result result
    connect $gate B $kill result
    connect $gate Y $cleared result
    foreach iterm $loads {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $cleared result
    }
    lappend result_gates [list $gate $register $loads]
    dict set targets $gate [center $register]
  }
}
# Check that no scan input reads a new gate, through buffers or inverters
proc reaches_scan_input { net depth } {
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    if { [[$load getMTerm] getName] eq "SI" } {
      return 1
    }
    if { $depth < 8 && [regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]] } {
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] && [reaches_scan_input [$output getNet] [expr { $depth + 1 }]] } {
          return 1
        }
      }
    }
  }
  return 0
}

foreach item $result_gates {
  if { [reaches_scan_input [pin_net [lindex $item 0] Y] 0] } {
    error "relu_eco: a scan input reads [[lindex $item 0] getName]"
  }
}
puts "relu_eco: [llength $added_cells] cells added before placement"

# Placement targets of the other cells
foreach pair $register_pairs {
  lassign $pair counterpart register
  dict set targets $register [center $counterpart]
}
dict for { copy gate } $copy_of {
  dict set targets $copy [center $gate]
}
set read_target [centroid [list [center $rdata8] [center $rdata9]]]
foreach item $added_cells {
  lassign $item inst cause
  if { $cause eq "read" } {
    dict set targets $inst $read_target
  }
}

# Free sites, row by row
# Every free site of the database holds a filler, so a site counts as free when only a filler or a
# decap covers it. Each row keeps the spans of its other cells.
proc is_filler { inst } {
  return [regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}
set rows {}
set row_cells [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site [$row getSite]
  set width [expr { [$row getSiteCount] * [$row getSpacing] }]
  lappend rows [list $row [lindex $origin 0] [lindex $origin 1] [expr { [lindex $origin 0] + $width }] \
    [$row getSpacing] [$site getHeight] [$row getOrient]]
  dict lappend row_ys [lindex $origin 1] $row
  dict set row_cells $row {}
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [is_filler $inst] || [dict exists $targets $inst] } {
    continue
  }
  set box [$inst getBBox]
  if { [dict exists $row_ys [$box yMin]] } {
    foreach row [dict get $row_ys [$box yMin]] {
      set row_box [$row getBBox]
      if { [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] } {
        dict lappend row_cells $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}
dict for { row spans } $row_cells {
  dict set row_cells $row [lsort -integer -index 0 $spans]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 step height
    if { [$box yMin] < $y0 + $height && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0 } {
      dict set row_cells $row [lsort -integer -index 0 [concat [dict get $row_cells $row] \
        [list [list [$box xMin] [$box xMax]]]]]
    }
  }
}

# Place a cell on the free sites nearest its target
proc place_near { inst target } {
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  set reach [expr { 20 * $::dbu }]
  foreach entry $::rows {
    lassign $entry row x0 y0 x1 step height orient
    set dy [expr { abs($y0 + $height / 2 - $ty) }]
    if { $dy > $reach || $dy >= $best_cost } {
      continue
    }
    set free_from $x0
    foreach span [concat [dict get $::row_cells $row] [list [list $x1 $x1]]] {
      lassign $span from to
      set from [expr { min($from, $x1) }]
      if { $from - $free_from >= $width } {
        set x [expr { min(max($tx - $width / 2, $free_from), $from - $width) }]
        set x [expr { $x0 + (($x - $x0 + $step - 1) / $step) * $step }]
        if { $x + $width <= $from } {
          set cost [expr { abs($x + $width / 2 - $tx) + $dy }]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $row $x $y0 $orient]
          }
        }
      }
      set free_from [expr { max($free_from, $to) }]
    }
  }
  if { $best eq {} } {
    error "relu_eco: no free sites near [$inst getName]"
  }
  lassign $best row x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::row_cells $row [lsort -integer -index 0 [concat [dict get $::row_cells $row] \
    [list [list $x [expr { $x + $width }]]]]]
  return [expr { $best_cost / double($::dbu) }]
}

set worst_distance 0.0
foreach item $added_cells {
  lassign $item inst cause
  set distance [place_near $inst [dict get $targets $inst]]
  set worst_distance [expr { max($worst_distance, $distance) }]
}
puts [format "relu_eco: placed %d cells, at most %.1f um from their targets" [llength $added_cells] $worst_distance]

# Remove the fillers under the new cells, and fill the rows again
set new_boxes [dict create]
foreach item $added_cells {
  set box [[lindex $item 0] getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed_fillers {}
foreach inst [$block getInsts] {
  if { ![is_filler $inst] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $new_boxes [$box yMin]] } {
    continue
  }
  foreach span [dict get $new_boxes [$box yMin]] {
    lassign $span from to
    if { [$box xMin] < $to && [$box xMax] > $from } {
      lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set fillers_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^ECO_FILLER_}]]
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set refilled [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^ECO_FILLER_}]
puts "relu_eco: [llength $removed_fillers] fillers removed under the new cells, [llength $refilled] fillers added around them"
global_connect
check_placement -verbose

# Route the new and reconnected nets
# Their old wires are removed, and the router routes them again with the rest held.
set rerouted {}
dict for { name cause } $net_causes {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
global_route -end_incremental -congestion_report_file $relu_dir/congestion.rpt
detailed_route -output_drc $relu_dir/route_drc.rpt -output_maze $relu_dir/maze.log -verbose 1
puts "relu_eco: [llength $rerouted] nets routed again"

# Write the ECO database, DEF and netlist
write_db $relu_dir/dds_relu.odb
write_def $relu_dir/dds_relu.def
write_verilog -remove_cells [find_physical_only_masters] $relu_dir/dds_relu.v

# Cells and nets by cause
set causes [dict create]
foreach item $added_cells {
  dict incr causes [lindex $item 1]
}
dict for { cause count } $causes {
  puts "relu_eco: cells added: $cause $count"
}
set net_counts [dict create]
dict for { name cause } $net_causes {
  dict incr net_counts $cause
}
dict for { cause count } $net_counts {
  puts "relu_eco: nets routed: $cause $count"
}
set summary [open $relu_dir/eco_cells.txt w]
foreach item $added_cells {
  lassign $item inst cause
  puts $summary "added [$inst getName] [[$inst getMaster] getName] $cause [$inst getLocation]"
}
foreach item $removed_fillers {
  puts $summary "removed_filler [join $item]"
}
foreach name $refilled {
  puts $summary "added_filler $name [[[$block findInst $name] getMaster] getName]"
}
dict for { name cause } $net_causes {
  puts $summary "net $name $cause"
}
close $summary
