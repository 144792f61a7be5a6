# ECO on the routed block

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/rules.tcl
source flow/hold_mend.tcl
source flow/hold_stems.tcl
source flow/port_buffers.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the routed design
# 5_eco.odb takes the place of 5_route.odb in the final stage (make final
# ECO=1). The stage routes again the nets of the router's remaining
# violations and, given ECO_PARASITICS, repairs timing first.
# A second pass (ECO_PASS=2, make final ECO=2) repairs 5_eco.odb again from sign-off's extraction of
# the first pass's routed result, into 5_eco2.odb. The first pass judges every net on the extraction
# from before its own route, which changes the wires around the nets it touches: in clean-9 the port
# net of bundle_lsu[47] kept its wire and pins but was extracted at 5.8 fF after the route against
# 9.0 fF before, and a path that the first pass left at +4.9 ps of hold or more reached sign-off at
# -3.1 ps.
# The top reads its partition's and SRAMs' views with the kit's, and frees the scan ports for hold
# repair, as its own stages do, so that shift-mode hold is repaired too.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass ni {1 2}} {
  error "eco: ECO_PASS must be 1 or 2, not $eco_pass"
}
set source_name [expr {$eco_pass == 1 ? "5_route" : "5_eco"}]
set stage_name [expr {$eco_pass == 1 ? "5_eco" : "5_eco2"}]
set top [expr {$::env(LEVEL) eq "picrite"}]
if {$top} {
  source flow/top_views.tcl
  read_db $build_dir/$source_name.odb
  top_read_libs
  top_clean_instance_names [ord::get_db_block]
  set free_ports {scan_en scan_mode}
} else {
  kit_read_libs $repair_vts
  read_db $build_dir/$source_name.odb
  set free_ports {}
}
set_dont_use $kit_dont_use
set block [ord::get_db_block]
remove_fillers
source $kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]

# Read sign-off parasitics
# Only with sign-off's extraction in ECO_PARASITICS, a folder holding SS.spef and FF.spef, each read into
# its own corner. extract_parasitics in this session leaves the wires in a form that the router then
# reads as a second copy of every net (1.2 million violations), and the flow's own extraction read the
# routed partition's hold 8 ps better than sign-off did.
# Hold is repaired to a small margin, slew to a margin under the 320 ps limit. A hold margin of 15 ps took
# 799 delay cells (2.1% of the area) for 966 endpoints, and the router did not settle around them. One of
# 6 ps put a delay cell on dma_in_valid, whose hold stood at +4.2 ps: this session read its setup as
# +0.7 ps and sign-off, with the cell's routed wire, as -17.5 ps at SS. With 3 ps that path is left
# alone. A guard on setup (-setup_margin 30) stopped the repair of every path, the inputs' too.
set eco_hold_margin 3
set eco_slew_margin 10
set eco_mend_cell HB1xp67_ASAP7_75t_L
set eco_mend_setup_room 25
set eco_access_rounds 3
set repair 0
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  set repair 1
}
if {$eco_pass > 1 && !$repair} {
  error "eco: pass $eco_pass needs sign-off's extraction in ECO_PARASITICS"
}

# Hold margin at the top's input registers
# Flat timing counts the input delays from the register nearest the mean clock arrival of every
# register of the die, which came 4.3 ps earlier at FF than the top's own in clean-9, so a path from an
# input port meets flat hold only with that much slack at sign-off. Registers fed from the ports with hold checks
# get a delay cell at their data pin below this margin, where setup has eco_mend_setup_room.
set eco_port_hold_margin 10
set eco_unheld_ports {clk pclk scan_en scan_mode rst_n presetn}
if {$repair} {
  foreach {corner file} {ss SS.spef ff FF.spef} {
    set spef [file join $::env(ECO_PARASITICS) $file]
    if {![file readable $spef]} {
      error "eco: no parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}

# Read the constraints
# After the parasitics, so that the port budgets count from the mean clock arrival of the extracted tree,
# as sign-off's do; read before them, the reference register was one clocked later than sign-off's, and
# the flow read a hold miss of 8.5 ps at an input as met.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# List the register pins that input ports reach through gates
# The walk goes through combinational cells and stops at registers, SRAMs and partitions. The database
# escapes brackets in instance names and the timer does not, so the pins are named without escapes.
proc port_fed_pins {block ports} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        dict set found [string map {\\ {}} [$iterm getName /]] 1
      } elseif {![$master isBlock]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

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
set changed {}

# Legalize the new and resized cells alone
proc legalize_new_cells {block before} {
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
}

# Repair timing
if {$repair} {
  puts [format "eco: before, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_check_types -max_slew -max_capacitance -violators
  rules_pad_cells $padded_pin_count $padding_sites
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  global_route -start_incremental

  if {$top} {
    # Buffer the ports that still meet logic
    set ported [buffer_ports_meeting_logic $block BUFx2_ASAP7_75t_L eco_port_]
    puts "eco: [llength $ported] ports buffered: $ported"

    # Size up the clock leaves that are still slow
    # Global route sizes the slow leaves first (flow/top_grt.tcl). One sized here has its input net,
    # above the leaf level, routed again with the signal nets and no lower layer blocked (9 clock
    # segments below M6 in clean-10, 44 in clean-14), so the log names every one.
    set sized [top_size_clock_leaves $block $partition $clock_leaf_slew $clock_leaf_buffer]
    puts "eco: [llength $sized] clock leaf drivers sized up to $clock_leaf_buffer: $sized"
  }

  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -repair_tns 100
  if {[llength $free_ports]} {
    unset_case_analysis [get_ports $free_ports]
  }
  set prefix [expr {$eco_pass == 1 ? "eco" : "eco$eco_pass"}]
  if {$top} {
    # The nets that feed the partitions' inputs take no hold delay (flow/hold_stems.tcl)
    stem_repair_hold $block $partition $stem_skipped_pins {repair_timing -hold -hold_margin $eco_hold_margin} \
      $eco_hold_margin $eco_mend_setup_room $eco_mend_cell ${prefix}_stem_hold
  } else {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  set mended [mend_hold $eco_hold_margin $eco_mend_setup_room $eco_mend_cell ${prefix}_hold]
  puts "eco: $mended hold endpoints mended with $eco_mend_cell"
  if {$top} {
    set held_ports [lmap port [get_ports *] {
      expr {[get_property $port direction] eq "input" && [get_full_name $port] ni $eco_unheld_ports ? $port : [continue]}
    }]
    set port_loads [port_fed_pins $block [lmap port $held_ports {get_full_name $port}]]
    set port_pins [lmap pin [all_registers -data_pins] {
      expr {[dict exists $port_loads [string map {\\ {}} [get_full_name $pin]]] ? $pin : [continue]}
    }]
    if {![llength $port_pins]} {
      error "eco: no register data pin is fed from the input ports"
    }
    set mended [mend_hold $eco_port_hold_margin $eco_mend_setup_room $eco_mend_cell ${prefix}_port_hold $port_pins]
    puts "eco: [llength $port_pins] register data pins fed from [llength $held_ports] input ports,\
      $mended mended to $eco_port_hold_margin ps"
  }
  if {[llength $free_ports]} {
    set_case_analysis 0 [get_ports $free_ports]
  }

  # Close the incremental route
  # On the partition routed without a violation, the incremental pass reported congestion beside the
  # port wall (GRT-0116); the detailed router then routes the few changed nets there.
  legalize_new_cells $block $before
  global_route -end_incremental -allow_congestion

  # Repair slew again on estimated parasitics
  # The extraction has no parasitics for the nets that the repair added, so they were timed without wire
  # (EST-0027), and a slew buffer of the top's first ECO drove 451 ps at sign-off against 320. The
  # incremental global route keeps no routes of the routed nets to estimate from, so every net is
  # estimated from its placement here, and slew is repaired once more.
  estimate_parasitics -placement
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  legalize_new_cells $block $before

  # Note every net whose pins changed or moved
  set after [snapshot $block]
  set moved 0
  set added 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
      incr moved
    }
  }
  puts "eco: $added cells added, $moved cells moved"
  set pins_after [net_pins $block]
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
  global_route -end_incremental -allow_congestion
}

# Add the nets of the router's remaining violations
set report $build_dir/${source_name}_drc.rpt
if {![file exists $report]} {
  error "eco: no router report $report"
}
set input [open $report]
set text [read $input]
close $input
set violations [regexp -all -line {^\s*violation type:} $text]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set changed $name 1
  }
}
puts "eco: $violations router violations in $report"

# Add the nets of the pins that an earlier round's router found without an access point
set access_file $build_dir/${stage_name}_access.txt
set access_round [expr {[info exists ::env(ECO_ACCESS_ROUND)] ? $::env(ECO_ACCESS_ROUND) : 0}]
if {$access_round == 0} {
  file delete $access_file
} else {
  set input [open $access_file]
  foreach pin [split [string trim [read $input]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net at the pin $pin from $access_file"
    }
    dict set changed [[$iterm getNet] getName] 1
  }
  close $input
  puts "eco: round [expr {$access_round + 1}], with the nets of the pins in $access_file"
}

# Drop the wires of the changed nets
set dropped 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: [dict size $changed] nets to route, wires of $dropped dropped"

# List the signal nets that have pins to join and no wire
proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}

# Give guides to the open nets that the incremental route left without
# In a trial of the second pass, the incremental global route dropped the wires of 9 of the 84 changed
# nets and gave them no guides, so the detailed router left them open. A full global route (5 s at the
# top) gives every net guides and keeps the wires; the guides of the routed nets are cleared below.
set unguided [lmap net [open_nets $block] {expr {[llength [$net getGuides]] ? [continue] : $net}}]
if {[llength $unguided]} {
  puts "eco: [llength $unguided] open nets without guides, global route of every net:\
    [lmap net [lrange $unguided 0 9] {$net getName}]"
  global_route -allow_congestion
  foreach net $unguided {
    dict set changed [$net getName] 1
  }
}

# Route the changed nets
# The router takes every net that has guides, so the nets that keep their
# wires lose their guides first. With nothing to route the router is not run,
# since it stops on a design without guides (DRT-0626).
# A pin that the router finds without an access point stops it (DRT-1231): on the top it was the scan
# enable pin of a register that the ECO had not touched. The stage then runs again in a new session,
# which drops the wires of each such pin's net as well (listed in 5_eco_access.txt), at most
# eco_access_rounds times. A second detailed route in the session of the first one, after its error,
# left 53 to 89 violations, shorts among them, in nets that the first had not reached.
if {$dropped || [dict size $changed]} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    }
  }
  puts "eco: guides of $kept routed nets cleared"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/${stage_name}_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set routed_log [utl::teeStringEnd]
  if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $routed_log] {set pin}]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $access_round >= $eco_access_rounds} {
      error "eco: detailed route stopped in round [expr {$access_round + 1}]: $message"
    }
    set output [open $access_file a]
    foreach pin [lsort -unique $pins] {
      puts $output $pin
      puts "eco: round [expr {$access_round + 1}]: $pin has no access point; the stage runs again with its net"
    }
    close $output
    set ::env(ECO_ACCESS_ROUND) [expr {$access_round + 1}]
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) flow/eco.tcl >@ stdout 2>@ stderr
    exit 0
  }
} else {
  file copy -force $report $build_dir/${stage_name}_drc.rpt
  puts "eco: nothing to route"
}

# The top fills with decaps as well, as its global route stage does
if {$top} {
  filler_placement $fill_cells
} else {
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
}
global_connect
check_placement -verbose

# Stop on a net that the router left open
set open [open_nets $block]
if {[llength $open]} {
  error "eco: [llength $open] nets left without a wire: [lmap net [lrange $open 0 9] {$net getName}]"
}
check_antennas -report_file $build_dir/${stage_name}_antenna.rpt

# Count the router's violations
set input [open $build_dir/${stage_name}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $input]]
close $input
puts "eco: $violations routing violations"

# Save
write_db $build_dir/$stage_name.odb
