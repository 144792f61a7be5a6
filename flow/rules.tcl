# Manufacturability rules
#
# These apply the SoC's rules on top of the installed kit and only tighten it.
# The floorplan calls rules_reserve_tracks and rules_clock_ndr once, and every
# stage that legalizes cells calls rules_pad_cells, because padding is not
# kept in the database.

# Reserve one track in four on each given layer
# Obstructions cover the whole die on tracks of the given phase. The width is
# a whole number of four pitches and the grids start at the die's edge, so the
# pattern is symmetric about the vertical centre line and a mirrored copy keeps
# its reserved tracks on the top's grid.
proc rules_reserve_tracks {layers period phase} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set count 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin lines step
      set low [$die xMin]
      set high [$die xMax]
    } else {
      lassign [$grid getGridPatternY 0] origin lines step
      set low [$die yMin]
      set high [$die yMax]
    }
    # Count tracks from the die's edge, where the grid starts
    if {($origin - $low) % $step != 0} {
      error "rules: $name tracks do not start on the die's edge"
    }
    for {set centre [expr {$low + $phase * $step}]} {$centre + $half <= $high} {incr centre [expr {$period * $step}]} {
      if {$centre - $half < $low} {
        continue
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        odb::dbObstruction_create $block $layer [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]
      } else {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]
      }
      incr count
    }
    puts "rules: reserved every ${period}th $name track from track $phase"
  }
  puts "rules: $count routing obstructions on reserved tracks"
}

# Non-default rule for clock nets above the leaf level
proc rules_clock_ndr {layers} {
  set spacing {}
  set width {}
  foreach layer $layers {
    lappend spacing $layer *2
    lappend width $layer *1
  }
  create_ndr -name clock_double_spacing -spacing $spacing -width $width
  puts "rules: clock_double_spacing at double spacing on $layers"
}

# Pad scan flops, clock gates and cells with many signal pins
# Masters are found by their pins: a scan flop has SE and SI, a clock gate
# GCLK, and any other cell counts its signal pins.
proc rules_pad_cells {pin_count sites} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          lappend pins [$mterm getName]
        }
      }
      set scan [expr {"SE" in $pins && "SI" in $pins}]
      set gate [expr {"GCLK" in $pins}]
      if {$scan || $gate || [llength $pins] >= $pin_count} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left $sites -right $sites
  puts "rules: $sites site padding on [llength $masters] masters"
}

# Open a window below the trunk around each trunk pin
# Each pin gets a window reaching access beyond it, cut back where it would
# meet another pin's window, of the same net or another, so that a gap of
# at least gap remains between any two windows. The pins of one cell, and of
# cells that abut in a row (a clock gate and its root buffer, a delay line),
# keep their windows joined, since they stand within each other's reach. A lower-layer wire then
# stays within one pin's reach, which is what the rules check allows as
# pin access. Where two trunk nets' windows joined, the router ran one net
# through the other's window, and a net whose own pins stood 1 to 2 um apart
# joined them below the trunk.
proc rules_trunk_windows {nets access gap} {
  set pins {}
  set cells {}
  foreach net $nets {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[string match *dbITerm* $term]} {
        set box [[$term getInst] getBBox]
      }
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set windows [lmap pin $pins {
    lassign $pin x0 y0 x1 y1
    list [expr {$x0 - $access}] [expr {$y0 - $access}] [expr {$x1 + $access}] [expr {$y1 + $access}]
  }]

  # Cut each pair of meeting windows midway between their pins
  # A gap of 0 leaves the windows joined.
  if {$gap <= 0} {
    puts "rules: [llength $windows] trunk pin windows, not parted"
    return $windows
  }
  set order [lsort -integer -indices [lmap window $windows {lindex $window 0}]]
  set reach [expr {2 * $access + $gap}]
  set abut [ord::microns_to_dbu 0.5]
  set joined 0
  foreach i $order {
    lassign [lindex $pins $i] ax0 ay0 ax1 ay1
    foreach j $order {
      if {$j <= $i} {
        continue
      }
      lassign [lindex $pins $j] bx0 by0 bx1 by1
      set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$dx >= $reach || $dy >= $reach} {
        continue
      }
      # Pins of one cell, or of cells that abut in a row, keep one window
      lassign [lindex $cells $i] cx0 cy0 cx1 cy1
      lassign [lindex $cells $j] ex0 ey0 ex1 ey1
      if {max($dx, $dy) < $gap || max($ex0 - $cx1, $cx0 - $ex1, $ey0 - $cy1, $cy0 - $ey1) < $abut} {
        incr joined
        continue
      }
      lassign [lindex $windows $i] wx0 wy0 wx1 wy1
      lassign [lindex $windows $j] vx0 vy0 vx1 vy1
      if {$dx >= $dy} {
        if {$ax1 <= $bx0} {
          set middle [expr {($ax1 + $bx0) / 2}]
          set wx1 [expr {min($wx1, $middle - $gap / 2)}]
          set vx0 [expr {max($vx0, $middle + $gap - $gap / 2)}]
        } else {
          set middle [expr {($bx1 + $ax0) / 2}]
          set vx1 [expr {min($vx1, $middle - $gap / 2)}]
          set wx0 [expr {max($wx0, $middle + $gap - $gap / 2)}]
        }
      } else {
        if {$ay1 <= $by0} {
          set middle [expr {($ay1 + $by0) / 2}]
          set wy1 [expr {min($wy1, $middle - $gap / 2)}]
          set vy0 [expr {max($vy0, $middle + $gap - $gap / 2)}]
        } else {
          set middle [expr {($by1 + $ay0) / 2}]
          set vy1 [expr {min($vy1, $middle - $gap / 2)}]
          set wy0 [expr {max($wy0, $middle + $gap - $gap / 2)}]
        }
      }
      lset windows $i [list $wx0 $wy0 $wx1 $wy1]
      lset windows $j [list $vx0 $vy0 $vx1 $vy1]
    }
  }
  puts "rules: [llength $windows] trunk pin windows, $joined pairs of pins on one cell or on abutting cells left joined"
  return $windows
}

# Block every routing layer below the trunk but for the windows
# The obstructions are cut as horizontal bands and returned, so that the
# caller can remove them after routing.
proc rules_block_below_trunk {windows min_layer trunk_layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set breaks [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend breaks [expr {max([$die yMin], [lindex $window 1])}] [expr {min([$die yMax], [lindex $window 3])}]
  }
  set breaks [lsort -integer -unique $breaks]
  set bands {}
  foreach low [lrange $breaks 0 end-1] high [lrange $breaks 1 end] {
    set covered {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 < $high && $y1 > $low} {
        lappend covered [list [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]]
      }
    }
    set x [$die xMin]
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval x0 x1
      if {$x0 > $x} {
        lappend bands [list $x $low $x0 $high]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend bands [list $x $low [$die xMax] $high]
    }
  }
  set obstructions {}
  set first [[$tech findLayer $trunk_layer] getRoutingLevel]
  set lowest [[$tech findLayer $min_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level < $first} {
      foreach band $bands {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$band]
      }
    }
  }
  puts "rules: [llength $obstructions] obstructions below $trunk_layer"
  return $obstructions
}

# List a net's wire shapes
# Each is {layer x_low y_low x_high y_high segment|via}; a via gives its pads.
proc rules_wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list $layer [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}] via]
        }
      }
    }
  }
  return $shapes
}

# Count a net's wire segments below a routing level outside its pins' reach
proc rules_stray_segments {net reach level} {
  set zones [lmap term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
      [expr {[$box yMax] + $reach}]
  }]
  set count 0
  foreach shape [rules_wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$kind ne "segment" || [$layer getRoutingLevel] >= $level} {
      continue
    }
    set inside 0
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {$x0 >= $zx0 && $y0 >= $zy0 && $x1 <= $zx1 && $y1 <= $zy1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr count
    }
  }
  return $count
}
