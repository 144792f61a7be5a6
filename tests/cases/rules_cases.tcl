# Manufacturability rule cases
#
# usage (from the repository root): openroad -no_init -exit tests/cases/rules_cases.tcl

# Write the cases into CASE_DIR
if {[info exists ::env(CASE_DIR)]} {
  set case_dir $::env(CASE_DIR)
} else {
  set case_dir build/checks/rules
}
file mkdir $case_dir
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/rules.tcl
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set_thread_count $threads

# Take a level's settings
proc take_settings {path} {
  set settings [open $path]
  foreach line [split [read $settings] \n] {
    if {[regexp {^set\s+(clock_ndr_layers|strap_layers|reserved_track_period|reserved_track_phase|padded_pin_count|padding_sites|m5_pitch|m6_pitch|min_route_layer|max_route_layer|clock_route_layers|partition|partition_instances)\s+(.*)$} $line -> name value]} {
      set ::$name [string trim $value "{} "]
    }
  }
  close $settings
}
take_settings flow/settings_picrite_cluster.tcl

# Read the kit's timing views
suppress_message STA 1212
proc read_kit_libs {} {
  global platform
  foreach group {AO_LVT_TT_nldm_211120 INVBUF_LVT_TT_nldm_220122 OA_LVT_TT_nldm_211120 SIMPLE_LVT_TT_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
}

# Route and fill
# Fillers and decaps go in after routing, as in the kit's flow, and may take
# the padding sites.
proc route_case {clock_layers} {
  global min_route_layer max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_layers
  global_route
  detailed_route -verbose 0
  puts "rules_cases: [detailed_route_num_drvs] routing violations left with the clock on $clock_layers"
  filler_placement {DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
}

# Read the case's netlist
proc read_case {} {
  global case_dir
  read_kit_libs
  read_verilog [file join $case_dir rules_case.v]
  link_design rules_case
  read_sdc [file join $case_dir rules_case.sdc]
}

# Make the die
# The M5 and M6 grids start at the die's edge, as at both levels.
proc make_die {die core} {
  global platform m5_pitch m6_pitch
  initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
  source $platform/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  foreach layer {M5 M6} {
    odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  }
  make_tracks M5 -x_offset 0 -x_pitch $m5_pitch -y_offset 0 -y_pitch $m5_pitch
  make_tracks M6 -x_offset 0 -x_pitch $m5_pitch -y_offset 0 -y_pitch $m6_pitch
}

# Apply the rules and place the cells
# The clock buffers are fixed where given, so every net above the leaves
# spans several microns.
proc place_case {buffers} {
  global strap_layers reserved_track_period reserved_track_phase clock_ndr_layers padded_pin_count padding_sites
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
  rules_reserve_tracks $strap_layers $reserved_track_period $reserved_track_phase
  rules_clock_ndr $clock_ndr_layers
  place_pins -hor_layers M4 -ver_layers M3 -exclude top:* -exclude bottom:* -exclude left:*
  foreach {name x y} $buffers {
    place_inst -name $name -location [list $x $y] -status FIRM
  }
  rules_pad_cells $padded_pin_count $padding_sites
  global_placement -density 0.3
  detailed_placement
  check_placement -verbose
}

# Open a copy of a case
proc open_case {name} {
  global case_dir
  set db [odb::dbDatabase_create]
  odb::read_db $db [file join $case_dir $name.odb]
  return $db
}

# Route the forced clock case
# This runs in a second OpenROAD process, because a session routes only once.
if {[info exists ::env(RULES_CASE)] && $::env(RULES_CASE) eq "bad_clock"} {
  read_db [file join $case_dir placed.odb]
  read_kit_libs
  read_sdc [file join $case_dir rules_case.sdc]
  source $platform/setRC.tcl
  route_case M2-M3
  write_db [file join $case_dir bad_clock.odb]
  puts "rules_cases: wrote [file join $case_dir bad_clock.odb]"
  exit
}

# Build the top cases
# A third process places the same logic in a small top with four partitions,
# C1 in MY as in the block. The partition is a block of whole periods of
# reserved M5 tracks in width, written as the abstract would be: every layer
# blocked, with M5 and M6 opened on the partition's own reserved tracks.
if {[info exists ::env(RULES_CASE)] && $::env(RULES_CASE) eq "top"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

  # Write the partition's abstract
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {round(52 * $reserved_track_period * $m5_pitch * $dbu)}]
  set height [expr {round(9.72 * $dbu)}]
  set lef_file [file join $case_dir picrite_cluster.lef]
  set output [open $lef_file w]
  puts $output "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $output "MACRO picrite_cluster\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $output [format "  SIZE %.3f BY %.3f ;\n  OBS" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    puts $output "    LAYER $name ;"
    if {$name ni $strap_layers} {
      puts $output [format "      RECT 0 0 %.3f %.3f ;" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
      continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set pitch [expr {round([set [string tolower $name]_pitch] * $dbu)}]
    set size [expr {$vertical ? $width : $height}]
    set half [expr {[$layer getWidth] / 2}]
    set opening [expr {$pitch - $half}]
    set centres {}
    for {set centre [expr {$reserved_track_phase * $pitch}]} {$centre + $half <= $size} {incr centre [expr {$reserved_track_period * $pitch}]} {
      if {$centre - $half >= 0} {
        lappend centres $centre
      }
    }
    set start 0
    foreach centre [concat $centres [list [expr {$size + $opening}]]] {
      set end [expr {min($size, $centre - $opening)}]
      if {$vertical} {
        puts $output [format "      RECT %.3f 0 %.3f %.3f ;" [expr {double($start) / $dbu}] [expr {double($end) / $dbu}] [expr {double($height) / $dbu}]]
      } else {
        puts $output [format "      RECT 0 %.3f %.3f %.3f ;" [expr {double($start) / $dbu}] [expr {double($width) / $dbu}] [expr {double($end) / $dbu}]]
      }
      set start [expr {$centre + $opening}]
    }
  }
  puts $output "  END\nEND picrite_cluster\n\nEND LIBRARY"
  close $output
  puts [format "rules_cases: wrote %s, a %.3f x %.3f um partition" $lef_file [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # Read the top
  read_lef $lef_file
  read_case
  take_settings flow/settings_picrite.tcl
  source flow/top_views.tcl
  make_die {0 0 38.4 27.0} {1.08 1.08 37.32 25.92}

  # Place the partitions
  # The origins snap to the same grids as in the top's floorplan.
  set x_grid [expr {$reserved_track_period * $m5_pitch}]
  set y_grid [expr {3 * $reserved_track_period * $m6_pitch}]
  foreach {name x y orientation} {u_cluster0 2.4 2.4 R0 u_cluster2 2.4 14.7 R0 u_cluster3 14.3 14.7 R0 u_cluster1 26.2 2.4 MY} {
    set location [list [top_snap $x $x_grid] [top_snap $y $y_grid]]
    place_inst -name $name -cell $partition -location $location -orientation $orientation -status FIRM
    puts [format "rules_cases: %s at (%.3f, %.3f) %s" $name {*}$location $orientation]
  }

  # Place and route the hub logic
  place_case {clock_root 20.52 8.64 clock_west_buffer 16.2 8.64 clock_east_buffer 30.24 18.9}
  source $platform/setRC.tcl
  route_case [join $clock_route_layers -]
  write_db [file join $case_dir top_clean.odb]
  puts "rules_cases: wrote [file join $case_dir top_clean.odb]"

  # Shift C1 by one M5 and one M6 track
  set db [open_case top_clean]
  set copy [[$db getChip] getBlock]
  set m5_step [lindex [[$copy findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0] 2]
  set m6_step [lindex [[$copy findTrackGrid [[$db getTech] findLayer M6]] getGridPatternY 0] 2]
  set inst [$copy findInst u_cluster1]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $m5_step}] [expr {$y + $m6_step}]
  $inst setPlacementStatus FIRM
  odb::write_db $db [file join $case_dir top_bad_origin.odb]
  puts [format "rules_cases: moved u_cluster1 from (%.3f, %.3f) to (%.3f, %.3f), wrote %s" [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($x + $m5_step) / $dbu}] [expr {double($y + $m6_step) / $dbu}] \
    [file join $case_dir top_bad_origin.odb]]
  exit
}

# Write the netlist
# Twenty flops and a few gates. The clock tree is drawn by hand: a root buffer
# drives a west and an east buffer, and the west branch also feeds a clock gate
# in front of eight scan flops. An AO222 has seven signal pins.
set netlist [file join $case_dir rules_case.v]
set output [open $netlist w]
puts $output "module rules_case (clk, en, scan_en, scan_in, d, q);"
puts $output "  input clk, en, scan_en, scan_in;"
puts $output "  input \[7:0\] d;"
puts $output "  output \[19:0\] q;"
puts $output "  wire clock_trunk, clock_west, clock_east, gated_clk;"
puts $output "  wire \[5:0\] logic_out;"
puts $output "  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clock_trunk));"
puts $output "  BUFx4_ASAP7_75t_L clock_west_buffer (.A(clock_trunk), .Y(clock_west));"
puts $output "  BUFx4_ASAP7_75t_L clock_east_buffer (.A(clock_trunk), .Y(clock_east));"
puts $output "  ICGx1_ASAP7_75t_L clock_gate (.CLK(clock_west), .ENA(en), .SE(scan_en), .GCLK(gated_clk));"
puts $output "  NAND2xp5_ASAP7_75t_L nand_0 (.A(d\[0\]), .B(d\[1\]), .Y(logic_out\[0\]));"
puts $output "  INVx1_ASAP7_75t_L inv_0 (.A(d\[2\]), .Y(logic_out\[1\]));"
puts $output "  XOR2xp5_ASAP7_75t_L xor_0 (.A(d\[3\]), .B(d\[4\]), .Y(logic_out\[2\]));"
puts $output "  AO222x2_ASAP7_75t_L ao_0 (.A1(d\[0\]), .A2(d\[5\]), .B1(d\[1\]), .B2(d\[6\]), .C1(d\[2\]), .C2(d\[7\]), .Y(logic_out\[3\]));"
puts $output "  NOR2xp33_ASAP7_75t_L nor_0 (.A(logic_out\[0\]), .B(logic_out\[2\]), .Y(logic_out\[4\]));"
puts $output "  AND2x2_ASAP7_75t_L and_0 (.A(logic_out\[3\]), .B(d\[5\]), .Y(logic_out\[5\]));"
for {set index 0} {$index < 20} {incr index} {
  set data "logic_out\[[expr {$index % 6}]\]"
  if {$index < 8} {
    set chain [expr {$index == 0 ? "scan_in" : "q\[[expr {$index - 1}]\]"}]
    puts $output "  SDFHx1_ASAP7_75t_L flop_$index (.CLK(gated_clk), .D($data), .SE(scan_en), .SI($chain), .QN(q\[$index\]));"
  } else {
    set clock [expr {$index < 14 ? "clock_west" : "clock_east"}]
    puts $output "  DFFHQNx1_ASAP7_75t_L flop_$index (.CLK($clock), .D($data), .QN(q\[$index\]));"
  }
}
puts $output "endmodule"
close $output

# Read the design
set sdc [open [file join $case_dir rules_case.sdc] w]
puts $sdc "create_clock -name clk -period 1162.5 \[get_ports clk\]"
close $sdc
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_case
set block [ord::get_db_block]

# Make the floorplan
# The die width is a whole number of four M5 pitches, as in the partition.
make_die {0 0 30.72 18.36} {1.08 1.08 29.64 17.28}

# Place the cells
# The root sits in the middle and the branch buffers near the west and east
# ends, and the pins go on the east edge.
place_case {clock_root 15.12 8.64 clock_west_buffer 5.4 8.64 clock_east_buffer 24.84 8.64}
write_db [file join $case_dir placed.odb]

# Build the clean case
source $platform/setRC.tcl
route_case [join $clock_route_layers -]
write_db [file join $case_dir clean.odb]
puts "rules_cases: wrote [file join $case_dir clean.odb]"

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]}]
}

# Move a padded cell against its neighbour
# The first scan flop with a cell to its right, past fillers only, slides right
# until it abuts that cell, and the fillers in its way are removed.
set db [open_case clean]
set copy [[$db getChip] getBlock]
set moved ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$copy getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set neighbour ""
  foreach other [$copy getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [is_fill $other] || [$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} {
      continue
    }
    if {$neighbour eq "" || [$other_box xMin] < [[$neighbour getBBox] xMin]} {
      set neighbour $other
    }
  }
  if {$neighbour eq ""} {
    continue
  }
  set x_low [expr {[[$neighbour getBBox] xMin] - [$box getDX]}]
  set x_high [[$neighbour getBBox] xMin]
  foreach other [$copy getInsts] {
    set other_box [$other getBBox]
    if {[is_fill $other] && [$other_box yMin] == [$box yMin] && [$other_box xMax] > $x_low && [$other_box xMin] < $x_high} {
      odb::dbInst_destroy $other
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $x_low - [$box xMin]}] $y
  set moved "[$inst getName] against [$neighbour getName]"
  break
}
if {$moved eq ""} {
  error "rules_cases: no scan flop has a neighbour to its right"
}
odb::write_db $db [file join $case_dir bad_padding.odb]
puts "rules_cases: moved $moved, wrote [file join $case_dir bad_padding.odb]"

# Add a signal wire on a reserved track
# A vertical M5 segment, 2 um long, on the reserved track nearest the middle of
# the terminals of d[0] is appended to that net.
set db [open_case clean]
set copy [[$db getChip] getBlock]
set m5 [[$db getTech] findLayer M5]
lassign [[$copy findTrackGrid $m5] getGridPatternX 0] origin lines step
set net [$copy findNet {d[0]}]
set x_sum 0
set y_low {}
set terms [concat [$net getITerms] [$net getBTerms]]
foreach term $terms {
  set term_box [$term getBBox]
  incr x_sum [expr {([$term_box xMin] + [$term_box xMax]) / 2}]
  lappend y_low [$term_box yMin]
}
set middle [expr {$x_sum / [llength $terms]}]
set die [$copy getDieArea]
set first [expr {[$die xMin] + $reserved_track_phase * $step}]
set period [expr {$reserved_track_period * $step}]
set x [expr {$first + round(double($middle - $first) / $period) * $period}]
set y [tcl::mathfunc::min {*}$y_low]
set stray [odb::dbNet_create $copy stray_segment]
set wire [odb::dbWire_create $stray]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $m5 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2 * [$copy getDefUnits]}]
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $stray
odb::write_db $db [file join $case_dir bad_reserved.odb]
puts [format "rules_cases: added an M5 segment at x %.3f um to d\[0\], wrote %s" \
  [expr {double($x) / [$copy getDefUnits]}] [file join $case_dir bad_reserved.odb]]

# Force the clock onto M2 and M3
set status [catch {exec env RULES_CASE=bad_clock CASE_DIR=$case_dir openroad -no_init -no_splash -exit -threads $threads \
  [info script] >@ stdout 2>@ stderr} message]
if {$status} {
  error "rules_cases: the forced clock route failed: $message"
}

# Build the top cases
set status [catch {exec env RULES_CASE=top CASE_DIR=$case_dir openroad -no_init -no_splash -exit -threads $threads \
  [info script] >@ stdout 2>@ stderr} message]
if {$status} {
  error "rules_cases: the top cases failed: $message"
}
