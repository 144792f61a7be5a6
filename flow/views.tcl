# Hand-off views of a finished level

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
set source_db $build_dir/6_final.odb
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) ne ""} {
  set source_db $::env(VIEW_SOURCE)
}
set_thread_count $::env(NUM_THREADS)

if {$view ni {lef lib sdc}} {
  error "views: VIEW must be lef, lib or sdc, not '$view'"
}
if {![file exists $source_db]} {
  error "views: no finished database at $source_db; run make final LEVEL=$::env(LEVEL) first"
}
file mkdir $view_dir

# Layout view
if {$view eq "lef"} {
  read_db $source_db
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  puts "views: $source_db, abstract of [$block getName]"

  # Find the reserved tracks
  # They are the obstructions that the floorplan laid across the whole die
  # on the strap layers.
  set reserved {}
  foreach layer $strap_layers {
    dict set reserved $layer {}
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {![dict exists $reserved $layer]} {
      continue
    }
    if {[[$box getTechLayer] getDirection] eq "VERTICAL" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      dict lappend reserved $layer [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[[$box getTechLayer] getDirection] eq "HORIZONTAL" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      dict lappend reserved $layer [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  dict for {layer centres} $reserved {
    if {![llength $centres]} {
      error "views: no reserved $layer tracks in the database"
    }
    puts "views: [llength $centres] reserved $layer tracks"
  }

  # Tile the outline with rectangles
  # Each band between two corner heights is cut where the outline's vertical
  # edges cross it, so the notch of the top stays outside every obstruction.
  set outline [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] ne [lindex $points end]} {
    lappend points [lindex $points 0]
  }
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set outline_boxes {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && min($y0, $y1) < $middle && max($y0, $y1) > $middle} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline_boxes [lmap value [list $left $low $right $high] {format %.3f [expr {double($value) / $dbu}]}]
    }
  }
  set rectangular [expr {[llength $outline_boxes] == 1}]
  puts "views: outline of [expr {[llength $points] - 1}] corners in [llength $outline_boxes] rectangles"

  # Write the abstract
  # Every layer that the level uses is blocked whole, then the strap layers
  # are opened again along the reserved tracks. Each opening reaches the edge
  # of a wire on the next track, so a wire on the reserved track keeps the
  # minimum spacing to the level's own wires.
  # The strap layers' blockages are drawn back from each edge to the level's nearest metal on them
  # (flow/abstract_edges.tcl).
  source flow/abstract_edges.tcl
  set clearance [abstract_edge_clearance $block $strap_layers]
  set raw_lef $view_dir/${design_top}_occupied.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set openings {}
  foreach layer $strap_layers {
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
      set pitch [lindex [$grid getGridPatternX 0] 2]
    } else {
      set pitch [lindex [$grid getGridPatternY 0] 2]
    }
    dict set openings $layer [list [expr {double($pitch - [$tech_layer getWidth] / 2) / $dbu}] [$tech_layer getDirection]]
  }
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

  set input [open $raw_lef]
  set lines [split [read $input] \n]
  close $input
  set lef_file $view_dir/$design_top.lef
  set output [open $lef_file w]
  set in_obstruction 0
  set layer ""
  set opened {}
  set trimmed 0
  set supply_pins 0
  foreach line $lines {
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      incr supply_pins
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set whole [expr {abs($x1 - [lindex $die_box 0]) < 1e-6 && abs($y1 - [lindex $die_box 1]) < 1e-6
        && abs($x2 - [lindex $die_box 2]) < 1e-6 && abs($y2 - [lindex $die_box 3]) < 1e-6}]
      if {!$rectangular && $whole} {
        set pieces $outline_boxes
        incr trimmed
      } elseif {[dict exists $openings $layer]} {
        set pieces [list [list $x1 $y1 $x2 $y2]]
      } else {
        puts $output $line
        continue
      }
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {![dict exists $openings $layer]} {
          puts $output "${indent}RECT $x1 $y1 $x2 $y2 ;"
          continue
        }
        lassign [abstract_edge_trim $block $clearance $layer $x1 $y1 $x2 $y2] x1 y1 x2 y2
        lassign [dict get $openings $layer] opening direction
        set centres [lsort -real [lmap centre [dict get $reserved $layer] {expr {double($centre) / $dbu}}]]
        lassign [expr {$direction eq "VERTICAL" ? [list $x1 $x2] : [list $y1 $y2]}] low high
        set start $low
        foreach centre [concat $centres [list [expr {$high + $opening}]]] {
          set end [expr {min($high, $centre - $opening)}]
          if {$end > $start} {
            if {$direction eq "VERTICAL"} {
              puts $output [format "%sRECT %.3f %s %.3f %s ;" $indent $start $y1 $end $y2]
            } else {
              puts $output [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 $start $x2 $end]
            }
          }
          set start [expr {max($start, $centre + $opening)}]
        }
      }
      if {[dict exists $openings $layer]} {
        dict incr opened $layer
      }
      continue
    }
    puts $output $line
  }
  close $output
  file delete $raw_lef
  foreach layer $strap_layers {
    set count [expr {[dict exists $opened $layer] ? [dict get $opened $layer] : 0}]
    if {$count != 1} {
      error "views: expected one blocked rectangle on $layer to open, found $count"
    }
  }
  if {!$rectangular} {
    puts "views: $trimmed whole-die obstructions cut to the outline"
  }
  if {!$supply_pins} {
    error "views: the abstract has no supply pin; the database holds no power grid"
  }
  set supplies [lmap port [$block getBTerms] {expr {[$port getSigType] in {POWER GROUND} ? [$port getName] : [continue]}}]
  puts "views: [expr {[llength [$block getBTerms]] - [llength $supplies]}] signal pins, supply pins [join $supplies {, }]"
  puts "views: wrote $lef_file"
  exit
}

# Read the finished level at one corner
# Each session loads one corner alone: with several loaded, the fast view
# takes the slow clock-to-output and hides hold misses above this level.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set libs [concat [kit_libs $kit_corner $repair_vts] $kit_macro_libs]
if {[info exists partition]} {
  # The settings name the partition's SS model among the macros; each corner takes its own.
  set libs [lsearch -all -inline -not -exact $libs [dict get $partition_libs ss]]
  lappend libs [dict get $partition_handoff_libs $corner]
}

# Read the clock gates without the condition on their clock arc
# The kit times a gate's falling GCLK only when (ENA) + (!ENA * SE), which
# the timer cannot resolve with scan_en held at 1, so in shift every register
# behind a gate lost its clock and left the mean arrival that the port budgets
# count from. Sign-off reads the gates without the condition, and so do these
# sessions, from copies that the session deletes.
set gate_dir [file join $view_dir gates_[pid]]
file mkdir $gate_dir
set cleared 0
foreach index [lsearch -all -glob $libs *_SEQ_*] {
  set input [open [lindex $libs $index]]
  set text [read $input]
  close $input
  incr cleared [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy [file join $gate_dir [file tail [lindex $libs $index]]]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  lset libs $index $copy
}
if {!$cleared} {
  error "views: no clock gate arc with the condition (ENA) + (!ENA * SE) in the kit's sequential views"
}
puts "views: $cleared clock gate arcs read without their condition"

# Read the views, the database and its parasitics
suppress_message STA 1212
suppress_message STA 1111
foreach lib $libs {
  if {![file exists $lib]} {
    error "views: no timing view at $lib"
  }
  read_liberty $lib
}
file delete -force $gate_dir
read_db $source_db
set block [ord::get_db_block]
set spef_file [file rootname $source_db].spef
read_spef $spef_file
puts "views: $source_db with $spef_file at $corner, [llength [$block getInsts]] instances"

# Resolve the constraints of one mode
# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read after the parasitics and written out with that
# register named.
set ::clock_tree_built 1
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set sdc_file $view_dir/${design_top}_${mode}_$corner.sdc
  write_sdc $sdc_file
  puts "views: wrote $sdc_file"
  exit
}

# Read the constraints without input drivers
# write_timing_model folds the clock port's driver into every arc, so the
# SDC's set_driving_cell is skipped while it is read, and the level above
# applies its own drivers. scan_en is then freed, so that the model carries
# the scan arcs as well as the functional ones.
set ::env(SIGNOFF_MODE) func
set ::writing_timing_model 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::views_skipped_drivers
}
set views_skipped_drivers 0
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
unset_case_analysis [get_ports $scan_enable_port]
puts "views: constraints read without their $views_skipped_drivers set_driving_cell commands, $scan_enable_port free"

# Write the timing model
set lib_file $view_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib_file
puts "views: wrote $lib_file"
