# Trunk nets that the global route detoured
#
# With the signal nets competing for M6 and M7, the top's global route took
# clknet_2_2__leaf_u_hub_stage.stage_clk in clean-14 up the east side and back along the north edge:
# 322.6 um of guides on the trunk layers for a net whose pins a spanning tree joins in 198.9 um (206.3 um
# in clean-13). The hub stage's gated subtree then clocked its registers up to 100 ps late at global
# route and 75 ps late at sign-off, and flat skew rose to 149.2 ps. Nothing after the tree balances
# again, so such a net is routed again globally before the trunk stage's detailed route, alone, where
# the signal nets are held and only the trunk's own wires and the floorplan's obstructions stand.

# Rectilinear spanning tree length of a net's pins, in um
proc trunk_span_um {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  # Prim's algorithm on the Manhattan distance
  set reached [dict create 0 1]
  set distance [lrepeat $count inf]
  set current 0
  set total 0
  for {set step 1} {$step < $count} {incr step} {
    lassign [lindex $points $current] cx cy
    set best -1
    set best_distance inf
    for {set i 0} {$i < $count} {incr i} {
      if {[dict exists $reached $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
      if {[lindex $distance $i] < $best_distance} {
        set best_distance [lindex $distance $i]
        set best $i
      }
    }
    dict set reached $best 1
    set total [expr {$total + $best_distance}]
    set current $best
  }
  return [ord::dbu_to_microns $total]
}

# Length of a net's guides on the given routing level and above, in um
# A guide box is one global-route cell wide, so each counts its long side less its short one.
proc trunk_guide_um {net level} {
  set total 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] < $level} {
      continue
    }
    set box [$guide getBox]
    set total [expr {$total + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  return [ord::dbu_to_microns $total]
}

# Trunk nets whose guides exceed their spanning tree by both the ratio and the length given
# Returns a list of {net guide_um span_um}.
proc trunk_detoured_nets {nets level ratio excess} {
  set found {}
  foreach net $nets {
    set guide [trunk_guide_um $net $level]
    set span [trunk_span_um $net]
    if {$guide > $ratio * $span && $guide - $span > $excess} {
      lappend found [list $net $guide $span]
    }
  }
  return $found
}

# Route the given trunk nets again globally, alone
# Every other net must already be held (special, without guides), as the trunk stage holds the signal
# nets; the other trunk nets are held here too and get their guides back.
proc trunk_reroute_alone {detoured trunk} {
  set held {}
  foreach net $trunk {
    if {$net in $detoured} {
      $net clearGuides
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    lappend held $net $guides
    $net clearGuides
    $net setSpecial
  }
  global_route -allow_congestion
  foreach {net guides} $held {
    $net clearSpecial
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
}
