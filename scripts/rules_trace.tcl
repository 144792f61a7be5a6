# Clock layer trace
#
# usage (from the repository root):
#   RULES_DB=file.odb LEVEL=picrite_cluster|picrite RULES_REPORT=rules.rpt TRACE_OUT=trace.tsv \
#     openroad -no_init -exit scripts/rules_trace.tcl
# RULES_REPORT is the rules check's report with every line listed (RULES_LISTED=1000).

proc say {text} {
  puts "rules_trace: $text"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc setting {name} {
  set input [open flow/settings_$::env(LEVEL).tcl]
  set text [read $input]
  close $input
  if {![regexp -line "^\\s*set\\s+$name\\s+(.+)\$" $text -> value]} {
    error "the settings do not set $name"
  }
  return [string trim $value "{} "]
}

source flow/rules.tcl

read_db $::env(RULES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set trunk_layers [setting clock_ndr_layers]
set reserved_layers [setting strap_layers]
set period [setting reserved_track_period]
set phase [setting reserved_track_phase]
set reach [expr {round(1.0 * $dbu)}]

# Read the offending segments
set segments {}
set input [open $::env(RULES_REPORT)]
set in_section 0
foreach line [split [read $input] \n] {
  if {[string match "Clock segments below*" $line]} {
    set in_section 1
    continue
  }
  if {!$in_section} {
    continue
  }
  if {[regexp {^\s+total } $line]} {
    break
  }
  if {[regexp {^\s+\.\.\. } $line]} {
    error "the report does not list every segment: run the check with RULES_LISTED=1000"
  }
  if {![regexp {^\s+(\S+)\s+(M\d)\s+\(([-\d.]+), ([-\d.]+)\) to \(([-\d.]+), ([-\d.]+)\), ([\d.]+) um$} $line \
        -> name layer x0 y0 x1 y1 length]} {
    error "unparsed line: $line"
  }
  lappend segments [list $name $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] $length]
}
close $input
if {!$in_section} {
  error "no clock segment section in $::env(RULES_REPORT)"
}
say "[llength $segments] segments from $::env(RULES_REPORT)"

# Collect the trunk nets and their pin zones
set trunk_nets {}
set zones {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_double_spacing"} {
    continue
  }
  dict set trunk_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    lappend zones [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [[[$iterm getInst] getMaster] getName] [grow [box_of [$iterm getBBox]] $reach]]
  }
  foreach bterm [$net getBTerms] {
    lappend zones [list [$net getName] [$bterm getName] port [grow [box_of [$bterm getBBox]] $reach]]
  }
}
say "[dict size $trunk_nets] nets with the clock rule, [llength $zones] pin zones"

# Collect the shapes on the trunk layers and the layer below them
set levels [lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]
set lowest_level [tcl::mathfunc::min {*}$levels]
set watched {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest_level - 1 && $level <= [tcl::mathfunc::max {*}$levels]} {
    dict set watched [$layer getName] {}
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [dict exists $watched [$layer getName]]} {
          dict lappend watched [$layer getName] [list strap [$net getName] [box_of $sbox]]
        }
      }
    }
    continue
  }
  set kind [expr {[dict exists $trunk_nets [$net getName]] ? "clock" : "signal"}]
  foreach shape [rules_wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    set name [$layer getName]
    if {[dict exists $watched $name]} {
      dict lappend watched $name [list $kind [$net getName] [list $x0 $y0 $x1 $y1]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [dict exists $watched [$layer getName]]} {
    dict lappend watched [$layer getName] [list reserved "" [box_of $box]]
  }
}
# Take a macro's or partition's outline on each layer that it obstructs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $watched [$layer getName]]} {
      dict set layers [$layer getName] 1
    }
  }
  foreach name [dict keys $layers] {
    dict lappend watched $name [list macro [$inst getName] [box_of [$inst getBBox]]]
  }
}
dict for {name shapes} $watched {
  say "$name: [llength $shapes] shapes"
}

# Describe each segment
set classes {}
set output [open $::env(TRACE_OUT) w]
puts $output [join {net driver sinks layer length_um x0 y0 x1 y1 class own_pins other_pins own_pin_distance_um
  above_layer usable_tracks occupants} \t]
foreach segment $segments {
  lassign $segment name layer x0 y0 x1 y1 length
  if {![dict exists $trunk_nets $name]} {
    error "$name is not a net with the clock rule"
  }
  set net [dict get $trunk_nets $name]
  set box [list $x0 $y0 $x1 $y1]

  # Name the driver and the sinks
  set driver "port"
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver "[[$iterm getInst] getName] ([$master getName])"
    } else {
      dict incr sinks [$master getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      dict incr sinks "port"
    }
  }
  set sink_text [join [lmap {master count} $sinks {expr {"$count $master"}}] ", "]

  # Find the pin zones that the segment enters
  set own {}
  set other {}
  foreach zone $zones {
    lassign $zone zone_net pin master zone_box
    if {[overlaps $box $zone_box]} {
      if {$zone_net eq $name} {
        lappend own $pin
      } else {
        lappend other "$pin ($zone_net)"
      }
    }
  }
  # Class the segment by the pin zones it enters
  if {[llength $other]} {
    set class "another net's pin zone"
  } elseif {[llength $own] > 1} {
    set class "between its own pins"
  } elseif {[llength $own] == 1} {
    set class "beyond its own pin's zone"
  } else {
    set class "away from any pin"
  }
  dict incr classes $class

  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set dx [expr {max(0, max($px0 - $x1, $x0 - $px1))}]
    set dy [expr {max(0, max($py0 - $y1, $y0 - $py1))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }

  # Read the trunk layer above in the segment's direction
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set above ""
  foreach candidate $trunk_layers {
    if {([[$tech findLayer $candidate] getDirection] eq "VERTICAL") == $vertical} {
      set above $candidate
    }
  }
  set layer_object [$tech findLayer $above]
  set grid [$block findTrackGrid $layer_object]
  # Reserved tracks count from the die's edge, as the floorplan lays them
  set die [$block getDieArea]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] grid_origin lines step
    set origin [$die xMin]
    set centre [expr {($x0 + $x1) / 2}]
  } else {
    lassign [$grid getGridPatternY 0] grid_origin lines step
    set origin [$die yMin]
    set centre [expr {($y0 + $y1) / 2}]
  }
  set reserved_here [expr {$above in $reserved_layers}]
  if {!$reserved_here} {
    set origin $grid_origin
  } elseif {($grid_origin - $origin) % $step} {
    error "the $above grid starts off the die's track pattern"
  }
  set usable {}
  set occupants {}
  set first [expr {int(floor(double($centre - $origin) / $step)) - 6}]
  for {set index $first} {$index <= $first + 12} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$reserved_here && (($index - $phase) % $period + $period) % $period != $period / 2} {
      continue
    }
    lappend usable [microns $track]

    # Name what covers the track or its neighbours along the segment's span
    set half [expr {$step + [$layer_object getWidth] / 2}]
    if {$vertical} {
      set probe [list [expr {$track - $half}] $y0 [expr {$track + $half}] $y1]
    } else {
      set probe [list $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
    }
    set found {}
    foreach shape [dict get $watched $above] {
      lassign $shape kind owner shape_box
      if {$kind eq "reserved" || $owner eq $name} {
        continue
      }
      if {[overlaps $probe $shape_box]} {
        dict set found "$kind[expr {$owner eq "" ? "" : " $owner"}]" 1
      }
    }
    lappend occupants "[microns $track]: [expr {[dict size $found] ? [join [dict keys $found] {, }] : {free}}]"
  }
  puts $output [join [list $name $driver $sink_text $layer $length {*}[lmap value $box {microns $value}] $class \
    [join $own " "] [join $other " "] [format %.3f [expr {$nearest / $dbu}]] $above [join $usable " "] \
    [join $occupants "; "]] \t]
}
close $output
dict for {class count} $classes {
  say "$count segments: $class"
}
say "wrote $::env(TRACE_OUT)"
