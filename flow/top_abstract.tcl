# Partition abstract

source flow/kit.tcl
source flow/settings_picrite_cluster.tcl
set_thread_count $::env(NUM_THREADS)

set source_db $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir
if {![file exists $source_db]} {
  error "abstract: no placed partition at $source_db"
}

# Read the placed partition at one corner
# Every view is written in a session with one corner loaded. With both loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set kit_corner [dict get {ss SS ff FF tt TT} $corner]
kit_read_lefs $repair_vts
foreach lib [concat [kit_libs $kit_corner $repair_vts] $kit_macro_libs] {
  read_liberty $lib
}
read_db $source_db
set block [ord::get_db_block]
puts "abstract: $source_db at $corner, [llength [$block getInsts]] instances"

# Read the constraints without input drivers
# write_timing_model folds the clock driver into every arc, so the view is written from the SDC without
# set_driving_cell and the top applies its own drivers. Once the partition has its tree, the clock is
# propagated, so every arc carries the partition's own insertion and the clock pin its clock tree path.
# The tree is built when the clock port drives buffers rather than registers.
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}}]
  if {[$iterm isInputSignal] && ![$master isSequential] && [llength $signals] == 2} {
    set tree_built 1
  }
}
set ::SIGNOFF_MODE func
set ::writing_timing_model 1
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)

# Input slew of the model
# write_timing_model gives each data input one scalar setup time and one hold time, taken at the input
# slew of the session. Written at no slew, the model read eco-top-2's slowest path into a partition
# input 38 ps better than flat timing did: the top drove that input at 162 ps, and the partition's first
# hold buffer then took 174.5 ps; eco-top-5's top passed sign-off at +31.8 ps and missed flat timing by
# 25.0 ps the same way. So setup times are taken at input_slew_limit and hold times at none (the fastest
# data edge is the earliest), and every data input of the handed-over view carries that limit as its
# max_transition, which sign-off's electrical check holds the top to. 150 ps met flat timing in the
# trial model-slew-1 (+13.6 ps), where the top's repair aimed at the limit less its margin and still
# left 4 inputs up to 174.4 ps, 29% over the ECO's aim of 135 ps. The top's own stages therefore read a
# copy, flow_picrite_cluster_CORNER.lib, identical but for a limit of flow_slew_limit: with 100 ps the
# stages before the ECO aim at 75 ps and the ECO at 90, and the same overshoot stays under 150.
set input_slew_limit 150.0
set flow_slew_limit 100.0
set data_inputs [all_inputs -no_clocks]
if {$input_slew_limit > 0} {
  set_input_transition -max $input_slew_limit $data_inputs
  set_input_transition -min 0 $data_inputs
}

# Parasitics
# A routed partition is extracted; a placed one is estimated from its placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $kit_rc
if {$routed} {
  # Extraction annotates the timer only through a SPEF read back
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef_file [file join $out_dir ${design_top}_$corner.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  estimate_parasitics -placement
}
puts "abstract: clock [expr {$tree_built ? "propagated through the partition's tree" : "ideal"}],\
  parasitics [expr {$routed ? "extracted" : "estimated from placement"}]"

# Write the timing model
set lib_file [file join $out_dir ${design_top}_$corner.lib]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib_file

# Give every data input the slew limit at which its setup time was taken
# limited_view FILE LIMIT writes the model with LIMIT as the max_transition of every data input and
# returns how many pins took it.
set input [open $lib_file]
set model_text [read $input]
close $input
set data_names [dict create]
foreach port $data_inputs {
  dict set data_names [get_full_name $port] 1
}
proc limited_view {file limit} {
  global model_text data_names
  set limited 0
  set pin ""
  set lines {}
  foreach line [split $model_text \n] {
    lappend lines $line
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[dict exists $data_names $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend lines [format "%smax_transition : %.1f;" $indent $limit]
      incr limited
    }
  }
  if {$limited != [dict size $data_names]} {
    error "abstract: gave $limited pins the slew limit, but the partition has [dict size $data_names] data inputs"
  }
  set output [open $file w]
  puts -nonewline $output [join $lines \n]
  close $output
  return $limited
}
set flow_lib_file [file join $out_dir flow_${design_top}_$corner.lib]
if {$input_slew_limit > 0} {
  set limited [limited_view $lib_file $input_slew_limit]
  limited_view $flow_lib_file $flow_slew_limit
  puts "abstract: wrote $lib_file, with setup times at $input_slew_limit ps of input slew and that limit on $limited data inputs"
  puts "abstract: wrote $flow_lib_file for the top's stages, the same with a limit of $flow_slew_limit ps"
} else {
  file copy -force $lib_file $flow_lib_file
  puts "abstract: wrote $lib_file, at no input slew, and its copy $flow_lib_file for the top's stages"
}

# Measure the clock insertion to the registers
# The model's clock tree path is taken at an ideal clock edge on the pin, which left it 60 ps under the
# arrivals that flat timing found behind the top's tree. The insertion is measured here with the clock
# port driven as in the partition's own SDC, midway between early and late arrival, and the top's tree
# is balanced to its mean.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
sta::worst_slack_cmd max
set times {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
    lappend times [expr {($early + $late) / 2}]
  }
}
if {![llength $times]} {
  error "abstract: no register with a clock arrival"
}
set insertion_file [file join $out_dir ${design_top}_${corner}_insertion.txt]
set output [open $insertion_file w]
puts $output [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
  [tcl::mathfunc::max {*}$times]]
close $output
puts "abstract: clock insertion min, mean, max [exec cat $insertion_file] ps over [llength $times] registers, in $insertion_file"

# Write the layout view once, from the SS session
if {$corner ne "ss"} {
  exit
}

# Find the reserved tracks
# They are the obstructions that rules_reserve_tracks laid over the whole die on M5 and M6.
set die [$block getDieArea]
set reserved {M5 {} M6 {}}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {![dict exists $reserved $layer]} {
    continue
  }
  if {$layer eq "M5" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    dict lappend reserved M5 [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {$layer eq "M6" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    dict lappend reserved M6 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
dict for {layer centres} $reserved {
  puts "abstract: [llength $centres] reserved $layer tracks"
}

# Draw the M5 and M6 blockages back from each edge to the partition's nearest metal
# The partition's own M5 and M6 metal ends 0.31 to 0.42 um inside its east and south edges, where the
# top's router climbs from the M4 port pins (flow/abstract_edges.tcl).
source flow/abstract_edges.tcl
set clearance [abstract_edge_clearance $block {M5 M6}]

# Write the abstract
# Every layer that the partition uses is blocked whole, then M5 and M6 are opened again along the
# reserved tracks. Each opening reaches to the edge of a wire on the next track, so a top wire on the
# reserved track keeps the minimum spacing to the partition's own wires.
set raw_lef [file join $out_dir ${design_top}_occupied.lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set openings {}
foreach layer {M5 M6} {
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$layer eq "M5"} {
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  dict set openings $layer [expr {double($pitch - [$tech_layer getWidth] / 2) / $dbu}]
}

set input [open $raw_lef]
set lines [split [read $input] \n]
close $input
set lef_file [file join $out_dir $design_top.lef]
set output [open $lef_file w]
set in_obs 0
set layer ""
set opened 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obs && [dict exists $reserved $layer] && [llength [dict get $reserved $layer]]
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set die_x2 [expr {double([$die xMax]) / $dbu}]
    set die_y2 [expr {double([$die yMax]) / $dbu}]
    if {$x1 != 0 || $y1 != 0 || $x2 != $die_x2 || $y2 != $die_y2} {
      error "abstract: the $layer blockage does not cover the die: $x1 $y1 $x2 $y2"
    }
    lassign [abstract_edge_trim $block $clearance $layer $x1 $y1 $x2 $y2] x1 y1 x2 y2
    set opening [dict get $openings $layer]
    set centres [lsort -real [lmap centre [dict get $reserved $layer] {expr {double($centre) / $dbu}}]]
    if {$layer eq "M5"} {
      set low $x1
      set high $x2
    } else {
      set low $y1
      set high $y2
    }
    set start $low
    foreach centre [concat $centres [list [expr {$high + $opening}]]] {
      set end [expr {min($high, $centre - $opening)}]
      if {$end > $start} {
        if {$layer eq "M5"} {
          puts $output [format "%sRECT %.3f %s %.3f %s ;" $indent $start $y1 $end $y2]
        } else {
          puts $output [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 $start $x2 $end]
        }
      }
      set start [expr {max($start, $centre + $opening)}]
    }
    incr opened
    continue
  }
  puts $output $line
}
close $output
if {$opened != 2} {
  error "abstract: expected one blocked rectangle on each of M5 and M6, opened $opened"
}
puts "abstract: wrote $lef_file"
