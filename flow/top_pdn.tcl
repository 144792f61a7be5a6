# Top level power grid

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells
# M5 and M6 straps are minimum-width wires midway between the reserved tracks, which count from the
# die's edge. The offset of add_pdn_stripe places the strap's centre line, which must sit on a track.
# VDD and VSS are half a strap pitch apart, as in the partition, so that every routing cell keeps a
# middle track where an M6 clock wire holds double spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
foreach layer $strap_layers {
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin lines step
    set start [$core_box xMin]
    set edge [$die_box xMin]
  } else {
    lassign [$grid getGridPatternY 0] origin lines step
    set start [$core_box yMin]
    set edge [$die_box yMin]
  }
  set width [$tech_layer getWidth]
  set group [expr {$reserved_track_period * $step}]
  set first [expr {$edge + ($reserved_track_phase + $reserved_track_period / 2) * $step}]
  set first [expr {$first + int(ceil(double($start + $group - $first) / $group)) * $group}]
  set offset [expr {$first - $start}]
  set pitch [expr {[dict get $strap_tracks $layer] * $step}]
  add_pdn_stripe -grid core -layer $layer -width [ord::dbu_to_microns $width] \
    -spacing [ord::dbu_to_microns [expr {$pitch / 2 - $width}]] -pitch [ord::dbu_to_microns $pitch] \
    -offset [ord::dbu_to_microns $offset]
  puts [format "pdn: %s straps %.3f um wide, first at %.3f um, pitch %.3f um" $layer \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $first] [ord::dbu_to_microns $pitch]]
}

# Upper straps over the whole die
# M7 crosses the partitions' M6 supply pins, and M8 and M9 carry the supply from the bumps.
foreach {layer strap} [list M7 $m7_strap M9 $m9_strap] {
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset [expr {$pitch / 4}] -starts_with GROUND -extend_to_boundary
  puts [format "pdn: %s straps %.3f um wide at a pitch of %.3f um" $layer $width $pitch]
}

# M8 pairs on the bump rows
# Sign-off's solution carries a bump's current along its M9 strap only to the next M8 crossing of the
# net to the north, 19 um away for VDD in eco-top-1. So every bump row gets a VDD strap on it and a
# VSS strap just north of it at the wide-metal spacing, and the pitch must divide the bump pitch.
set width [dict get $m8_strap width]
set pitch [dict get $m8_strap pitch]
if {fmod($bump_pitch, $pitch) != 0} {
  error "pdn: the M8 pitch of $pitch um does not divide the bump pitch of $bump_pitch um"
}
set spacing [ord::dbu_to_microns [[$tech findLayer M8] getSpacing [ord::microns_to_dbu $width] [$die_box dx]]]
set offset [expr {fmod($bump_pitch / 2 - [ord::dbu_to_microns [$core_box yMin]], $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -starts_with POWER -extend_to_boundary
puts [format "pdn: M8 straps %.3f um wide at a pitch of %.3f um, VDD on the bump rows and VSS %.3f um above" \
  $width $pitch [expr {$width + $spacing}]]

# M7 pairs on the partitions' pin centres
# Sign-off draws a partition's current from the centre of each M6 pin, where the partition's own drop
# analysis feeds it, so a VDD and a VSS strap straddle that line.
set width [dict get $m7_strap width]
set pitch [dict get $m7_strap pitch]
set core_x [ord::dbu_to_microns [$core_box xMin]]
set centres {}
foreach name $partition_instances {
  set box [[[$block findInst $name] findITerm VDD] getBBox]
  lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set die_x [ord::dbu_to_microns [$die_box xMax]]
foreach centre [lsort -real -unique $centres] {
  # Find the regular strap nearest the centre line
  # The regular straps alternate VSS and VDD every half pitch. Where one lies within three widths of the
  # line, it serves as half of the pair and a strap of the other net goes beside it, across the line.
  set nearest {}
  set index 0
  for {set x [expr {$core_x + $pitch / 4}]} {$x < $die_x} {set x [expr {$x + $pitch / 2}]} {
    if {abs($x - $centre) < 3 * $width} {
      set nearest [list $x [expr {$index % 2 ? "POWER" : "GROUND"}]]
    }
    incr index
  }
  if {![llength $nearest]} {
    add_pdn_stripe -grid core -layer M7 -width $width -spacing $width -pitch [expr {4 * $width}] \
      -offset [expr {$centre - $width - $core_x}] -number_of_straps 1 -starts_with POWER -extend_to_boundary
    puts [format "pdn: M7 pair on the partition pin centre at %.3f um" $centre]
    continue
  }
  lassign $nearest x kind
  set other [expr {$kind eq "POWER" ? "GROUND" : "POWER"}]
  set other_x [expr {$x + ($x < $centre ? 2 : -2) * $width}]
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $width -pitch [expr {4 * $width}] \
    -offset [expr {$other_x - $core_x}] -number_of_straps 1 -starts_with $other -extend_to_boundary
  puts [format "pdn: M7 %s strap at %.3f um beside the regular strap at %.3f um, across the partition pin centre at %.3f um" \
    [expr {$other eq "POWER" ? "VDD" : "VSS"}] $other_x $x $centre]
}

# Connect the layers
# V6 and V8 arrays take the cut pitches that keep the via spacing rules.
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# Partition supply pins
# The partitions' M6 straps are their supply pins, joined to the M7 straps that cross them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]

# SRAM supply pins
# The SRAMs' M4 rails join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $coefficient_macro \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -skip_trim

# Carry the M8 straps north of the notch to its west edge
# pdngen ends them at the wide-metal spacing of 1.0 um from the notch, and so they miss the M7 strap that
# runs in the last micron before it. In eco-top-2 that VDD strap reached M8 only south of the notch, and
# the channel's cells, whose M5 and M6 straps stop at C3's halo before the next M7 strap west, read
# 16.0 mV (2.54%) of static drop. Each such M8 strap is drawn on to the die's edge, as at the die's outer
# edges, and takes the M7-M8 via of the grid where it crosses an M7 strap of its net.
set notch_edge [ord::microns_to_dbu $notch_x]
set notch_floor [ord::microns_to_dbu $notch_y]
set reach [ord::microns_to_dbu [expr {$core_margin + 0.1}]]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set m7_straps {}
  set m8_ends {}
  set via78 ""
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      set via [$wire getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
        set via78 $via
      }
      continue
    }
    set layer [$wire getTechLayer]
    if {$layer eq $m7 && [$wire xMax] <= $notch_edge && [$wire xMin] >= $notch_edge - $reach} {
      lappend m7_straps $wire
    } elseif {$layer eq $m8 && [$wire yMin] >= $notch_floor && [$wire xMax] < $notch_edge
        && [$wire xMax] >= $notch_edge - $reach} {
      lappend m8_ends $wire
    }
  }
  if {[llength $m7_straps] && $via78 eq ""} {
    error "pdn: no M7-M8 via on $net to copy at the notch"
  }
  set vias 0
  foreach wire $m8_ends {
    # The strap is drawn again whole, so that it stays one shape.
    set x0 [$wire xMin]
    set x1 [$wire xMax]
    set y0 [$wire yMin]
    set y1 [$wire yMax]
    set direction [$wire getDirection]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $m8 $x0 $y0 $notch_edge $y1 STRIPE $direction
    foreach strap $m7_straps {
      if {[$strap yMin] <= $y0 && [$strap yMax] >= $y1 && [$strap xMin] >= $x1} {
        odb::dbSBox_create $swire $via78 [expr {([$strap xMin] + [$strap xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr vias
      }
    }
  }
  puts "pdn: [llength $m8_ends] $net M8 straps drawn on to the notch's west edge, $vias M7-M8 vias added there"
}

# Join the M5 and M6 straps
# pdngen keeps every via inside the crossing of its two straps, and a minimum-width crossing cannot hold
# the V5 enclosure (PDN-0110). The kit's VIA56 extends along each strap instead, so it is dropped on every
# crossing of two straps of one net.
set via56 [$tech findVia VIA56]
foreach net {VDD VSS} {
  set verticals {}
  set horizontals {}
  set swires [[$block findNet $net] getSWires]
  foreach swire $swires {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      switch [[$wire getTechLayer] getName] {
        M5 { lappend verticals [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] }
        M6 { lappend horizontals [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] }
      }
    }
  }
  set joined 0
  foreach vertical $verticals {
    lassign $vertical vx0 vx1 vy0 vy1
    set x [expr {($vx0 + $vx1) / 2}]
    foreach horizontal $horizontals {
      lassign $horizontal hx0 hx1 hy0 hy1
      set y [expr {($hy0 + $hy1) / 2}]
      if {$x >= $hx0 && $x <= $hx1 && $y >= $vy0 && $y <= $vy1} {
        odb::dbSBox_create [lindex $swires 0] $via56 $x $y STRIPE
        incr joined
      }
    }
  }
  puts "pdn: $joined VIA56 on $net where M5 crosses M6"
}

# Count the connections
set report [open $build_dir/3_pdn.rpt w]
foreach net {VDD VSS} {
  set shapes 0
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        incr vias
      } else {
        incr shapes
      }
    }
  }
  puts $report "$net: $shapes special shapes, $vias vias, [llength [[$block findNet $net] getBTerms]] pins"
}
foreach name $partition_instances {
  set inst [$block findInst $name]
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    puts $report "$name $net [expr {[$iterm getNet] eq "NULL" ? "unconnected" : [[$iterm getNet] getName]}]"
  }
}
close $report
puts "pdn: [join [split [string trim [exec cat $build_dir/3_pdn.rpt]] \n] {; }]"

# Save
write_db $build_dir/3_pdn.odb
