# Spare cell groups

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set reach [ord::microns_to_dbu $::env(SPARE_PIN_REACH)]
lassign [lmap value $::env(SPARE_MACRO_HALO) { ord::microns_to_dbu $value }] halo_x halo_y

# Read a region's group as a list of cell, flavour pairs
# The settings give each cell as CELL:FLAVOURS, one flavour for each copy, such as INVx1:L,SL.
proc group_cells { region } {
  set cells {}
  foreach entry $::env(SPARE_[string toupper $region]_CELLS) {
    lassign [split $entry :] cell flavours
    foreach flavour [split $flavours ,] {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
      if { $master eq "NULL" } {
        utl::error FLW 940 "spares: no master ${cell}_ASAP7_75t_$flavour for the $region groups"
      }
      lappend cells [list $cell $flavour $master]
    }
  }
  return $cells
}

# Split a group's cells into two rows, widest first
# The lower row takes cells while it stays within half the group's width, and the upper row the rest.
proc split_rows { masters } {
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set lower {}
  set upper {}
  set width 0
  foreach master [lsort -decreasing -command {apply {{a b} { expr { [$a getWidth] - [$b getWidth] } }}} $masters] {
    if { $width + [$master getWidth] <= $total / 2 } {
      lappend lower $master
      incr width [$master getWidth]
    } else {
      lappend upper $master
    }
  }
  return [list $lower $upper]
}

proc row_width { masters } {
  return [tcl::mathop::+ 0 {*}[lmap master $masters { $master getWidth }]]
}

# Size the footprint that a grid point must have free
# It is the longer row of the widest group, with two sites to spare at each end.
set regions [concat $::env(SPARE_REGIONS) core]
set group_width 0
foreach region $regions {
  foreach row [split_rows [lmap item [group_cells $region] { lindex $item 2 }]] {
    set group_width [expr { max($group_width, [row_width $row]) }]
  }
}
set group_width [expr { (($group_width + $site_width - 1) / $site_width + 4) * $site_width }]
set group_height [expr { 2 * $row_height }]

# Block the macros with their halos
set blocked {}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]

  # Find the edge that holds the macro's signal pins
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    incr sum_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    incr sum_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    incr count
  }
  if { !$count } {
    continue
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set edges [list west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }] \
    south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
  lappend macros [list [$inst getName] $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # Block the pin access area along that edge
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch $edge {
    west  { lappend blocked [list [expr { $x0 - $reach }] $y0 $x0 $y1] }
    east  { lappend blocked [list $x1 $y0 [expr { $x1 + $reach }] $y1] }
    south { lappend blocked [list $x0 [expr { $y0 - $reach }] $x1 $y0] }
    north { lappend blocked [list $x0 $y1 $x1 [expr { $y1 + $reach }]] }
  }
}

# Block the channels between pin edges that face each other, and their mouths
set channels 0
foreach west $macros {
  lassign $west west_name west_edge wx0 wy0 wx1 wy1
  if { $west_edge ne "east" } {
    continue
  }
  foreach east $macros {
    lassign $east east_name east_edge ex0 ey0 ex1 ey1
    if { $east_edge ne "west" || $ex0 < $wx1 } {
      continue
    }
    set bottom [expr { max($wy0, $ey0) }]
    set top [expr { min($wy1, $ey1) }]
    if { $top <= $bottom } {
      continue
    }
    set between 0
    foreach other $macros {
      lassign $other name edge ox0 oy0 ox1 oy1
      if { $ox0 >= $wx1 && $ox1 <= $ex0 && $oy0 < $top && $oy1 > $bottom } {
        set between 1
      }
    }
    if { $between } {
      continue
    }
    lappend blocked [list $wx1 [expr { $bottom - $reach }] $ex0 [expr { $top + $reach }]]
    incr channels
  }
}

# Note the rows, since a point whose group finds no row is left empty
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax]]
}

proc on_rows { footprint row_boxes row_height } {
  lassign $footprint x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set covered 0
    foreach row $row_boxes {
      lassign $row row_x0 row_y row_x1
      if { $row_y == $y && $row_x0 <= $x0 && $row_x1 >= $x1 } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      return 0
    }
  }
  return 1
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# Lay the grid over the core, centred, on sites and rows
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr { ([$core dx] - $group_width) / $pitch + 1 }]
set lines [expr { ([$core dy] - $group_height) / $pitch + 1 }]
set start_x [expr { $core_x0 + ([$core dx] - ($columns - 1) * $pitch) / 2 }]
set start_y [expr { $core_y0 + ([$core dy] - ($lines - 1) * $pitch) / 2 }]
set points {}
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr { $start_x + $column * $pitch }]
    set y [expr { $start_y + $line * $pitch }]
    set x0 [expr { $core_x0 + ($x - $group_width / 2 - $core_x0) / $site_width * $site_width }]
    set y0 [expr { $core_y0 + ($y - $row_height - $core_y0) / $row_height * $row_height }]
    set footprint [list $x0 $y0 [expr { $x0 + $group_width }] [expr { $y0 + $group_height }]]
    set free [on_rows $footprint $row_boxes $row_height]
    foreach box $blocked {
      if { $free && [overlaps $footprint $box] } {
        set free 0
      }
    }
    if { $free } {
      lappend points [list $x0 $y0]
    } else {
      incr skipped
    }
  }
}
puts [format "spares: grid %d x %d at %.2f um, %d points free, %d off the rows or on macros, halos, channels and pin edges (%d channels)" \
  $columns $lines $::env(SPARE_PITCH) [llength $points] $skipped $channels]

# Give each region the free points nearest its unit's placed cells
# The regions take their points in the order of the settings, and the core takes the rest.
set region_of [dict create]
foreach region $::env(SPARE_REGIONS) {
  set key [string toupper $region]
  set unit_cells {}
  foreach inst [$block getInsts] {
    if { [string match $::env(SPARE_${key}_UNIT) [$inst getName]] && [$inst isPlaced] } {
      set box [$inst getBBox]
      set index 0
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend unit_cells [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $index]
    }
  }
  if { ![llength $unit_cells] } {
    utl::error FLW 941 "spares: no placed cell matches $::env(SPARE_${key}_UNIT) for the $region groups"
  }
  # Split the unit's cells into parts by the bit index in their names, each part with its own groups
  # A part is a run of bits, such as a byte of the results, whose cells can lie far from the others.
  set parts [expr { [info exists ::env(SPARE_${key}_SPLIT)] ? $::env(SPARE_${key}_SPLIT) : 1 }]
  set top_index 0
  foreach cell $unit_cells {
    set top_index [expr { max($top_index, [lindex $cell 2]) }]
  }
  set wanted $::env(SPARE_${key}_GROUPS)
  for {set part 0} {$part < $parts} {incr part} {
    set part_cells [lmap cell $unit_cells { expr { [lindex $cell 2] * $parts / ($top_index + 1) == $part ? $cell : [continue] } }]
    if { ![llength $part_cells] } {
      utl::error FLW 943 "spares: part $part of $parts of the $region unit holds no cell"
    }
    set ranked {}
    foreach point $points {
      if { [dict exists $region_of $point] } {
        continue
      }
      lassign $point x0 y0
      set x [expr { $x0 + $group_width / 2 }]
      set y [expr { $y0 + $row_height }]
      set nearest ""
      foreach cell $part_cells {
        set distance [expr { abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) }]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      lappend ranked [list $point $nearest]
    }
    set part_groups [expr { ($wanted * ($part + 1)) / $parts - ($wanted * $part) / $parts }]
    if { [llength $ranked] < $part_groups } {
      utl::error FLW 942 "spares: $wanted $region groups wanted, [llength $ranked] points left"
    }
    foreach item [lrange [lsort -integer -index 1 $ranked] 0 [expr { $part_groups - 1 }]] {
      dict set region_of [lindex $item 0] $region
    }
    puts [format "spares: %s, part %d of %d: %d groups within %.1f um of %d cells of %s" $region [expr { $part + 1 }] \
      $parts $part_groups [ord::dbu_to_microns [lindex [lsort -integer -index 1 $ranked] [expr { $part_groups - 1 }] 1]] \
      [llength $part_cells] $::env(SPARE_${key}_UNIT)]
  }
}

# Make the groups
# Every input, the flop clocks included, takes the group's tie-low net, which holds each gate's
# output at a known level. The tie-high cell is left open for a change that needs a constant one.
# Every cell and the tie net are kept under dont_touch, because the repairs after placement took the
# SLVT spare flops, which no timed path reaches, to RVT. The tree builder stops on a dont_touch flop,
# so the clock tree step frees the unused spare flops for the tree and keeps them again after it. A
# change that
# wires a spare in must first lift dont_touch from the group's tie net, since odb refuses to take a pin
# off a dont_touch net (ODB-0372).
set counts [dict create]
set region_groups [dict create]
set group 0
foreach point $points {
  lassign $point x0 y0
  set region core
  if { [dict exists $region_of $point] } {
    set region [dict get $region_of $point]
  }
  dict incr region_groups $region

  set made {}
  set copies [dict create]
  foreach item [group_cells $region] {
    lassign $item cell flavour master
    set short [string tolower [regsub {x[0-9p]+$} $cell ""]]
    set copy [expr { [dict exists $copies $short] ? [dict get $copies $short] : 0 }]
    dict set copies $short [expr { $copy + 1 }]
    set inst [odb::dbInst_create $block $master spare_${group}_${short}_$copy]
    lappend made $inst
    dict incr counts "$cell $flavour"
  }

  set low_net [odb::dbNet_create $block spare_${group}_low]
  foreach inst $made {
    if { [string match TIELO* [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $low_net
        }
      }
    }
  }
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low_net
      }
    }
    $inst setDoNotTouch 1
  }
  $low_net setDoNotTouch 1

  # Place the cells in two rows from the grid point
  set by_master [dict create]
  foreach inst $made {
    dict lappend by_master [$inst getMaster] $inst
  }
  set y $y0
  foreach row [split_rows [lmap inst $made { $inst getMaster }]] {
    set x [expr { $x0 + 2 * $site_width }]
    foreach master $row {
      set insts [dict get $by_master $master]
      dict set by_master $master [lassign $insts inst]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
    }
    incr y $row_height
  }
  incr group
}
global_connect

# Summarize the spares
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$inst isPhysicalOnly] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    incr placed
  }
}
set spare_cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "spares: %d groups, %d cells, %.2f%% of %d cells; regions: %s" $group $spare_cells \
  [expr { 100.0 * $spare_cells / $placed }] $placed \
  [join [lmap region $regions { expr { [dict exists $region_groups $region] ? "$region [dict get $region_groups $region]" : "$region 0" } }] ", "]]
puts "spares: by cell and flavour: [join [lmap key [lsort [dict keys $counts]] { expr { "$key [dict get $counts $key]" } }] ", "]"
