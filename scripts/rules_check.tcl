# Manufacturability rules check
#
# usage (from the repository root):
#   RULES_DB=file.odb LEVEL=picrite_cluster|picrite openroad -no_init -exit scripts/rules_check.tcl

# Lower-layer wire within this distance of one of the net's own pins counts as
# pin access, not as trunk. The router needs such pieces to climb from the M1
# and M4 pins to the trunk layers.
set pin_access_um 1.0
# RULES_LISTED lines of each section are printed (default 20)
set listed_lines [expr {[info exists ::env(RULES_LISTED)] && $::env(RULES_LISTED) ne "" ? $::env(RULES_LISTED) : 20}]

proc say {text} {
  puts "rules_check: $text"
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {x_low y_low x_high y_high} {
  return "([microns $x_low], [microns $y_low]) to ([microns $x_high], [microns $y_high])"
}

# Read plain settings
# Only plain 'set name value' lines are read, and a braced value becomes a list.
proc read_settings {path} {
  set settings {}
  set input [open $path]
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*set\s+(\w+)\s+(\S.*?)\s*$} $line -> name value] && ![regexp {[\[\$]} $value]} {
      dict set settings $name [string trim $value "{}"]
    }
  }
  close $input
  return $settings
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    error "the settings do not set $name"
  }
  return [dict get $settings $name]
}

# Walk the shapes of a net's routing
# Calls body with shape set to {layer x_low y_low x_high y_high kind}, kind
# being segment or via. Vias give one shape per metal layer.
proc foreach_shape {net shape_var body} {
  upvar 1 $shape_var shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set db_shape [$path_shape cget -shape]
      if {[$db_shape isVia]} {
        set via [$db_shape getTechVia]
        if {$via eq "NULL"} {
          set via [$db_shape getVia]
        }
        set point [$path_shape cget -point]
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] ne "ROUTING"} {
            continue
          }
          set shape [list $layer [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
            [expr {[$point getX] + [$via_box xMax]}] [expr {[$point getY] + [$via_box yMax]}] via]
          uplevel 1 $body
        }
      } else {
        set shape [list [$path_shape cget -layer] [$db_shape xMin] [$db_shape yMin] [$db_shape xMax] [$db_shape yMax] segment]
        uplevel 1 $body
      }
    }
  }
}

# Print one section
proc report_section {title lines total detail} {
  puts ""
  puts $title
  foreach line [lrange $lines 0 [expr {$::listed_lines - 1}]] {
    puts "  $line"
  }
  if {[llength $lines] > $::listed_lines} {
    puts "  ... [expr {[llength $lines] - $::listed_lines}] more"
  }
  puts "  total $total$detail"
}

proc check {} {
  global pin_access_um dbu

  # Find the inputs
  # RULES_SETTINGS, RULES_SDC and RULES_CLOCK_PORTS override the level's own,
  # and RULES_PARTITION_SETTINGS the placed partition's.
  set level [env_or LEVEL ""]
  set database [env_or RULES_DB ""]
  if {$level eq "" || $database eq ""} {
    error "set RULES_DB to a routed database and LEVEL to picrite_cluster or picrite"
  }
  set settings_file [env_or RULES_SETTINGS flow/settings_$level.tcl]
  set sdc_file [env_or RULES_SDC constraints/$level.sdc]
  foreach path [list $database $settings_file] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set settings [read_settings $settings_file]
  set trunk_layers [setting $settings clock_ndr_layers]
  # The floorplan reserves tracks on the strap layers
  set reserved_layers [setting $settings strap_layers]
  set period [setting $settings reserved_track_period]
  set phase [setting $settings reserved_track_phase]
  set pin_count [setting $settings padded_pin_count]
  set sites [setting $settings padding_sites]
  set partition [expr {[dict exists $settings partition] ? [dict get $settings partition] : ""}]

  # Read the database
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$database holds no block"
  }
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  say "$database, block [$block getName], level $level, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
  say "rules from $settings_file: trunk layers $trunk_layers, every ${period}th track from track $phase reserved on\
    $reserved_layers, $sites site padding on scan flops, clock gates and cells with $pin_count or more signal pins"

  # Find the reserved tracks
  # The floorplan lays one obstruction over the whole die on each reserved
  # track. The same tracks are derived from the rule and the block's grid, and
  # the two must agree.
  set die [$block getDieArea]
  set reserved {}
  foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name in the technology"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no $name track grid in the block"
    }
    set half [expr {[$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] origin lines step
      lassign [list [$die xMin] [$die xMax]] low high
    } else {
      lassign [$grid getGridPatternY 0] origin lines step
      lassign [list [$die yMin] [$die yMax]] low high
    }
    set derived {}
    for {set centre [expr {$low + $phase * $step}]} {$centre + $half <= $high} {incr centre [expr {$period * $step}]} {
      if {$centre - $half >= $low} {
        lappend derived $centre
      }
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {$vertical && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend obstructed [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {!$vertical && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend obstructed [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set obstructed [lsort -integer -unique $obstructed]
    if {![llength $obstructed]} {
      error "no reserved-track obstructions on $name, so the rule was not applied to this block"
    }
    if {$obstructed ne $derived} {
      set extra [lmap centre $obstructed {expr {$centre in $derived ? [continue] : [microns $centre]}}]
      set missing [lmap centre $derived {expr {$centre in $obstructed ? [continue] : [microns $centre]}}]
      error "the $name obstructions differ from the rule: [llength $missing] tracks without one (first\
        [lrange $missing 0 4]), [llength $extra] off the rule (first [lrange $extra 0 4])"
    }
    dict set reserved $layer [dict create name $name vertical $vertical first [lindex $derived 0] \
      last [lindex $derived end] spacing [expr {$period * $step}]]
    say "reserved tracks: [llength $derived] on $name, read from the obstructions and equal to the rule on the\
      block's grid (pitch [microns $step] um, first at [microns [lindex $derived 0]] um)"
  }

  # Find the partition's reserved tracks
  # Both levels count reserved tracks from their own die's edge. The
  # partition's tracks come from its own rule on its die, and the openings in
  # its abstract's M5 and M6 obstructions must sit on exactly those tracks.
  set partition_lines {}
  set placed_partitions {}
  set partition_reserved {}
  if {$partition ne ""} {
    set partition_file [env_or RULES_PARTITION_SETTINGS flow/settings_$partition.tcl]
    if {![file readable $partition_file]} {
      error "cannot read $partition_file"
    }
    set partition_settings [read_settings $partition_file]
    set partition_period [setting $partition_settings reserved_track_period]
    set partition_phase [setting $partition_settings reserved_track_phase]
    if {[setting $partition_settings strap_layers] ne $reserved_layers} {
      error "$partition reserves tracks on [setting $partition_settings strap_layers], the top on $reserved_layers"
    }
    set master [[ord::get_db] findMaster $partition]
    if {$master eq "NULL"} {
      error "no $partition master in $database"
    }
    set master_width [$master getWidth]
    set master_height [$master getHeight]
    # The most that the abstract draws its obstructions back from an edge (flow/abstract_edges.tcl)
    set edge_margin [expr {round(0.5 * $dbu)}]
    foreach name $reserved_layers {
      set layer [$tech findLayer $name]
      set vertical [dict get $reserved $layer vertical]
      set pitch [expr {round([setting $partition_settings [string tolower $name]_pitch] * $dbu)}]
      set size [expr {$vertical ? $master_width : $master_height}]
      set half [expr {[$layer getWidth] / 2}]
      set centres {}
      for {set centre [expr {$partition_phase * $pitch}]} {$centre + $half <= $size} {incr centre [expr {$partition_period * $pitch}]} {
        if {$centre - $half >= 0} {
          lappend centres $centre
        }
      }

      # Read the openings
      # The abstract draws each obstruction back from the die's edges by up to edge_margin
      # (flow/abstract_edges.tcl), so one that runs across the die but for those margins counts. The
      # margins before the first obstruction and after the last are open, and so are the tracks in them.
      set spans {}
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical && [$box yMin] <= $edge_margin && [$box yMax] >= $master_height - $edge_margin} {
          lappend spans [list [$box xMin] [$box xMax]]
        } elseif {!$vertical && [$box xMin] <= $edge_margin && [$box xMax] >= $master_width - $edge_margin} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
      set openings {}
      set first ""
      set reach {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$first eq ""} {
          set first $low
        }
        if {$reach ne "" && $low > $reach} {
          lappend openings [expr {($reach + $low) / 2}]
        }
        set reach [expr {$reach eq "" ? $high : max($reach, $high)}]
      }
      if {![llength $openings]} {
        error "the $partition abstract has no openings in its $name obstructions"
      }
      # An opening on a reserved track may straddle the margin's end, so one period more may stay open.
      set open_limit [expr {$edge_margin + $partition_period * $pitch}]
      if {$first > $open_limit || $reach < $size - $open_limit} {
        error "the $partition abstract's $name obstructions leave more than [microns $open_limit] um open at an edge"
      }
      set inner [lmap centre $centres {expr {$centre > $first && $centre < $reach ? $centre : [continue]}}]
      if {$openings ne $inner} {
        set extra [lmap centre $openings {expr {$centre in $centres ? [continue] : [microns $centre]}}]
        set missing [lmap centre $inner {expr {$centre in $openings ? [continue] : [microns $centre]}}]
        error "the $partition abstract's $name openings differ from its rule: [llength $missing] tracks without\
          one (first [lrange $missing 0 4]), [llength $extra] off the rule (first [lrange $extra 0 4])"
      }
      dict set partition_reserved $layer $centres
      say "$partition reserved tracks: [llength $centres] on $name, from its rule on its [microns $master_width] x\
        [microns $master_height] um die and equal to its abstract's openings"
    }

    # Find the placed partitions
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $master} {
        lappend placed_partitions $inst
      }
    }
    set names [lmap inst $placed_partitions {$inst getName}]
    if {[dict exists $settings partition_instances]} {
      foreach name [dict get $settings partition_instances] {
        if {$name ni $names} {
          error "$name is not an instance of $partition in the block"
        }
      }
    }
    if {![llength $placed_partitions]} {
      error "the block places no $partition"
    }
  }

  # Check the partitions' reserved tracks in top coordinates
  # A mirrored axis counts from the far edge. MY keeps M6, MX keeps M5.
  set partition_count 0
  set partition_checked 0
  foreach inst $placed_partitions {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      error "[$inst getName] is placed in $orient, which turns its M5 tracks horizontal"
    }
    lassign [$inst getLocation] x y
    set counts {}
    dict for {layer centres} $partition_reserved {
      set top [dict get $reserved $layer]
      set spacing [dict get $top spacing]
      set first [dict get $top first]
      set last [dict get $top last]
      set half [expr {[$layer getWidth] / 2}]
      if {[dict get $top vertical]} {
        lassign [list $x $master_width [expr {$orient in {MY R180}}]] origin size flipped
      } else {
        lassign [list $y $master_height [expr {$orient in {MX R180}}]] origin size flipped
      }
      set placed {}
      foreach centre $centres {
        dict set placed [expr {$flipped ? $origin + $size - $centre : $origin + $centre}] 1
      }
      set off [lmap centre [dict keys $placed] \
        {expr {$centre >= $first && $centre <= $last && ($centre - $first) % $spacing == 0 ? [continue] : $centre}}]
      set crossing 0
      set unopened 0
      set index [expr {max(0, int(ceil(double($origin + $half - $first) / $spacing)))}]
      for {set centre [expr {$first + $index * $spacing}]} {$centre <= min($last, $origin + $size - $half)} {incr centre $spacing} {
        incr crossing
        if {![dict exists $placed $centre]} {
          incr unopened
        }
      }
      incr partition_count [expr {[llength $off] + $unopened}]
      incr partition_checked [dict size $placed]
      lappend counts "[expr {[dict size $placed] - [llength $off]}] of [dict size $placed] on [dict get $top name]"
      if {[llength $off] || $unopened} {
        set where ""
        if {[llength $off]} {
          set shift [expr {([lindex $off 0] - $first) % $spacing}]
          if {2 * $shift > $spacing} {
            set shift [expr {$shift - $spacing}]
          }
          set where " (first at [microns [lindex $off 0]] um, [microns $shift] um from the nearest)"
        }
        lappend partition_lines [format "%-12s %-4s %-3s %d of %d partition tracks off the top's%s, %d of %d top\
          tracks across it with no opening" [$inst getName] $orient [dict get $top name] [llength $off] \
          [dict size $placed] $where $unopened $crossing]
      }
    }
    say "[$inst getName] $orient at ([microns $x], [microns $y]): reserved tracks on the top's [join $counts {, }]"
  }

  # Find the clock ports
  if {[env_or RULES_CLOCK_PORTS ""] ne ""} {
    set clock_ports [env_or RULES_CLOCK_PORTS ""]
  } else {
    if {![file readable $sdc_file]} {
      error "cannot read $sdc_file for the clock ports"
    }
    set input [open $sdc_file]
    set clock_ports {}
    foreach line [split [read $input] \n] {
      if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\s*\]} $line -> ports]} {
        lappend clock_ports {*}$ports
      }
    }
    close $input
  }
  if {![llength $clock_ports]} {
    error "no clock ports: no create_clock on a port in $sdc_file"
  }

  # Trace the clock tree
  # Buffers and inverters (one signal input, one signal output) and clock gates
  # (a GCLK output) pass the clock on, and a partition's clock pin starts the
  # partition's own tree. A net that drives only these is above the leaf level.
  set pending {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port is not in the block or not connected"
    }
    lappend pending [$bterm getNet]
  }
  set clock_nets {}
  set above_leaf {}
  set mixed 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net 1
    set tree_sinks 0
    set leaf_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ni {INPUT INOUT}} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set inputs {}
      set outputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          lappend outputs [$mterm getName]
        } else {
          lappend inputs [$mterm getName]
        }
      }
      set through ""
      if {[$master isBlock]} {
        if {[$master getName] eq $partition} {
          incr tree_sinks
        } else {
          incr leaf_sinks
        }
        continue
      } elseif {"GCLK" in $outputs && [[$iterm getMTerm] getName] eq "CLK"} {
        set through GCLK
      } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set through [lindex $outputs 0]
      }
      if {$through eq ""} {
        incr leaf_sinks
        continue
      }
      incr tree_sinks
      set output [[$iterm getInst] findITerm $through]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    if {$tree_sinks && !$leaf_sinks} {
      lappend above_leaf $net
    } elseif {$tree_sinks} {
      incr mixed
    }
  }
  set trunk_level [tcl::mathfunc::min {*}[lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]]
  set lowest [lindex $trunk_layers 0]
  foreach name $trunk_layers {
    if {[[$tech findLayer $name] getRoutingLevel] == $trunk_level} {
      set lowest $name
    }
  }
  say "clock tree from [join $clock_ports {, }]: [dict size $clock_nets] nets, [llength $above_leaf] above the leaf\
    level, $mixed driving both tree cells and registers (counted as leaf nets)"

  # Check that the block is routed
  # Without routing the padding is still checked, but the run fails.
  set not_routed ""
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set unrouted [lmap net $above_leaf {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {!$routed} {
    set not_routed "the database holds no signal routing"
  } elseif {[llength $unrouted]} {
    set not_routed "[llength $unrouted] clock nets above the leaf level have no routing (first [lrange $unrouted 0 4])"
  }

  # Check the clock layers
  set reach [expr {round($pin_access_um * $dbu)}]
  set clock_lines {}
  set access 0
  set longest_access 0
  foreach net [expr {$not_routed eq "" ? $above_leaf : {}}] {
    set zones {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach_shape $net shape {
      lassign $shape layer x_low y_low x_high y_high kind
      if {$kind ne "segment" || [$layer getRoutingLevel] >= $trunk_level} {
        continue
      }
      set near 0
      foreach zone $zones {
        lassign $zone zx_low zy_low zx_high zy_high
        if {$x_low >= $zx_low && $y_low >= $zy_low && $x_high <= $zx_high && $y_high <= $zy_high} {
          set near 1
          break
        }
      }
      if {$near} {
        incr access
        set longest_access [expr {max($longest_access, $x_high - $x_low, $y_high - $y_low)}]
        continue
      }
      lappend clock_lines [format "%-28s %-3s %s, %s um" [$net getName] [$layer getName] \
        [box_text $x_low $y_low $x_high $y_high] [microns [expr {max($x_high - $x_low, $y_high - $y_low)}]]]
    }
  }

  # Check the padding
  # Fillers, decaps and taps may stand in the padding, because the flow pads
  # only while it legalizes cells and fills the gaps afterwards.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
  set listed_masters {}
  set padding_lines {}
  set listed 0
  set filled 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $listed_masters $name]} {
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          lappend pins [$mterm getName]
        }
      }
      dict set listed_masters $name [expr {[$master isCore] && ([string match SDF* $name] || [string match ICG* $name] \
        || ("SE" in $pins && "SI" in $pins) || "GCLK" in $pins || [llength $pins] >= $pin_count)}]
    }
    if {![dict get $listed_masters $name]} {
      continue
    }
    incr listed
    if {![$inst isPlaced]} {
      lappend padding_lines [format "%-28s %-22s not placed" [$inst getName] $name]
      continue
    }
    set box [$inst getBBox]
    set row ""
    if {[dict exists $rows [$box yMin]]} {
      foreach candidate [dict get $rows [$box yMin]] {
        if {[lindex $candidate 0] <= [$box xMin] && [$box xMax] <= [lindex $candidate 1]} {
          set row $candidate
          break
        }
      }
    }
    if {$row eq ""} {
      lappend padding_lines [format "%-28s %-22s at %s, in no row" [$inst getName] $name \
        [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      continue
    }
    lassign $row row_low row_high site_width
    set pad [expr {$sites * $site_width}]
    foreach {side low high} [list left [expr {[$box xMin] - $pad}] [$box xMin] right [$box xMax] [expr {[$box xMax] + $pad}]] {
      if {$low < $row_low || $high > $row_high} {
        lappend padding_lines [format "%-28s %-22s %s side at the row end, x %s um" [$inst getName] $name $side \
          [microns [expr {$side eq "left" ? [$box xMin] : [$box xMax]}]]]
        continue
      }
      foreach other [dict get $by_row [$box yMin]] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMax] <= $low || [$other_box xMin] >= $high} {
          continue
        }
        set other_master [$other getMaster]
        set other_name [$other_master getName]
        if {[$other_master isFiller] || [$other_master isEndCap] || [$other_master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match FILLER* $other_name] || [string match DECAP* $other_name] || [string match TAPCELL* $other_name]} {
          incr filled
          continue
        }
        lappend padding_lines [format "%-28s %-22s %s side, %s um from %s (%s)" [$inst getName] $name $side \
          [microns [expr {$side eq "left" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]] \
          [$other getName] $other_name]
      }
    }
  }

  # Check the reserved tracks
  set reserved_lines {}
  set checked 0
  foreach net [expr {$not_routed eq "" ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach_shape $net shape {
      lassign $shape layer x_low y_low x_high y_high kind
      if {![dict exists $reserved $layer]} {
        continue
      }
      incr checked
      dict with reserved $layer {
        if {$vertical} {
          lassign [list $x_low $x_high [expr {$y_high - $y_low >= $x_high - $x_low}]] low high along
        } else {
          lassign [list $y_low $y_high [expr {$x_high - $x_low >= $y_high - $y_low}]] low high along
        }
        # First reserved centre strictly inside the shape
        set index [expr {int(floor(double($low - $first) / $spacing)) + 1}]
        set centre [expr {$first + max(0, $index) * $spacing}]
        if {$centre > $low && $centre < $high && $centre <= $last} {
          set position [expr {$kind eq "via" ? "via on" : ($along && $centre * 2 == $low + $high ? "along" : "across")}]
          lappend reserved_lines [format "%-28s %-3s %-6s track at %s um, %s" [$net getName] $name $position \
            [microns $centre] [box_text $x_low $y_low $x_high $y_high]]
        }
      }
    }
  }

  # Report
  set clock_count [llength $clock_lines]
  set padding_count [llength $padding_lines]
  set reserved_count [llength $reserved_lines]
  if {$not_routed eq ""} {
    report_section "Clock segments below $lowest on nets above the leaf level" $clock_lines $clock_count \
      " ($access pin-access segments within $pin_access_um um of a pin of their net not counted, longest\
      [microns $longest_access] um)"
  } else {
    puts "\nClock segments below $lowest on nets above the leaf level\n  not checked: $not_routed"
  }
  report_section "Unpadded listed cells" $padding_lines $padding_count \
    " of $listed listed cells ($filled fillers, decaps or taps in padding sites)"
  if {$not_routed eq ""} {
    report_section "Signal wires on reserved tracks" $reserved_lines $reserved_count \
      " of $checked wire and via shapes on [join $reserved_layers { and }]"
  } else {
    puts "\nSignal wires on reserved tracks\n  not checked: $not_routed"
  }
  if {$partition eq ""} {
    puts "\nPartition reserved tracks off the top's\n  none placed at this level"
  } else {
    report_section "Partition reserved tracks off the top's" $partition_lines $partition_count \
      " over [llength $placed_partitions] instances of $partition ($partition_checked partition tracks)"
  }
  puts ""
  if {$not_routed ne ""} {
    error "$not_routed, so the clock layers and reserved tracks were not checked"
  }
  return [list $clock_count $padding_count $reserved_count $partition_count]
}

if {[catch {check} counts]} {
  say "cannot check: $counts"
  say "FAIL"
  exit 1
}
lassign $counts clock_count padding_count reserved_count partition_count
set summary "clock segments $clock_count, unpadded cells $padding_count, reserved-track wires $reserved_count,\
  misaligned partition tracks $partition_count"
if {$clock_count || $padding_count || $reserved_count || $partition_count} {
  say "FAIL $summary"
  exit 1
}
say "PASS $summary"
exit 0
