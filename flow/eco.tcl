# Timing ECO on the routed partition

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/rules.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the routed design
# Used only when the final timing misses; 5_eco.odb then takes the place of
# 5_route.odb in the final stage (make final ECO=1).
kit_read_libs $repair_vts
read_db $build_dir/5_route.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Read parasitics for each corner
# ECO_SPEF names a sign-off extraction to use in place of this session's own.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef $build_dir/5_eco_before.spef
  write_spef $spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
puts [format "eco: before, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Record placements and connections
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
  }
  return $pins
}
set before [snapshot $block]
set pins_before [net_pins $block]

# Repair
# Parasitics of nets that the repair touches are estimated from their
# incremental global routes.
remove_fillers
source $kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
rules_pad_cells $padded_pin_count $padding_sites
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# Legalize the new and resized cells alone
set locked {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $state 2] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed or moved
set after [snapshot $block]
set pins_after [net_pins $block]
set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set dropped 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: [dict size $changed] nets changed, wires of $dropped dropped"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/5_eco_antenna.rpt

# Save
write_db $build_dir/5_eco.odb
