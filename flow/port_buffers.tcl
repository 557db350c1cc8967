# Port buffers

# Keep a buffer at every switching port
# Sign-off wants a buffer or inverter between each port and its logic, and later repairs fold a port
# buffer into the logic when that gains time. Each port's buffer is put under dont_touch, and a port
# that has lost its buffer gets a new one first. Clock ports keep their trees.
proc keep_port_buffers { buffer_cell } {
  set block [ord::get_db_block]
  set added 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getName] in {clk axi_clk} } { continue }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
      }
    }
    if { [$bterm getIoType] eq "INPUT" } {
      if { [llength $loads] == 0 } { continue }
      set buffer [lindex $loads 0]
      if { [llength $loads] > 1 || ![regexp {^(BUF|INV|HB)} [[$buffer getMaster] getName]] } {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
          -buffer_name port_buffer -net_name port_net]]
        incr added
      }
    } else {
      if { $driver eq "" || [string match CORE_TIE* [[$driver getMaster] getType]] } { continue }
      set buffer $driver
      if { ![regexp {^(BUF|INV|HB)} [[$buffer getMaster] getName]] || [llength $loads] > 0 } {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins \
          [get_ports [list [$bterm getName]]] -buffer_name port_buffer -net_name port_net]]
        incr added
      }
    }
    $buffer setDoNotTouch 1
    incr kept
  }
  puts "port_buffers: $kept port buffers kept, $added of them added"
}
