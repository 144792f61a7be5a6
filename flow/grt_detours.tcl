# Trunk nets that the top's global route detoured, routed again before the repairs
#
# The top's global route took clknet_2_2__leaf_u_hub_stage.stage_clk the long way round in some runs:
# 322.6 um of guides for a spanning tree of 198.9 um on clean-14's clock-stage database at 3 threads,
# 348.8 um for 199.2 um on clean-15's at 11 threads. The direct way west along the channel between C2
# and C3 had room: routed again with every other net's route in place and no bound on capacity, the net
# took 197.8 um on clean-14's database and the global route still reported no overflow. The detour
# comes from the congestion iterations, in which the trunk net gave way to signal nets on the channel's
# M6, and it changes with the placement and the thread count. The hub stage's registers were then
# clocked up to 170 ps late at global route, and the repairs worked against that. Here such a net is
# routed again in the global router's incremental mode before any repair, so that the repairs and the
# trunk stage see the same trunk.

source flow/trunk_detours.tcl

# Trunk nets: those that carry the clock rule
proc grt_trunk_nets {block} {
  set trunk {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_double_spacing"} {
      lappend trunk $net
    }
  }
  return $trunk
}

# Route the given nets again in the incremental global route
# The incremental route takes only nets whose pins changed, so each net first loses one load pin, is
# routed without it, and gets it back in a second round. Both rounds route with unbounded capacity,
# so the net takes its shortest way on its layers; the congestion report of the next global route
# shows any overflow that this leaves.
proc grt_reroute_direct {nets} {
  set loose {}
  global_route -start_incremental
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loose $iterm $net
        $iterm disconnect
        break
      }
    }
  }
  global_route -end_incremental -infinite_cap
  global_route -start_incremental
  foreach {iterm net} $loose {
    $iterm connect $net
  }
  global_route -end_incremental -infinite_cap
  if {[llength $loose] != 2 * [llength $nets]} {
    error "grt: [expr {[llength $loose] / 2}] of [llength $nets] detoured trunk nets had a load pin to route them again by"
  }
}

# Find the detoured trunk nets and route them again; returns the nets routed again
# A net counts as detoured as in the trunk stage: guides on the trunk layers over RATIO times its pins'
# spanning tree and over it by EXCESS um.
proc grt_fix_detours {block level ratio excess} {
  set trunk [grt_trunk_nets $block]
  if {![llength $trunk]} {
    error "grt: no trunk net carries the clock rule"
  }
  set detoured [trunk_detoured_nets $trunk $level $ratio $excess]
  foreach item $detoured {
    lassign $item net guide span
    puts [format "grt: %s detoured, %.1f um of guides on the trunk layers for a spanning tree of %.1f um" \
      [$net getName] $guide $span]
  }
  if {[llength $detoured]} {
    set nets [lmap item $detoured {lindex $item 0}]
    grt_reroute_direct $nets
    foreach net $nets {
      puts [format "grt: %s routed again, %.1f um of guides on the trunk layers" [$net getName] \
        [trunk_guide_um $net $level]]
    }
  }
  puts "grt: [llength $trunk] trunk nets, [llength $detoured] detoured and routed again"
  return [lmap item $detoured {lindex $item 0}]
}

# Give the nets routed again guides on the trunk layers
# The incremental route does not keep a net that it routes again to the clock layers: in trial-15 the
# hub stage's subtree net took 38 um of its guides on M5 and 15 um on M4. The repairs time the net on
# that route, whose length is the direct way's; before the stage saves its database, each such net
# takes the guides of a global route of its own on the trunk layers, with every other net held, as
# in the trunk stage, which then routes the trunk alone on those guides. The global router's own
# routes no longer match the guides after this, so nothing estimates parasitics from them later.
proc grt_guides_on_trunk_layers {block nets level} {
  if {![llength $nets]} {
    return
  }
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend others $net
    }
  }
  trunk_reroute_alone $nets $others
  foreach net $nets {
    set below 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getRoutingLevel] < $level} {
        set below [expr {$below + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      }
    }
    puts [format "grt: %s guides on the trunk layers, %.1f um, %.1f um below them" [$net getName] \
      [trunk_guide_um $net $level] [ord::dbu_to_microns $below]]
  }
}
