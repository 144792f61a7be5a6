# Trunk cell placement

# Spread the cells on the trunk nets
# A radius of 0 leaves every cell where it is.
# Each cell with a pin on one of the nets, or a chain of such cells where
# each drives the next alone, keeps a zone of reach around it that no other
# unit's zone enters, so that the windows below the trunk around their pins
# stay apart.
# A unit stays where it is if its zone is free, and else takes the nearest
# free place on the site grid within radius. Longer chains are seated first,
# then by name, and every cell ends FIRM, so that legalization moves the
# other cells round them. No unit is seated over a cell of keep or beside it
# within one site, and a unit that holds such a cell stays where it is.
proc spread_trunk_cells {block nets reach radius {keep {}}} {
  if {$radius <= 0} {
    puts "cts: trunk cells not spread"
    return {}
  }

  # Collect the units
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  # Chain each cell to the one load of its output where that net has only it
  # A clock gate then abuts its root buffer, and a delay line stays in one row.
  set net_names [lmap net $nets {$net getName}]
  set next {}
  set previous {}
  dict for {name inst} $cells {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getName] ni $net_names} {
        continue
      }
      set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : [$iterm getInst]}}]
      if {[llength $loads] == 1 && [dict exists $cells [[lindex $loads 0] getName]]} {
        dict set next $name [lindex $loads 0]
        dict set previous [[lindex $loads 0] getName] 1
      }
    }
  }
  set units {}
  set chained 0
  dict for {name inst} $cells {
    if {[dict exists $previous $name]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    if {[llength $chain] > 1} {
      incr chained
    }
    lappend units [list [expr {-[llength $chain]}] $name $chain]
  }
  set units [lsort -index 1 $units]
  set units [lsort -integer -index 0 $units]

  # Index the rows and the cells that cannot move
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set bucket [ord::microns_to_dbu 5.0]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set obstacles {}
  set held {}
  foreach inst $keep {
    if {[dict exists $cells [$inst getName]]} {
      dict set held [$inst getName] 1
      continue
    }
    set box [$inst getBBox]
    trunk_index obstacles [list [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]] $bucket
  }
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$inst getMaster] isBlock]} {
        set halo [ord::microns_to_dbu 1.0]
        set entry [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
          [expr {[$box yMax] + $halo}]]
      }
      trunk_index obstacles $entry $bucket
    }
  }

  # Lay out the search: offsets on the site grid and rows, nearest first
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
  set step [expr {4 * $site}]
  set offsets {}
  set rows_out [expr {$radius / $row_height}]
  set steps_out [expr {$radius / $step}]
  for {set j -$rows_out} {$j <= $rows_out} {incr j} {
    for {set i -$steps_out} {$i <= $steps_out} {incr i} {
      set dx [expr {$i * $step}]
      set dy [expr {$j * $row_height}]
      if {abs($dx) + abs($dy) <= $radius} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  # Seat each unit
  set zones {}
  set crowded {}
  set stayed {}
  set moved 0
  set farthest 0
  foreach unit $units {
    lassign $unit count name chain
    set inst [lindex $chain 0]
    set box [$inst getBBox]
    set offsets_x {}
    set width 0
    foreach cell $chain {
      if {$width} {
        incr width $site
      }
      lappend offsets_x $width
      incr width [[$cell getMaster] getWidth]
    }
    set height [[$inst getMaster] getHeight]
    # The tree builder's buffers are not yet on rows
    set x0 [$box xMin]
    set y0 [expr {$row_base + round(double([$box yMin] - $row_base) / $row_height) * $row_height}]
    set kept 0
    foreach cell $chain {
      if {[dict exists $held [$cell getName]]} {
        set kept 1
      }
    }
    set seated ""
    foreach offset [lrange $offsets 0 [expr {$kept ? -1 : "end"}]] {
      lassign $offset distance dx dy
      set y [expr {$y0 + $dy}]
      if {![dict exists $rows $y]} {
        continue
      }
      set x ""
      foreach segment [dict get $rows $y] {
        lassign $segment row_low row_high row_site orient
        set x [expr {$row_low + (($x0 + $dx - $row_low) / $row_site) * $row_site}]
        if {$x >= $row_low + $site && $x + $width <= $row_high - $site} {
          break
        }
        set x ""
      }
      if {$x eq ""} {
        continue
      }
      set body [list [expr {$x - $site}] $y [expr {$x + $width + $site}] [expr {$y + $height}]]
      if {[trunk_hits $obstacles $body $bucket]} {
        continue
      }
      set zone [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $width + $reach}] [expr {$y + $height + $reach}]]
      if {[trunk_hits $zones $zone $bucket]} {
        continue
      }
      set seated [list $x $y $orient $zone $distance]
      break
    }
    # Leave a unit that finds no free place where it is
    # Its windows are then parted from its neighbours' below the trunk.
    if {$seated eq ""} {
      if {$kept} {
        lappend stayed $name
      } else {
        lappend crowded $name
      }
      trunk_index zones [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x0 + $width + $reach}] \
        [expr {$y0 + $height + $reach}]] $bucket
      continue
    }
    lassign $seated x y orient zone distance
    foreach cell $chain offset $offsets_x {
      $cell setOrient $orient
      $cell setLocation [expr {$x + $offset}] $y
      $cell setPlacementStatus FIRM
    }
    trunk_index zones $zone $bucket
    if {$distance > 0 || [llength $chain] > 1} {
      incr moved
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "cts: %d trunk cells in %d units (%d chains of two or more), %d moved, farthest %.2f um, %d left\
    in place with no free place within %.1f um: %s" [dict size $cells] [llength $units] $chained $moved \
    [ord::dbu_to_microns $farthest] [llength $crowded] [ord::dbu_to_microns $radius] [lrange $crowded 0 9]]
  puts [format "cts: %d cells kept clear of trunk cells, %d units left in place since they hold one: %s" \
    [llength $keep] [llength $stayed] [lrange $stayed 0 9]]
  return [dict values $cells]
}

# File a box under each bucket it covers
proc trunk_index {index_name box bucket} {
  upvar 1 $index_name index
  lassign $box x0 y0 x1 y1
  for {set i [expr {int(floor(double($x0) / $bucket))}]} {$i <= int(floor(double($x1) / $bucket))} {incr i} {
    for {set j [expr {int(floor(double($y0) / $bucket))}]} {$j <= int(floor(double($y1) / $bucket))} {incr j} {
      dict lappend index "$i,$j" $box
    }
  }
}

# Tell whether a box overlaps any filed box
proc trunk_hits {index box bucket} {
  lassign $box x0 y0 x1 y1
  for {set i [expr {int(floor(double($x0) / $bucket))}]} {$i <= int(floor(double($x1) / $bucket))} {incr i} {
    for {set j [expr {int(floor(double($y0) / $bucket))}]} {$j <= int(floor(double($y1) / $bucket))} {incr j} {
      if {![dict exists $index "$i,$j"]} {
        continue
      }
      foreach other [dict get $index "$i,$j"] {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}
