# Clock trunk route

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the design
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
source flow/rules.tcl

# Hold every net but the trunk
# The nets above the clock tree's leaves, which carry the clock rule, are routed first and alone. The
# router takes only nets with guides, so every other net keeps its guides aside and is held as special.
set trunk {}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double_spacing"} {
    lappend trunk $net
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
puts "trunk: [llength $trunk] trunk nets, [expr {[llength $held] / 2}] nets held"

# Route the detoured trunk nets again, alone
# A trunk net whose guides on the trunk layers exceed its pins' spanning tree by trunk_detour_ratio and by
# trunk_detour_excess (um) takes new guides from a global route of its own (flow/trunk_detours.tcl).
source flow/trunk_detours.tcl
set trunk_level [[$tech findLayer [lindex $clock_route_layers 0]] getRoutingLevel]
set detoured [trunk_detoured_nets $trunk $trunk_level $trunk_detour_ratio $trunk_detour_excess]
foreach item $detoured {
  lassign $item net guide span
  puts [format "trunk: %s detoured, %.1f um of guides on the trunk layers for a spanning tree of %.1f um" \
    [$net getName] $guide $span]
}
if {[llength $detoured]} {
  set nets [lmap item $detoured {lindex $item 0}]
  trunk_reroute_alone $nets $trunk
  foreach net $nets {
    puts [format "trunk: %s routed again alone, %.1f um of guides on the trunk layers" [$net getName] \
      [trunk_guide_um $net $trunk_level]]
  }
}
puts "trunk: [llength $detoured] detoured trunk nets routed again"

# Block the layers below the trunk
# Routed alone on the floorplan's straps and reserved tracks, the trunk still left 70 segments below
# its layers, because the router prices a lower layer no higher than a guide's layer. Every routing
# layer below the trunk is blocked but for a window around each trunk pin, within the rules check's
# pin-access allowance of 1 um and kept apart from every other pin's window.
set windows [rules_trunk_windows $trunk [ord::microns_to_dbu $trunk_window] [ord::microns_to_dbu $trunk_window_gap]]
set obstructions [rules_block_below_trunk $windows $min_route_layer [lindex $clock_route_layers 0]]

# Route the trunk
detailed_route -output_drc $build_dir/5_2_trunk_drc.rpt -droute_end_iter 64 -verbose 1

# Restore the held nets
# The detailed route stage routes them in a session of its own: in this one the router kept them as
# special nets and stopped on their restored guides (DRT-0218).
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach {net guides} $held {
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer box congested term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $term
    $restored setIsJumper $jumper
  }
}
foreach net $trunk {
  $net clearGuides
}

# Count the router's violations
set violations 0
if {[file exists $build_dir/5_2_trunk_drc.rpt]} {
  set input [open $build_dir/5_2_trunk_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
}
puts "trunk: $violations routing violations on the trunk"

# Count the nets that left their own windows
# A trunk net can still drop into another trunk pin's window to change tracks below the trunk. A
# second detailed route in this session kept the first one's obstructions and wrote the same wires
# again, and in a session of its own the routed nets' wires met the obstructions in 2,716 violations,
# so these are only counted here, for the rules check to list.
set strays [lmap net $trunk {
  expr {[rules_stray_segments $net [ord::microns_to_dbu $trunk_window] $trunk_level] ? [$net getName] : [continue]}
}]
puts "trunk: [llength $strays] nets with wire below [lindex $clock_route_layers 0] outside their own windows:\
  [lrange $strays 0 9]"
write_db $build_dir/5_2_trunk.odb
