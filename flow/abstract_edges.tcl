# Blockages of an abstract drawn back from the block's edges
# Blocked whole, a strap layer of a block reaches its edge, where a router above it climbs from the
# block's M4 port pins; eco-top-3's detailed route left an M6 wire end 53 nm from that blockage at a
# partition's pin edge. The block's own metal on such a layer usually ends some way inside each edge, so
# each blockage is drawn back from an edge as far as the nearest metal of its layer, at most a limit, and
# a wire above still keeps its spacing to that metal. flow/top_abstract.tcl and flow/views.tcl both write
# the abstract with these procedures, so that the two agree to the byte.

# Distance from each edge of the die's bounding box to the nearest metal on each layer, in database units
# Returns a dictionary of layer name to {west south east north}, each at most limit_um (0.5 um keeps
# the top's wires to short climbs over the block's edge). Wires, vias
# (their whole outline on both metal layers), supply straps, port pins and macros (their whole outline)
# count; blockages do not, since they are no metal.
proc abstract_edge_clearance {block layers {limit_um 0.5}} {
  set die [$block getDieArea]
  set limit [expr {round($limit_um * [$block getDefUnits])}]
  set clearance {}
  foreach layer $layers {
    dict set clearance $layer [list $limit $limit $limit $limit]
  }
  set boxes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
          } else {
            set names [list [[$shape getTechLayer] getName]]
          }
          foreach name $names {
            if {[dict exists $clearance $name]} {
              lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set names [list [[$box getTechLayer] getName]]
        }
        foreach name $names {
          if {[dict exists $clearance $name]} {
            lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[dict exists $clearance $name]} {
          lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach name $layers {
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    lassign [dict get $clearance $name] west south east north
    dict set clearance $name [list [expr {min($west, $x1 - [$die xMin])}] [expr {min($south, $y1 - [$die yMin])}] \
      [expr {min($east, [$die xMax] - $x2)}] [expr {min($north, [$die yMax] - $y2)}]]
  }
  dict for {name trims} $clearance {
    puts "abstract: $name blockage drawn back from the west, south, east and north edges by\
      [join [lmap trim $trims {format %.3f [expr {double(max(0, $trim)) / [$block getDefUnits]}]}] {, }] um"
  }
  return $clearance
}

# One blockage rectangle in microns, each side that lies on the die's bounding box drawn back by the
# clearance of its layer; returns the four coordinates, each written with three decimals
proc abstract_edge_trim {block clearance layer x1 y1 x2 y2} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  set trims {0 0 0 0}
  if {[dict exists $clearance $layer]} {
    set trims [lmap trim [dict get $clearance $layer] {expr {double(max(0, $trim)) / $dbu}}]
  }
  lassign $trims west south east north
  if {abs($x1 - [lindex $bounds 0]) < 1e-6} {
    set x1 [expr {$x1 + $west}]
  }
  if {abs($y1 - [lindex $bounds 1]) < 1e-6} {
    set y1 [expr {$y1 + $south}]
  }
  if {abs($x2 - [lindex $bounds 2]) < 1e-6} {
    set x2 [expr {$x2 - $east}]
  }
  if {abs($y2 - [lindex $bounds 3]) < 1e-6} {
    set y2 [expr {$y2 - $north}]
  }
  return [lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]
}
