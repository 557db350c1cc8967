# Trial mapping of release 1.4 onto B's spare cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $::env(CORNERS) 0]
set trial_dir $::env(TRIAL_DIR)
set reach [expr { $::env(TRIAL_REACH) * $dbu }]
set failures {}
source $::env(TRIAL_MAP)

proc fail { message } {
  lappend ::failures $message
  puts "trial_mapping: FAIL: $message"
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc um { value } {
  return [format %.1f [expr { $value / double($::dbu) }]]
}

# Registers by the names that synthesis gives them
set registers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    dict set registers [plain [$inst getName]] $inst
  }
}

proc find_register { name } {
  set found {}
  dict for { key inst } $::registers {
    if { [string first $name $key] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "trial_mapping: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "trial_mapping: [plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_inverter { inst } {
  return [regexp {^INV} [master_of $inst]]
}

# The net that an input port's buffer drives
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "trial_mapping: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set output [output_iterm [[lindex $loads 0] getInst]]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $::block "symsat_[regsub -all {\W} $name _]_port"]
    }
    return [$output getNet]
  }
  return $net
}

# The register or port behind a net, through buffers and inverters
# Hold buffers and the repairs' inverter pairs can stand several deep (six on the snapshot of STRIDE2
# in one layout of release 1.3), so the search goes up to 16 cells back.
proc source_of { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return [list register [plain [$inst getName]]]
    }
    if { ![is_buffer $inst] && ![is_inverter $inst] } {
      return {}
    }
    set net [pin_net $inst A]
  }
  return {}
}

# The gate at a net, behind any buffers
proc gate_at { net } {
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      error "trial_mapping: [plain [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return $inst
    }
    set net [pin_net $inst A]
  }
  error "trial_mapping: too many buffers ahead of [plain [$net getName]]"
}

# Input nets of an AND-OR gate by group, the letter of each pin
proc pin_groups { gate } {
  if { ![regexp {^(AO|OA)[0-9]+x} [master_of $gate]] } {
    error "trial_mapping: [plain [$gate getName]] is [master_of $gate], not an AND-OR gate"
  }
  set groups [dict create]
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net ni [expr { [dict exists $groups [string index $pin 0]] ? [dict get $groups [string index $pin 0]] : {} }] } {
        dict lappend groups [string index $pin 0] $net
      }
    }
  }
  return $groups
}

# Selects of the mux at a register's D pin
# The hold group holds a net from the register itself and the hold select; the load group holds the
# source's net and the load select, and for a CONFIG register also the clear term. The load select is
# the one whose inverse is the hold select.
proc mux_roles { name } {
  lassign [dict get $::counterparts $name] kind source_name
  set source [list $kind [expr { $kind eq "register" ? [plain [[find_register $source_name] getName]] : $source_name }]]
  set register [find_register $name]
  set own [list register [plain [$register getName]]]
  set gate [gate_at [pin_net $register D]]
  set hold_select {}
  set load_terms {}
  dict for { letter nets } [pin_groups $gate] {
    set sources [lmap net $nets { source_of $net }]
    if { $own in $sources } {
      foreach net $nets from $sources {
        if { $from ne $own } { lappend hold_select $net }
      }
    } elseif { $source in $sources } {
      foreach net $nets from $sources {
        if { $from ne $source } { lappend load_terms $net }
      }
    }
  }
  if { [llength $hold_select] != 1 || [llength $load_terms] < 1 || [llength $load_terms] > 2 } {
    error "trial_mapping: the mux at $name's D pin ([master_of $gate]) has [llength $hold_select] hold and [llength $load_terms] load terms"
  }
  set hold [lindex $hold_select 0]
  set roles [dict create hold $hold]
  if { [llength $load_terms] == 1 } {
    dict set roles load [lindex $load_terms 0]
    return $roles
  }
  foreach net $load_terms {
    set other [lindex $load_terms [expr { 1 - [lsearch $load_terms $net] }]]
    foreach { a b } [list $net $hold $hold $net] {
      set driver [driver_of $b]
      if { $driver ne "NULL" && [is_inverter [$driver getInst]] && [pin_net [$driver getInst] A] eq $a } {
        dict set roles load $net
        dict set roles clear $other
        return $roles
      }
    }
  }
  error "trial_mapping: neither load term at $name's D pin is the inverse of its hold select"
}

# The read path's word select and read strobe of a CONFIG register
# The gate that reads the register's value takes it with the word select in one group; that gate's
# output meets the read strobe in one group of the mux at the read data register's D pin.
proc read_roles { read_register config_register } {
  set read_gate [gate_at [pin_net [find_register $read_register] D]]
  set config [list register [plain [[find_register $config_register] getName]]]
  foreach { letter nets } [pin_groups $read_gate] {
    foreach net $nets {
      set gate [gate_at $net]
      if { [catch { pin_groups $gate } groups] } {
        continue
      }
      dict for { inner inner_nets } $groups {
        set sources [lmap inner_net $inner_nets { source_of $inner_net }]
        set at [lsearch -exact $sources $config]
        if { $at < 0 } {
          continue
        }
        set selects [lreplace $inner_nets $at $at]
        set strobes [lsearch -all -inline -not -exact $nets $net]
        if { [llength $selects] != 1 || [llength $strobes] != 1 } {
          error "trial_mapping: the read path of $config_register has [llength $selects] word selects and [llength $strobes] strobes"
        }
        return [dict create readsel [lindex $selects 0] take [lindex $strobes 0]]
      }
    }
  }
  error "trial_mapping: no gate ahead of $read_register reads $config_register"
}

# A load that reaches only scan inputs, through buffers or inverters, stays on the register
proc scan_only { iterm } {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    return 1
  }
  set inst [$iterm getInst]
  if { ![is_buffer $inst] && ![is_inverter $inst] } {
    return 0
  }
  set output [output_iterm $inst]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return 1
  }
  foreach load [[$output getNet] getITerms] {
    if { ![$load isOutputSignal] && ![scan_only $load] } {
      return 0
    }
  }
  return 1
}

# Functional loads of a register's output
# Where the output's only functional load is a buffer that also feeds a scan input, the loads are
# those behind that buffer, so that the chain keeps its path.
proc functional_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![scan_only $iterm] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    return [functional_loads [[output_iterm [[lindex $loads 0] getInst]] getNet]]
  }
  return $loads
}

# Clock root and clock gates behind a clock net
proc clock_path { net } {
  set gates {}
  for { set depth 0 } { $depth < 40 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] [lsort $gates]]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      error "trial_mapping: clock net [plain [$net getName]] has no driver"
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [master_of $inst]] } {
      lappend gates [plain [$inst getName]]
      set net [pin_net $inst CLK]
    } elseif { [is_buffer $inst] || [is_inverter $inst] || [regexp {^CKINV} [master_of $inst]] } {
      set net [pin_net $inst A]
    } else {
      error "trial_mapping: clock net [plain [$net getName]] is driven by [master_of $inst]"
    }
  }
  error "trial_mapping: no clock root behind [plain [$net getName]]"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { int($x / [llength $points]) }] [expr { int($y / [llength $points]) }]]
}

# Where a net's driver stands
proc driver_point { net } {
  set driver [driver_of $net]
  if { $driver ne "NULL" } {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  error "trial_mapping: [plain [$net getName]] has no driver"
}

# Spare region of a point, as the layout's spare settings name them
# A point belongs to the region of the unit whose nearest cell lies closest, if within the reach, and
# to the core otherwise.
set unit_points [dict create]
foreach name [expr { [info exists ::env(SPARE_REGIONS)] ? $::env(SPARE_REGIONS) : {} }] {
  dict set unit_points $name {}
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set inst_name [plain [$inst getName]]
  dict for { name points } $unit_points {
    if { [string match $::env(SPARE_[string toupper $name]_UNIT) $inst_name] } {
      dict lappend unit_points $name [center $inst]
    }
  }
}
dict for { name points } $unit_points {
  if { ![llength $points] } {
    error "trial_mapping: no placed cell matches $::env(SPARE_[string toupper $name]_UNIT) of the $name region"
  }
}
proc region { point } {
  set best core
  set best_distance $::reach
  dict for { name points } $::unit_points {
    foreach unit_point $points {
      set gap [distance $point $unit_point]
      if { $gap <= $best_distance } {
        set best_distance $gap
        set best $name
      }
    }
  }
  return $best
}

proc place_name { point } {
  return "the [region $point] region ([side $point])"
}

# Side of the die where a point lies, on a three by three grid
proc side { point } {
  set die [$::block getDieArea]
  set column [expr { min(2, 3 * ([lindex $point 0] - [$die xMin]) / ([$die xMax] - [$die xMin])) }]
  set row [expr { min(2, 3 * ([lindex $point 1] - [$die yMin]) / ([$die yMax] - [$die yMin])) }]
  set name [lindex {south {} north} $row]
  set side [lindex {west {} east} $column]
  if { $name ne "" && $side ne "" } {
    return "$name-$side"
  }
  return [expr { "$name$side" eq "" ? "centre" : "$name$side" }]
}

# Spare pool, recognised by connections alone
# An unused spare is a cell of a spare type whose inputs, the clock included, all lie on nets that a tie
# cell drives, and whose outputs drive nothing.
set type_of_master [dict create]
dict for { type master } $spare_masters {
  dict set type_of_master $master $type
}
proc tie_driven { net } {
  set driver [driver_of $net]
  return [expr { $driver ne "NULL" && [regexp {^TIE(HI|LO)} [master_of [$driver getInst]]] }]
}
proc unloaded { iterm } {
  set net [$iterm getNet]
  return [expr { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) }]
}
set pool [dict create]
set pool_count [dict create]
set unused_spares [dict create]
set ties {}
foreach inst [$block getInsts] {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [master_of $inst] -> base flavour] || ![dict exists $type_of_master $base] } {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { ![unloaded $iterm] } { set unused 0 }
    } elseif { [$iterm getNet] eq "NULL" || ![tie_driven [$iterm getNet]] } {
      set unused 0
    }
  }
  set type [dict get $type_of_master $base]
  if { $type in {TIEHI TIELO} } {
    lappend ties [list $inst $type $flavour]
  } elseif { $unused } {
    dict set unused_spares $inst 1
    dict lappend pool $type [list $inst $flavour [center $inst]]
    dict incr pool_count "$type $flavour"
  }
}

# A tie cell is a spare when it drives unused spares or nothing
foreach item $ties {
  lassign $item inst type flavour
  set net [[output_iterm $inst] getNet]
  set unused 1
  if { $net ne "NULL" } {
    foreach load [$net getITerms] {
      if { ![$load isOutputSignal] && ![dict exists $unused_spares [$load getInst]] } {
        set unused 0
      }
    }
  }
  if { $unused } {
    dict lappend pool $type [list $inst $flavour [center $inst]]
    dict incr pool_count "$type $flavour"
  }
}
set pool_summary {}
foreach type [dict keys $spare_masters] {
  set counts {}
  foreach flavour {R L SL} {
    if { [dict exists $pool_count "$type $flavour"] } {
      lappend counts "$flavour [dict get $pool_count "$type $flavour"]"
    }
  }
  lappend pool_summary "$type: [expr { [llength $counts] ? [join $counts {, }] : {none} }]"
}
puts "trial_mapping: unused spares by connection: [join $pool_summary {; }]"
set spare_stock $pool
if { ![dict size $pool] } {
  fail "no unused spare cell in [file tail $::env(TRIAL_DEF)]"
}

# Resolve every reference to B before any connection changes
set counterpart_roles [dict create]
proc roles_of { name } {
  if { ![dict exists $::counterpart_roles $name] } {
    dict set ::counterpart_roles $name [mux_roles $name]
  }
  return [dict get $::counterpart_roles $name]
}
proc resolve_net { reference } {
  lassign $reference kind name other
  switch -- $kind {
    qn { return [pin_net [find_register $name] QN] }
    d { return [pin_net [find_register $name] D] }
    port { return [port_net $name] }
    load - hold - clear {
      set roles [roles_of $name]
      if { ![dict exists $roles $kind] } {
        error "trial_mapping: the mux at $name's D pin has no $kind term"
      }
      return [dict get $roles $kind]
    }
    readsel - take { return [dict get [read_roles $name $other] $kind] }
    default { error "trial_mapping: unknown reference $reference" }
  }
}
proc resolve_loads { reference } {
  lassign $reference kind name
  switch -- $kind {
    d { return [list [[find_register $name] findITerm D]] }
    loads { return [functional_loads [pin_net [find_register $name] QN]] }
    tie {
      set inst [$::block findInst $name]
      if { $inst eq "NULL" } {
        foreach candidate [$::block getInsts] {
          if { [plain [$candidate getName]] eq $name } { set inst $candidate }
        }
      }
      if { $inst eq "NULL" } {
        error "trial_mapping: no tie cell $name"
      }
      return [lsearch -all -inline -not -exact [[[output_iterm $inst] getNet] getITerms] [output_iterm $inst]]
    }
    default { error "trial_mapping: unknown load $reference" }
  }
}

# With TRIAL_FLAVOURS = rvt every cell is planned in RVT, and takes a faster spare only where that is
# the nearest, which shows what the planned flavours gain.
set cells [dict create]
foreach cell $change_cells {
  set name [dict get $cell name]
  if { $::env(TRIAL_FLAVOURS) eq "rvt" } {
    dict set cell flavour R
  } elseif { $::env(TRIAL_FLAVOURS) ne "planned" } {
    error "trial_mapping: TRIAL_FLAVOURS is planned or rvt, not $::env(TRIAL_FLAVOURS)"
  }
  set inputs {}
  foreach { pin reference } [dict get $cell inputs] {
    if { [lindex $reference 0] in {new wire} } {
      lappend inputs $pin $reference
    } else {
      lappend inputs $pin [list net [resolve_net $reference]]
    }
  }
  dict set cell resolved $inputs
  set moved {}
  foreach reference [dict get $cell loads] {
    lappend moved {*}[resolve_loads $reference]
  }
  if { [llength [dict get $cell loads]] && ![llength $moved] } {
    error "trial_mapping: $name takes no load of B"
  }
  dict set cell moved $moved
  if { [dict exists $cell clock] } {
    set reference [find_register [dict get $cell clock]]
    dict set cell clock_net [pin_net $reference CLK]
    set counterpart [find_register [dict get $cell counterpart]]
    dict set cell counterpart_inst $counterpart
    dict set cell scan_enable [pin_net $counterpart SE]
    dict set cell scan_in [pin_net $counterpart SI]
  }
  dict set cells $name $cell
}
puts "trial_mapping: [dict size $cells] cells of the change list resolved on B, flavours $::env(TRIAL_FLAVOURS)"

# Clock of each flop
# A copy that follows a register must be clocked at every edge at which that register can change: from
# the same root, and through no clock gate that the register's clock does not pass.
dict for { name cell } $cells {
  if { [dict get $cell type] ne "SDFH" } {
    continue
  }
  lassign [clock_path [dict get $cell clock_net]] root gates
  puts "trial_mapping: clock of $name: [plain [[dict get $cell clock_net] getName]], from $root through\
    [expr { [llength $gates] ? [join $gates {, }] : {no clock gate} }]"
  if { [dict exists $cell follows] } {
    lassign [clock_path [pin_net [find_register [dict get $cell follows]] CLK]] followed_root followed_gates
    foreach gate $gates {
      if { $gate ni $followed_gates } {
        fail "$name's clock net passes $gate, which does not gate [dict get $cell follows]"
      }
    }
    if { $root ne $followed_root } {
      fail "$name's clock comes from $root, [dict get $cell follows]'s from $followed_root"
    }
  }
}

# Assignment
# Each cell takes the nearest unused spare of a type that can stand in for it, whose flavour is at
# least the planned one; a stand-in of another type goes only where it is nearer by more than a
# row's height.
set flavour_rank {R 0 L 1 SL 2}
set home_points [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set assigned [dict create]
set shortfalls {}
proc best_spare { type flavour target { within 1e18 } { loads {} } } {
  set best {}
  set best_cost 1e18
  foreach candidate_type [dict get $::stand_ins $type] {
    if { ![dict exists $::pool $candidate_type] } {
      continue
    }
    set penalty [expr { $candidate_type eq $type ? 0 : $::row_height }]
    set index 0
    foreach entry [dict get $::pool $candidate_type] {
      lassign $entry inst spare_flavour point
      set beyond 0
      foreach load $loads {
        if { [distance $point $load] > $::reach } {
          set beyond 1
          break
        }
      }
      if { !$beyond && [dict get $::flavour_rank $spare_flavour] >= [dict get $::flavour_rank $flavour] } {
        set cost [expr { [distance $point $target] + $penalty }]
        if { $cost < $best_cost && [distance $point $target] <= $within } {
          set best_cost $cost
          set best [list $candidate_type $index $entry]
        }
      }
      incr index
    }
  }
  return [list $best $best_cost]
}

proc nearest_cost { type flavour target } {
  return [lindex [best_spare $type $flavour $target] 1]
}

# Take the nearest spare for a cell
# A cell takes the spare of its planned flavour or a faster one that lies nearest its target among
# those within the reach of each of its loads (the pins that it takes over, and the spares or targets
# of the new cells that it drives), since only the distance to the loads is bounded and a target
# drawn toward far inputs can lie beyond it. Where there is none, it takes the nearest such spare
# within the reach of its target. Where there is none either, it takes a slower spare within the
# reach, so that its paths are still timed, and the mapping fails on the flavour; a far spare of the
# planned flavour would cost more on the wire than the flavour gains. Where the reach holds no spare
# of the type at all, the cell takes the nearest one of any flavour, and fails on its distance.
proc take_spare { name type flavour target { loads {} } } {
  set best {}
  if { [llength $loads] } {
    set best [lindex [best_spare $type $flavour $target 1e18 $loads] 0]
  }
  if { $best eq {} } {
    set best [lindex [best_spare $type $flavour $target $::reach] 0]
  }
  if { $best eq {} } {
    set best [lindex [best_spare $type R $target $::reach] 0]
    if { $best ne {} && $flavour ne "R" } {
      lappend ::shortfalls [list [region $target] $type $flavour]
      fail "no unused $type spare of [dict get {R RVT L LVT SL SLVT} $flavour] or faster left for $name\
        within [um $::reach] um, in [place_name $target]; it takes a slower one"
    }
  }
  if { $best eq {} } {
    set best [lindex [best_spare $type R $target] 0]
  }
  if { $best eq {} } {
    lappend ::shortfalls [list [region $target] $type $flavour]
    fail "no unused $type spare left for $name, in [place_name $target]"
    return {}
  }
  lassign $best candidate_type index entry
  dict set ::pool $candidate_type [lreplace [dict get $::pool $candidate_type] $index $index]
  return [list [lindex $entry 0] $candidate_type [lindex $entry 1] [lindex $entry 2]]
}

# Take the flops first, each by its distance to the clock net that it joins
dict for { name cell } $cells {
  if { [dict get $cell type] ne "SDFH" } {
    continue
  }
  set clock_points [lmap iterm [[dict get $cell clock_net] getITerms] { center [$iterm getInst] }]
  set best {}
  set best_cost 1e18
  set index 0
  foreach entry [expr { [dict exists $pool SDFH] ? [dict get $pool SDFH] : {} }] {
    lassign $entry inst spare_flavour point
    if { [dict get $flavour_rank $spare_flavour] >= [dict get $flavour_rank [dict get $cell flavour]] } {
      set cost [tcl::mathfunc::min {*}[lmap clock_point $clock_points { distance $point $clock_point }]]
      set cost [expr { $cost + 0.001 * [distance $point [center [dict get $cell counterpart_inst]]] }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $index $entry]
      }
    }
    incr index
  }
  if { $best eq {} } {
    fail "no unused SDFH spare of [dict get {R RVT L LVT SL SLVT} [dict get $cell flavour]] or faster left for $name,\
      in [place_name [center [dict get $cell counterpart_inst]]]; it takes a slower one"
    lappend shortfalls [list [region [center [dict get $cell counterpart_inst]]] SDFH [dict get $cell flavour]]
    if { [dict get $cell flavour] ne "R" } {
      dict set cells $name flavour R
      dict set cells $name planned [dict get $cell flavour]
      set cell [dict get $cells $name]
      set index 0
      foreach entry [expr { [dict exists $pool SDFH] ? [dict get $pool SDFH] : {} }] {
        lassign $entry inst spare_flavour point
        set cost [tcl::mathfunc::min {*}[lmap clock_point $clock_points { distance $point $clock_point }]]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $index $entry]
        }
        incr index
      }
    }
    if { $best eq {} } {
      continue
    }
  }
  lassign $best index entry
  dict set pool SDFH [lreplace [dict get $pool SDFH] $index $index]
  lassign $entry inst spare_flavour point
  dict set assigned $name [list $inst SDFH $spare_flavour $point]
  dict set home_points $name [center [dict get $cell counterpart_inst]]
  dict set cells $name clock_distance [expr { int($best_cost) }]
}

# Place the gates near their fan-in and loads
# Each gate's target is the mean of the points that it connects to: the pins of B, the spares taken
# so far and the targets of the others, which settle over a few rounds. A load counts three times an
# input, because only the distance to the loads is bounded. A repeater goes beside its driver. Each round gives a spare to the gate that
# lies nearest to one, so that no gate takes the spares of another's neighbourhood first.
proc neighbours { name } {
  set points {}
  set cell [dict get $::cells $name]
  foreach { pin source } [dict get $cell resolved] {
    lassign $source kind value
    if { $kind eq "net" } {
      lappend points [list fixed [driver_point $value] 1]
    } else {
      lappend points [list cell $value 1]
    }
  }
  if { [dict get $cell group] eq "repeater" } {
    return $points
  }
  foreach iterm [dict get $cell moved] {
    lappend points [list fixed [center [$iterm getInst]] 3]
  }
  dict for { other other_cell } $::cells {
    foreach { pin source } [dict get $other_cell resolved] {
      if { [lindex $source 0] eq "new" && [lindex $source 1] eq $name } {
        lappend points [list cell $other 3]
      }
    }
  }
  return $points
}
# The points of a gate's loads: the pins that it takes over, and the spares or targets of the new
# cells that it drives. A repeater has none, since its distance to its loads is not bounded.
proc load_targets { name } {
  set cell [dict get $::cells $name]
  if { [dict get $cell group] eq "repeater" } {
    return {}
  }
  set points {}
  foreach iterm [dict get $cell moved] {
    lappend points [center [$iterm getInst]]
  }
  dict for { other other_cell } $::cells {
    foreach { pin source } [dict get $other_cell resolved] {
      if { [lindex $source 0] eq "new" && [lindex $source 1] eq $name } {
        lappend points [expr { [dict exists $::assigned $other] ? [lindex [dict get $::assigned $other] 3]
                               : [dict get $::targets $other] }]
      }
    }
  }
  return $points
}
set targets [dict create]
dict for { name cell } $cells {
  if { [dict exists $assigned $name] } {
    dict set targets $name [lindex [dict get $assigned $name] 3]
  }
}
set fixed_points {}
foreach name [dict keys $cells] {
  foreach item [neighbours $name] {
    if { [lindex $item 0] eq "fixed" } {
      lappend fixed_points [lindex $item 1]
    }
  }
}
set middle [centroid $fixed_points]
dict for { name cell } $cells {
  if { ![dict exists $targets $name] } {
    dict set targets $name $middle
  }
}
set gate_names {}
foreach name [dict keys $cells] {
  if { ![dict exists $assigned $name] } {
    lappend gate_names $name
  }
}
proc settle { names rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach name $names {
      if { [dict exists $::assigned $name] } {
        continue
      }
      set points {}
      foreach item [neighbours $name] {
        lassign $item kind value weight
        for { set copy 0 } { $copy < $weight } { incr copy } {
          lappend points [expr { $kind eq "fixed" ? $value : [dict get $::targets $value] }]
        }
      }
      if { [llength $points] } {
        dict set ::targets $name [centroid $points]
      }
    }
  }
}
settle $gate_names 20
set waiting $gate_names
while { [llength $waiting] } {
  settle $waiting 2
  set next [lindex $waiting 0]
  set next_cost 1e18
  foreach name $waiting {
    set cell [dict get $cells $name]
    set cost [nearest_cost [dict get $cell type] [dict get $cell flavour] [dict get $targets $name]]
    if { $cost < $next_cost } {
      set next_cost $cost
      set next $name
    }
  }
  set waiting [lsearch -all -inline -not -exact $waiting $next]
  set cell [dict get $cells $next]
  dict set home_points $next [dict get $targets $next]
  set taken [take_spare $next [dict get $cell type] [dict get $cell flavour] [dict get $targets $next] [load_targets $next]]
  if { $taken ne {} } {
    dict set assigned $next $taken
    dict set targets $next [lindex $taken 3]
  }
}

# Mend the distances that the order of assignment left
# Gates take their spares one at a time, each against the targets of the gates that it drives, so a
# gate whose load takes its spare later can end beyond the reach of it: on B, five saturation gates lay
# 26 to 34 um from a load. A gate that lies beyond the reach of a point bounded at it (a load, where its
# own distance is bounded, or a gate that drives it and whose distance is) moves to a spare from which
# every such point lies within the reach, of a type that can stand in for it and of its flavour or
# faster. The spare may be free, or another gate's, where that gate then finds a free spare, or the
# moving gate's own, from which its points lie within the reach in turn. Of these the move that shifts
# the two gates least is taken, a stand-in type counting the reach more, and the spares left go back to
# the pool. The rounds end when no gate moves, and the distances are checked below as before.
proc bounded { name } {
  return [expr { [dict get $::cells $name group] ni {wire repeater} }]
}
proc bounded_points { name } {
  set points {}
  if { [bounded $name] } {
    foreach iterm [dict get $::cells $name moved] {
      lappend points [center [$iterm getInst]]
    }
  }
  dict for { other cell } $::cells {
    if { ![dict exists $::assigned $other] } {
      continue
    }
    foreach { pin source } [dict get $cell resolved] {
      if { $source eq [list new $name] && [bounded $name] } {
        lappend points [lindex [dict get $::assigned $other] 3]
        break
      }
    }
  }
  foreach { pin source } [dict get $::cells $name resolved] {
    lassign $source kind other
    if { $kind eq "new" && [dict exists $::assigned $other] && [bounded $other] } {
      lappend points [lindex [dict get $::assigned $other] 3]
    }
  }
  return $points
}
proc beyond_reach { point points } {
  foreach other $points {
    if { [distance $point $other] > $::reach } {
      return 1
    }
  }
  return 0
}
proc fits_at { name point } {
  return [expr { ![beyond_reach $point [bounded_points $name]] }]
}
# Whether a spare of a type and flavour can take a cell, and at what cost beyond its distance
proc stand_in_cost { name spare_type spare_flavour } {
  set cell [dict get $::cells $name]
  if { $spare_type ni [dict get $::stand_ins [dict get $cell type]] \
         || [dict get $::flavour_rank $spare_flavour] < [dict get $::flavour_rank [dict get $cell flavour]] } {
    return ""
  }
  return [expr { $spare_type eq [dict get $cell type] ? 0 : $::reach }]
}
# The free spare nearest a point that takes a cell where all of its bounded points lie within reach
proc free_spare_for { name near } {
  set best {}
  set best_cost 1e18
  dict for { spare_type entries } $::pool {
    set index 0
    foreach entry $entries {
      lassign $entry inst spare_flavour point
      set extra [stand_in_cost $name $spare_type $spare_flavour]
      if { $extra ne "" && [fits_at $name $point] } {
        set cost [expr { [distance $point $near] + $extra }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $spare_type $index $entry]
        }
      }
      incr index
    }
  }
  return [list $best $best_cost]
}
proc take_from_pool { choice } {
  lassign $choice spare_type index entry
  dict set ::pool $spare_type [lreplace [dict get $::pool $spare_type] $index $index]
  return [list [lindex $entry 0] $spare_type [lindex $entry 1] [lindex $entry 2]]
}
proc give_to_pool { taken } {
  lassign $taken inst spare_type spare_flavour point
  dict lappend ::pool $spare_type [list $inst $spare_flavour $point]
}
set mended 0
for { set round 0 } { $round < 20 } { incr round } {
  set moves 0
  foreach name $gate_names {
    if { ![dict exists $assigned $name] } {
      continue
    }
    set own [dict get $assigned $name]
    set point [lindex $own 3]
    if { [fits_at $name $point] } {
      continue
    }
    # A free spare
    lassign [free_spare_for $name $point] best best_cost
    set plan [expr { $best eq {} ? {} : [list free $best] }]
    # Another gate's spare, that gate moving to a free one or to this gate's
    foreach other $gate_names {
      if { $other eq $name || ![dict exists $assigned $other] } {
        continue
      }
      set theirs [dict get $assigned $other]
      lassign $theirs other_inst other_type other_flavour other_point
      set extra [stand_in_cost $name $other_type $other_flavour]
      if { $extra eq "" } {
        continue
      }
      dict set assigned $name $theirs
      if { [fits_at $name $other_point] } {
        set cost [expr { [distance $other_point $point] + $extra }]
        if { $cost < $best_cost } {
          set swap_extra [stand_in_cost $other [lindex $own 1] [lindex $own 2]]
          dict set assigned $other $own
          if { $swap_extra ne "" && [fits_at $other $point] && [fits_at $name $other_point] } {
            set swap_cost [expr { $cost + [distance $point $other_point] + $swap_extra }]
            if { $swap_cost < $best_cost } {
              set best_cost $swap_cost
              set plan [list swap $other]
            }
          }
          dict set assigned $other $theirs
          lassign [free_spare_for $other $other_point] refuge refuge_cost
          if { $refuge ne {} } {
            set refuge_point [lindex $refuge 2 2]
            dict set assigned $other [list [lindex $refuge 2 0] [lindex $refuge 0] [lindex $refuge 2 1] $refuge_point]
            if { [fits_at $name $other_point] && $cost + $refuge_cost < $best_cost } {
              set best_cost [expr { $cost + $refuge_cost }]
              set plan [list displace $other $refuge]
            }
            dict set assigned $other $theirs
          }
        }
      }
      dict set assigned $name $own
    }
    if { $plan eq {} } {
      continue
    }
    switch [lindex $plan 0] {
      free {
        give_to_pool $own
        dict set assigned $name [take_from_pool [lindex $plan 1]]
      }
      swap {
        set other [lindex $plan 1]
        dict set assigned $name [dict get $assigned $other]
        dict set assigned $other $own
      }
      displace {
        lassign $plan kind other refuge
        dict set assigned $name [dict get $assigned $other]
        dict set assigned $other [take_from_pool $refuge]
        give_to_pool $own
      }
    }
    dict set targets $name [lindex [dict get $assigned $name] 3]
    set note [expr { [lindex $plan 0] eq "free" ? "" : ", [lindex $plan 0] [lindex $plan 1] to\
      [plain [[lindex [dict get $assigned [lindex $plan 1]] 0] getName]]" }]
    if { [lindex $plan 0] ne "free" } {
      dict set targets [lindex $plan 1] [lindex [dict get $assigned [lindex $plan 1]] 3]
    }
    puts "trial_mapping: $name moves from [plain [[lindex $own 0] getName]] to\
      [plain [[lindex [dict get $assigned $name] 0] getName]]$note"
    incr moves
    incr mended
  }
  if { !$moves } {
    break
  }
}
puts "trial_mapping: $mended moves mended distances"

# Repeat each long wire at its pitch along the route from its driver to its sink
foreach { from to type flavour pitch } $repeated_wires {
  if { ![dict exists $assigned $from] || ![dict exists $assigned $to] } {
    continue
  }
  set start [lindex [dict get $assigned $from] 3]
  set end [lindex [dict get $assigned $to] 3]
  set across [expr { [lindex $end 0] - [lindex $start 0] }]
  set upward [expr { [lindex $end 1] - [lindex $start 1] }]
  set length [expr { abs($across) + abs($upward) }]
  set count [expr { max(1, int(ceil($length / double($pitch * $dbu)))) }]
  set previous [list new $from]
  for { set index 0 } { $index < $count } { incr index } {
    set run [expr { $length * $index / double($count) }]
    if { $run <= abs($across) } {
      set point [list [expr { int([lindex $start 0] + ($across < 0 ? -$run : $run)) }] [lindex $start 1]]
    } else {
      set rest [expr { $run - abs($across) }]
      set point [list [lindex $end 0] [expr { int([lindex $start 1] + ($upward < 0 ? -$rest : $rest)) }]]
    }
    set name "${from}_repeater_[expr { $index + 1 }]"
    dict set cells $name [dict create name $name type $type flavour $flavour group wire \
      function "repeater [expr { $index + 1 }] of $count on [um $length] um to $to" \
      inputs [list A $previous] resolved [list A $previous] loads {} moved {} intended $point]
    dict set home_points $name $point
    set taken [take_spare $name $type $flavour $point]
    if { $taken ne {} } {
      dict set assigned $name $taken
    }
    set previous [list new $name]
  }
  set resolved [dict get $cells $to resolved]
  dict set cells $to resolved [lmap item $resolved { expr { [lindex $item 0] eq "wire" ? $previous : $item } }]
  puts "trial_mapping: wire from $from to $to, [um $length] um, $count repeaters"
}
# Split the loads of a register that lie beyond the reach
# A register's loads can lie apart by more than the reach, such as a CONFIG bit's next register and its
# read-back. The far ones then move to a repeater beside the register.
proc load_points { name } {
  set points {}
  foreach iterm [dict get $::cells $name moved] {
    lappend points [list iterm $iterm [center [$iterm getInst]]]
  }
  dict for { other cell } $::cells {
    foreach { pin source } [dict get $cell resolved] {
      if { $source eq [list new $name] && [dict exists $::assigned $other] } {
        lappend points [list cell $other [lindex [dict get $::assigned $other] 3]]
      }
    }
  }
  return [lsort -unique $points]
}
dict for { name cell } $cells {
  if { [dict get $cell type] ne "SDFH" || ![dict exists $assigned $name] } {
    continue
  }
  set point [lindex [dict get $assigned $name] 3]
  set far [lmap item [load_points $name] { expr { [distance $point [lindex $item 2]] > $reach ? $item : [continue] } }]
  if { ![llength $far] } {
    continue
  }
  set repeater "${name}_split"
  dict set cells $repeater [dict create name $repeater type BUF flavour R group repeater     function "repeater of $name to its loads beyond [um $reach] um" inputs [list A [list new $name]]     resolved [list A [list new $name]] loads {} moved {}]
  dict set home_points $repeater $point
  set taken [take_spare $repeater BUF R $point]
  if { $taken eq {} } {
    continue
  }
  dict set assigned $repeater $taken
  foreach item $far {
    lassign $item kind value
    if { $kind eq "iterm" } {
      dict set cells $name moved [lsearch -all -inline -not -exact [dict get $cells $name moved] $value]
      dict set cells $repeater moved [concat [dict get $cells $repeater moved] [list $value]]
    } else {
      set resolved [dict get $cells $value resolved]
      dict set cells $value resolved [lmap item $resolved { expr { $item eq [list new $name] ? [list new $repeater] : $item } }]
    }
  }
  puts "trial_mapping: $name drives [llength $far] loads beyond [um $reach] um through a repeater"
}

set mapped [dict size $assigned]
puts "trial_mapping: $mapped of [dict size $cells] cells mapped onto spares"

# Time B as it stands, for reference
# The counterparts' paths and the result registers' paths are timed on B's own wires before any
# connection changes. The constraints are read between two readings of the wires, as in the stage
# reports, and stay for the timing after the change.
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
proc load_wires { spef } {
  estimate_parasitics -placement
  if { $spef ne "none" } {
    read_spef $spef
  }
}
load_wires $::env(TRIAL_SPEF)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
load_wires $::env(TRIAL_SPEF)
set delay [dict get {slow max fast min} $corner]

proc sta_pin { inst pin } {
  return [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == $pin"]
}
proc register_pins { name pin } {
  set pins {}
  dict for { key inst } $::registers {
    if { [string first $name $key] == 0 } {
      lappend pins {*}[sta_pin $inst $pin]
    }
  }
  return $pins
}
set result_clocks [register_pins requant.out_pixel CLK]
foreach { label args } [list \
  "port to write-data bit 8" [list -to [register_pins {slave.write_data[8]$} D]] \
  "STRIDE2 write" [list -to [register_pins {slave.stride2$} D]] \
  "STRIDE2 snapshot" [list -to [register_pins {slave.snap_stride2$} D]] \
  "snapshot to the job's STRIDE2" [list -to [register_pins {job.cfg_stride2$} D]] \
  "job's RELU to its retimed copy" [list -to [register_pins {relu_retimed$} D]] \
  "result registers to the FIFO" [list -from $result_clocks -to [register_pins out_fifo. D]] \
  "requantizer to the result registers" [list -to [register_pins requant.out_pixel D]] \
  "FIFO head to out_data" [list -from [register_pins out_fifo.out_data CLK] -to [get_ports out_data*]] \
  "read-back of RELU" [list -to [register_pins {slave.axil_rdata[9]$} D]]] {
  set ends [find_timing_paths -path_delay $delay -endpoint_path_count 1 {*}$args]
  if { ![llength $ends] } {
    error "trial_mapping: no $delay path for the reference $label"
  }
  puts [format "trial_mapping: %-4s %-3s %-40s on B, worst slack %7.1f ps at %s" $corner $delay $label \
    [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]]]
}

# Connect in memory
# Each used spare leaves its tie net, its output drives a new net, and the moved loads join it. The
# database is never written.
set changed_nets [dict create]
proc note_net { net } {
  if { $net ne "NULL" } {
    dict set ::changed_nets [plain [$net getName]] $net
  }
}
proc attach { iterm net } {
  note_net [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net
}
set pin_map {
  INV   {INV {A A} NAND2 {A {A B}} NOR2 {A {A B}}}
  NAND2 {NAND2 {A A B B} AOI22 {A A1 B A2}}
  NOR2  {NOR2 {A A B B}}
  AOI22 {AOI22 {A1 A1 A2 A2 B1 B1 B2 B2}}
  OAI22 {OAI22 {A1 A1 A2 A2 B1 B1 B2 B2}}
  BUF   {BUF {A A}}
  SDFH  {SDFH {D D}}
  TIEHI {TIEHI {}}
}
set outputs [dict create]
dict for { name entry } $assigned {
  set inst [lindex $entry 0]
  set net [odb::dbNet_create $block "symsat_$name"]
  $net setSigType SIGNAL
  attach [output_iterm $inst] $net
  dict set outputs $name $net
}
dict for { name entry } $assigned {
  lassign $entry inst spare_type
  set cell [dict get $cells $name]
  set pins [dict get $pin_map [dict get $cell type] $spare_type]
  foreach { pin source } [dict get $cell resolved] {
    lassign $source kind value
    if { $kind eq "net" } {
      set net $value
    } elseif { [dict exists $outputs $value] } {
      set net [dict get $outputs $value]
    } else {
      continue
    }
    foreach spare_pin [dict get $pins $pin] {
      attach [$inst findITerm $spare_pin] $net
    }
  }
  foreach iterm [dict get $cell moved] {
    attach $iterm [dict get $outputs $name]
  }
  if { $spare_type eq "SDFH" } {
    attach [$inst findITerm CLK] [dict get $cell clock_net]
    attach [$inst findITerm SE] [dict get $cell scan_enable]
    attach [$inst findITerm SI] [dict get $cell scan_in]
    attach [[dict get $cell counterpart_inst] findITerm SI] [dict get $outputs $name]
  }
}
puts "trial_mapping: [dict size $changed_nets] nets changed or new"

# Distances from fan-in and loads
# A repeater and the driver of the eight bytes run long wires by design and are judged by their own
# places; every other cell must lie within the reach of each of its loads.
set table {}
set by_type [dict create]
dict for { name cell } $cells {
  if { ![dict exists $assigned $name] } {
    continue
  }
  lassign [dict get $assigned $name] inst spare_type spare_flavour point
  set output [dict get $outputs $name]
  set fanin 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![tie_driven [$iterm getNet]] \
           && [[$iterm getMTerm] getName] ni {CLK SE SI} } {
      set fanin [expr { max($fanin, [distance $point [driver_point [$iterm getNet]]]) }]
    }
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI" } {
      set loads [expr { max($loads, [distance $point [center [$iterm getInst]]]) }]
    }
  }
  set group [dict get $cell group]
  set home_point [expr { [dict exists $home_points $name] ? [dict get $home_points $name] : $point }]
  set home [region $home_point]
  if { $loads > $reach && $group ni {wire repeater} } {
    fail "$name ([plain [$inst getName]]) lies [um $loads] um from a load; it belongs in [place_name $home_point]"
    lappend shortfalls [list $home [dict get $cell type] [dict get $cell flavour]]
  }
  dict set cells $name fanin $fanin
  dict set cells $name load_distance $loads
  dict incr by_type "$group [dict get $cell type]"
  lappend table [format "%-26s %-10s %-5s %-24s %-4s %-18s %7s %7s %s" $name $group [dict get $cell type] \
    [plain [$inst getName]] $spare_flavour "[region $point] ([side $point])" [um $fanin] [um $loads] [dict get $cell function]]
}
set report [open $trial_dir/cells_$corner.txt w]
puts $report [format "%-26s %-10s %-5s %-24s %-4s %-18s %7s %7s %s" Cell Group Type Spare Vt Region Fan-in Loads Function]
foreach line $table {
  puts $report $line
}
close $report

# Total against the synthesized change
set totals [dict create]
dict for { key count } $by_type {
  dict incr totals [lindex $key 0] $count
}
set count_file [open $::env(TRIAL_CHANGE_COUNT)]
set synthesized ""
foreach line [split [read $count_file] \n] {
  regexp {^change_cells: the change takes ([0-9]+) cells} $line -> synthesized
}
close $count_file
if { $synthesized eq "" } {
  error "trial_mapping: no cell count in $::env(TRIAL_CHANGE_COUNT)"
}
set logic [expr { $mapped - [dict get $totals id] }]
puts "trial_mapping: mapped cells by group: [join [lmap { key count } $totals { list $key $count }] {, }]"
puts "trial_mapping: total $mapped mapped cells ($logic of logic and [dict get $totals id] tie), synthesized change $synthesized cells"
if { $logic < $synthesized } {
  fail "the mapping has $logic logic cells, fewer than the $synthesized of the synthesized change"
}

# Load the wires again
# Nets that the mapping changed or made take the placement estimate, every other net the final
# extraction.
set changed_list $trial_dir/changed_nets_$corner.txt
set handle [open $changed_list w]
puts $handle [join [dict keys $changed_nets] \n]
close $handle
if { $::env(TRIAL_SPEF) eq "none" } {
  set kept_spef none
  puts "trial_mapping: parasitics: every net estimated from the placement"
} else {
  set kept_spef $trial_dir/unchanged_$corner.spef
  puts [exec python3 $::env(TRIAL_SCRIPTS)/spef_drop_nets.py --spef $::env(TRIAL_SPEF) --nets $changed_list \
    --out $kept_spef]
  puts "trial_mapping: parasitics: [dict size $changed_nets] changed and new nets estimated from the placement,\
    the others from [file tail $::env(TRIAL_SPEF)]"
}
load_wires $kept_spef
if { $kept_spef ne "none" } {
  file delete $kept_spef
}


# Clock arrival of each new flop against its counterpart
set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
dict for { name cell } $cells {
  if { [dict get $cell type] ne "SDFH" || ![dict exists $assigned $name] } {
    continue
  }
  set inst [lindex [dict get $assigned $name] 0]
  set new_arrival [get_property [sta_pin $inst CLK] $arrival]
  set old_arrival [get_property [sta_pin [dict get $cell counterpart_inst] CLK] $arrival]
  puts [format "trial_mapping: %-4s clock %-16s %s arrival %6.1f ps, counterpart %s %6.1f ps, %+5.1f ps, %s um from its clock net" \
    $corner $name [plain [$inst getName]] $new_arrival [plain [[dict get $cell counterpart_inst] getName]] $old_arrival \
    [expr { $new_arrival - $old_arrival }] [um [dict get $cell clock_distance]]]
}

# Slack of the new paths
proc spare_pins { pattern pin } {
  set pins {}
  dict for { name entry } $::assigned {
    if { [string match $pattern $name] } {
      lappend pins {*}[sta_pin [lindex $entry 0] $pin]
    }
  }
  return $pins
}
set reserve [dict get [list slow $::env(TRIAL_SETUP_RESERVE) fast $::env(TRIAL_HOLD_RESERVE)] $corner]
proc report_group { label args } {
  if { [lsearch -exact $args {}] >= 0 } {
    fail "$label: a pin of the group is not mapped"
    return
  }
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1000 -endpoint_path_count 1 {*}$args]
  if { ![llength $ends] } {
    fail "$label: no $::delay path"
    return
  }
  set worst 1e30
  set endpoint ""
  foreach end $ends {
    set slack [get_property $end slack]
    if { $slack < $worst } {
      set worst $slack
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  puts [format "trial_mapping: %-4s %-3s %-40s %4d paths, worst slack %7.1f ps at %s" \
    $::corner $::delay $label [llength $ends] $worst $endpoint]
  report_checks -path_delay $::delay {*}$args -fields {slew cap fanout} -digits 1
  if { $worst < $::reserve } {
    fail [format "%s: %s slack %.1f ps at %s, under the %s ps reserve" $label \
      [dict get {max setup min hold} $::delay] $worst $::corner $::reserve]
  }
}
set tapped {}
foreach cell [dict values $cells] {
  foreach { pin source } [dict get $cell resolved] {
    if { [lindex $source 0] eq "net" } {
      set driver [driver_of [lindex $source 1]]
      if { $driver ne "NULL" } {
        lappend tapped {*}[sta_pin [$driver getInst] [[$driver getMTerm] getName]]
      }
    }
  }
}
report_group "port to write-data bit 10" -to [spare_pins write_data_10 D]
report_group "CONFIG write" -to [spare_pins symsat D]
report_group "snapshot at START" -to [spare_pins snap_symsat D]
report_group "snapshot to the job's copy" -to [spare_pins cfg_symsat D]
report_group "job's copy to the retimed copy" -to [spare_pins symsat_retimed D]
report_group "retimed copy to the FIFO" -from [spare_pins symsat_retimed CLK] -through [spare_pins symsat_driver Y]
report_group "result registers through the saturation" -through [spare_pins sat_*_out Y]
report_group "result registers to the FIFO" -from $result_clocks -to [register_pins out_fifo. D]
report_group "CONFIG read-back" -through [spare_pins read_bit_10 Y]

# Worst slack through each byte's saturation, and where its registers lie
for { set byte 0 } { $byte < 8 } { incr byte } {
  set pins [spare_pins sat_${byte}_out Y]
  if { ![llength $pins] } {
    continue
  }
  set ends [find_timing_paths -path_delay $delay -endpoint_path_count 1 -through $pins]
  set points [lmap bit {0 1 2 3 4 5 6 7} { center [find_register "requant.out_pixel\[[expr { $byte * 8 + $bit }]\]\$"] }]
  lassign [centroid $points] x y
  puts [format "trial_mapping: %-4s %-3s byte %d through the saturation, worst slack %7.1f ps; registers at %.1f, %.1f um" \
    $corner $delay $byte [expr { [llength $ends] ? [get_property [lindex $ends 0] slack] : "nan" }] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
report_group "existing paths through tapped nets" -through [lsort -unique $tapped]

# Verdict and what each region lacks
# Demand of each region against its unused spares, by type and flavour
# A region's demand is what the cells that belong there plan, stand-in types aside; its supply counts
# the spares there of that type at least as fast.
set demand [dict create]
dict for { name cell } $cells {
  if { [dict exists $home_points $name] } {
    dict incr demand [list [region [dict get $home_points $name]] [dict get $cell type] [dict get $cell flavour]]
  }
}
set supply [dict create]
dict for { type entries } $spare_stock {
  foreach entry $entries {
    lassign $entry inst flavour point
    dict incr supply [list [region $point] $type $flavour]
  }
}
foreach key [lsort [dict keys $demand]] {
  lassign $key where type flavour
  set available 0
  foreach faster {R L SL} {
    if { [dict get $flavour_rank $faster] >= [dict get $flavour_rank $flavour] && [dict exists $supply [list $where $type $faster]] } {
      incr available [dict get $supply [list $where $type $faster]]
    }
  }
  puts [format "trial_mapping: %-4s region %-18s %-5s %-4s planned %3d, spares there %3d%s" $corner $where $type \
    [dict get {R RVT L LVT SL SLVT} $flavour] [dict get $demand $key] $available \
    [expr { $available < [dict get $demand $key] ? ", short" : "" }]]
}

set needs [dict create]
foreach item $shortfalls {
  dict incr needs $item
}
foreach item [lsort [dict keys $needs]] {
  lassign $item where type flavour
  puts "trial_mapping: $corner needs: $where, [dict get $needs $item] more $type spares of\
    [dict get {R RVT L LVT SL SLVT} $flavour] or faster within [um $reach] um of their loads"
}
if { [llength $failures] } {
  puts "trial_mapping: $corner FAIL, [llength $failures] faults"
  exit 1
}
puts "trial_mapping: $corner PASS, $mapped cells on spares"
