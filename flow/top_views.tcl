# Top level views

# Read the timing views at SS and FF
# The partition has a view of its own at each corner, and the SRAMs' typical view stands in at both.
proc top_read_libs {} {
  global repair_vts kit_macro_libs partition_libs
  foreach {corner kit_corner} {ss SS ff FF} {
    if {![file exists [dict get $partition_libs $corner]]} {
      error "top: no $corner timing model of the partition at [dict get $partition_libs $corner]"
    }
  }
  set shared [lsearch -all -inline -not -exact $kit_macro_libs [dict get $partition_libs ss]]
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach lib [concat [kit_libs $kit_corner $repair_vts] $shared [list [dict get $partition_libs $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Outline of the notched die, counter-clockwise from the origin
proc top_die_outline {} {
  global die_width die_height notch_x notch_y
  return [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
}

# Snap a length in microns down to a grid
proc top_snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Trace one scan chain from its scan-in port to its scan-out port
# Buffers and inverters on the way are passed. Each register's QN must reach exactly one SI pin, or, at
# the end of the chain, the two-input gate whose other input is the scan enable and whose output drives
# the scan-out port. Returns the registers in chain order, or raises an error at the first break.
proc top_trace_chain {block in_port out_port enable_port} {
  set enable_net [[$block findBTerm $enable_port] getNet]
  set out_net [[$block findBTerm $out_port] getNet]
  set chain {}
  set visited {}
  set net [[$block findBTerm $in_port] getNet]
  while {1} {
    lassign [top_scan_loads $net] si_pins gates
    if {[llength $si_pins] > 1} {
      error "$in_port: [llength $si_pins] SI pins after [llength $chain] registers:\
        [lmap iterm [lrange $si_pins 0 2] {[$iterm getInst] getName}]"
    }
    if {[llength $si_pins] == 1} {
      set inst [[lindex $si_pins 0] getInst]
      if {[dict exists $visited [$inst getName]]} {
        error "$in_port: loops back to [$inst getName]"
      }
      dict set visited [$inst getName] 1
      lappend chain [$inst getName]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "$in_port: [$inst getName] has no QN net"
      }
      continue
    }
    # End of chain: a gate with the enable on its other input, driving the port through buffers
    foreach gate $gates {
      lassign $gate inst pin
      set enabled 0
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $pin} {
          set enabled [expr {[top_scan_source [$iterm getNet]] eq $enable_net}]
        } elseif {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$enabled && $output ne "" && $output ne "NULL" && $out_net in [top_scan_buffered $output]} {
        return $chain
      }
    }
    error "$in_port: after [llength $chain] registers the chain reaches neither an SI pin nor $out_port through a\
      gate enabled by $enable_port"
  }
}

# Loads of a net, through buffers and inverters
# Returns {SI pins} and {{instance pin} of other two-input gates}.
proc top_scan_loads {net} {
  set si_pins {}
  set gates {}
  foreach load_net [top_scan_buffered $net] {
    foreach iterm [$load_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend si_pins $iterm
      } elseif {[llength $inputs] == 2 && ![[$inst getMaster] isSequential]} {
        lappend gates [list $inst $iterm]
      }
    }
  }
  return [list $si_pins $gates]
}

# A net and every net behind buffers and inverters on it
proc top_scan_buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isSequential] && ![$master isBlock]
          && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return $nets
}

# The net that drives a net through buffers and inverters
proc top_scan_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential] || [[lindex $inputs 0] getNet] eq "NULL"} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Mean clock insertion inside the partition at a corner, in ps
# The abstract writes the insertion measured on the partition with its clock port driven; without that
# file, the midpoint of the model's clock tree paths stands in.
proc top_partition_insertion {corner} {
  global partition_insertion partition_libs
  set measured [dict get $partition_insertion $corner]
  if {[file readable $measured]} {
    set input [open $measured]
    lassign [read $input] low mean high
    close $input
    return $mean
  }
  set input [open [dict get $partition_libs $corner]]
  set text [read $input]
  close $input
  set pin [string range $text [string first {pin("clk")} $text] end]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $pin -> value]} {
      error "top: no $kind on the clock pin of the $corner timing model"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Boxes around the partition corners where a pin wall begins, in um
# Each partition's ports stand in one wall along one edge at the M4 pitch pair, the first of them 1.1 um
# from a corner. The wires of that end turn the corner into the channel below, where the router found
# too few tracks beside the partition's obstruction. Returns {x0 y0 x1 y1} boxes of half size $half
# centred on each such corner.
proc top_pin_corner_boxes {block half} {
  global partition
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set box [$inst getBBox]
    lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}] x0 y0 x1 y1
    set ends {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [llength [[$iterm getMTerm] getMPins]] == 0} {
        continue
      }
      set pin [$iterm getBBox]
      set px [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set py [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      # The corner nearest each pin that lies within the half size
      foreach cx [list $x0 $x1] {
        foreach cy [list $y0 $y1] {
          if {abs($px - $cx) + abs($py - $cy) < $half} {
            dict set ends [list $cx $cy] 1
          }
        }
      }
    }
    foreach corner [dict keys $ends] {
      lassign $corner cx cy
      lappend boxes [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
    }
  }
  return $boxes
}

# Cut every row that overlaps a box {x0 y0 x1 y1} in um, keeping the pieces either side of it.
# Returns the number of rows cut.
proc top_cut_rows {block box} {
  lassign [lmap v $box {ord::microns_to_dbu $v}] x0 y0 x1 y1
  set cut 0
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb yMax] <= $y0 || [$rb yMin] >= $y1 || [$rb xMax] <= $x0 || [$rb xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] ox oy
    set orient [$row getOrient]
    set direction [$row getDirection]
    set sites [$row getSiteCount]
    set name [$row getName]
    # Sites wholly left of the box, and the first site wholly right of it
    set left [expr {max(0, min($sites, ($x0 - $ox) / $width))}]
    set right [expr {max(0, min($sites, ($x1 - $ox + $width - 1) / $width))}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_a $site $ox $oy $orient $direction $left $width
    }
    if {$right < $sites} {
      odb::dbRow_create $block ${name}_b $site [expr {$ox + $right * $width}] $oy $orient $direction \
        [expr {$sites - $right}] $width
    }
    incr cut
  }
  return $cut
}

# M5 tracks that the power grid's straps take, as {pitch_in_tracks vdd_track vss_track}: the same rule as
# the grid's, midway between reserved tracks that count from the die's edge, first past the core's edge,
# VDD then VSS half a strap pitch later, repeating every strap_tracks M5 tracks.
proc top_m5_strap_tracks {} {
  global reserved_track_period reserved_track_phase strap_tracks core_margin m5_pitch
  set period $reserved_track_period
  set first [expr {$reserved_track_phase + $period / 2}]
  set start [expr {round($core_margin / $m5_pitch)}]
  set first [expr {$first + int(ceil(double($start + $period - $first) / $period)) * $period}]
  set pitch [dict get $strap_tracks M5]
  return [list $pitch [expr {$first % $pitch}] [expr {($first + $pitch / 2) % $pitch}]]
}

# Rename the instances whose names hold a bus index inside them
# insert_buffer names a port's buffer after the port and appends a number (port_buffer_bundle_alu[0]1),
# and sign-off's SPEF reader did not match the escaped pin names of 1,030 such nets. Each takes the name
# with its brackets turned into underscores; returns the number renamed.
proc top_clean_instance_names {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {\[[0-9]+\].} $name]} {
      continue
    }
    set clean [string map {[ _ ] _} $name]
    if {[$block findInst $clean] ne "NULL"} {
      error "top: cannot rename $name, $clean is taken"
    }
    $inst rename $clean
    incr renamed
  }
  return $renamed
}

# Size up the drivers of slow clock leaves
# A leaf of the register tree spanned 92 x 89 um of the hub, and its clock pins reached 104 ps of slew
# at TT against 60 (eco-top-2's first sign-off). Splitting it clocked its far half 28 ps later and
# broke hold by 18 ps at FF, so the leaf's driver takes the strongest buffer instead, where a leaf
# that drives only registers and SRAMs has a clock pin over the threshold at SS. Returns each sized
# driver with its worst slew.
proc top_size_clock_leaves {block partition threshold buffer} {
  set sized {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    set plain 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master getName] eq $partition || !([$master isSequential] || [$master isBlock])} {
        set plain 0
      } else {
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    if {$plain && $driver ne "" && $worst > $threshold && [string match BUF* [[$driver getMaster] getName]]} {
      replace_cell [$driver getName] $buffer
      lappend sized [list [$driver getName] [format %.1f $worst]]
    }
  }
  return $sized
}
