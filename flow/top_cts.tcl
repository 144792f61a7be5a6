# Top level clock tree

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/rules.tcl
source flow/top_views.tcl
source flow/hold_mend.tcl
source flow/hold_stems.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the stitched design
read_db $build_dir/4_1_scan.odb
top_read_libs
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Set wire parasitics and layers
# The trunk and the upper levels of the register tree run on M6 and M7.
source $kit_rc
set_wire_rc -clock -layer [lindex $clock_route_layers 0]
set_dont_use $kit_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
rules_pad_cells $padded_pin_count $padding_sites

# Late arrival of the rising clock at a pin, in ps, at each corner
proc clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set found {}
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
      dict set found $corner [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# Clock pins of the top's own registers on one clock
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock $clock -clock_pins] {
    set cell [[$pin instance] cell]
    if {[sta::get_name $cell] ni [list $::partition $::coefficient_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Figures of the clk tree at one corner
# The partitions' registers are taken at their pin's arrival plus the partition's mean insertion.
proc clock_figures {corner} {
  set insertion [top_partition_insertion $corner]
  set partition_means {}
  set pins {}
  foreach name $::partition_instances {
    set arrival [dict get [clock_arrivals [get_pins $name/clk]] $corner]
    dict set pins $name $arrival
    lappend partition_means [expr {$arrival + $insertion}]
  }
  set registers [lmap pin [register_clock_pins clk] {dict get [clock_arrivals $pin] $corner}]
  return [dict create pins $pins partitions [mean $partition_means] insertion $insertion \
    registers [mean $registers] register_min [tcl::mathfunc::min {*}$registers] \
    register_max [tcl::mathfunc::max {*}$registers]]
}

proc report_clock_figures {title} {
  foreach corner {ss ff} {
    set figures [clock_figures $corner]
    puts [format "cts: %s at %s: partition pins %s ps, partition registers %.1f ps (insertion %.1f),\
      top registers %.1f ps (%.1f to %.1f)" $title $corner \
      [join [lmap {name time} [dict get $figures pins] {format %.1f $time}] /] [dict get $figures partitions] \
      [dict get $figures insertion] [dict get $figures registers] [dict get $figures register_min] \
      [dict get $figures register_max]]
  }
}

# Take the macros' clock pins off the net
# The tree builder puts macros on one tree of their own and would clock the SRAMs well before the
# registers. The partitions get the trunk below, and the SRAMs hang on the register tree.
set clock_net [[$block findBTerm $clock_port] getNet]
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $coefficient_macro} {
    lappend srams [$inst findITerm clk]
  } elseif {$master eq $partition} {
    lappend partitions [$inst findITerm clk]
  }
}
foreach iterm [concat $srams $partitions] {
  if {[$iterm getNet] ne $clock_net} {
    error "cts: [[$iterm getInst] getName]/clk is not on $clock_port"
  }
  $iterm disconnect
}
puts "cts: [llength $partitions] partition and [llength $srams] SRAM clock pins off $clock_port"

# Build the register trees of clk and pclk
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move registers off the tree's upper nets
# The tree builder leaves a few registers on nets that also drive buffers, where they are clocked
# 30 to 60 ps early. Each moves to the nearest leaf net below the same buffer, behind the same clock
# gate.
proc is_buffer {inst} {
  set master [$inst getMaster]
  set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}}]
  set outputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}]
  return [expr {![$master isSequential] && ![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1}]
}

proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc move_to_leaves {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [buffer_loads $net]]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
          && [$master findMTerm GCLK] eq "NULL"} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} {
      continue
    }
    # Leaf nets below this net, through buffers only
    set leaves {}
    set pending [buffer_loads $net]
    while {[llength $pending]} {
      set pending [lassign $pending buffer]
      set output [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set below [$output getNet]
      if {$below eq "NULL"} {
        continue
      }
      set next [buffer_loads $below]
      if {[llength $next]} {
        lappend pending {*}$next
      } else {
        lappend leaves [list $below [$buffer getLocation]]
      }
    }
    if {![llength $leaves]} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance inf
      foreach leaf $leaves {
        lassign $leaf leaf_net point
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}
puts "cts: [move_to_leaves] registers moved from upper tree nets to leaf nets"
estimate_parasitics -placement

# Lay the trunk
# A root buffer at the port drives the trunk to the hub, where the register tree's root stands. A
# partition driver beside it feeds the four partition clock pins.
set port_box [[$block findBTerm $clock_port] getBBox]
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots $iterm
  }
}
if {![llength $tree_roots]} {
  error "cts: $clock_port drives no tree"
}
# The partition driver stands at the centre of the four partition clock pins, in the hub.
set hub_x 0
set hub_y 0
foreach iterm $partitions {
  set box [$iterm getBBox]
  incr hub_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr hub_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set hub_x [expr {$hub_x / [llength $partitions]}]
set hub_y [expr {$hub_y / [llength $partitions]}]
set root_x [expr {[$port_box xMax] + round(1.0 * [$block getDefUnits])}]
set root_y [$port_box yMin]
set trunk_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$clock_net getName]] \
  -buffer_name clock_trunk_root -net_name clock_trunk]]
$trunk_root setLocation $root_x $root_y
set trunk_net [[$trunk_root findITerm Y] getNet]
set partition_driver [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_partition_driver]
set partition_net [odb::dbNet_create $block clock_partitions]
$partition_net setSigType CLOCK
[$partition_driver findITerm A] connect $trunk_net
[$partition_driver findITerm Y] connect $partition_net
foreach iterm $partitions {
  $iterm connect $partition_net
}
$partition_driver setLocation $hub_x $hub_y
$partition_driver setPlacementStatus PLACED
puts [format "cts: trunk from (%.1f, %.1f) to the hub at (%.1f, %.1f)" [ord::dbu_to_microns $root_x] \
  [ord::dbu_to_microns $root_y] [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y]]
estimate_parasitics -placement
report_clock_figures "trunk laid"

# Balance the registers to the partitions
# The later side is left as it is, and delay buffers go in front of the earlier one, each beside the
# element it drives: in front of each root of the register trees when the registers come first, in
# front of the partition driver otherwise. The steps stop within the tolerance, or where the gap changes
# sign, which leaves it under one step.
set register_roots [lmap iterm [$trunk_net getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $partition_driver ? $iterm : [continue]}}]
set partition_root [$partition_driver findITerm A]
set inserted 0
set last_gap 0
while {1} {
  set figures [clock_figures ss]
  set gap [expr {[dict get $figures partitions] - [dict get $figures registers]}]
  if {abs($gap) <= $cts_balance_tolerance || $gap * $last_gap < 0 || $inserted >= $cts_delay_limit} {
    break
  }
  set last_gap $gap
  if {$gap > 0} {
    set roots $register_roots
    set side registers
  } else {
    set roots [list $partition_root]
    set side partitions
  }
  set next {}
  foreach root $roots {
    set inst [$root getInst]
    lassign [$inst getLocation] x y
    # The net takes a name of its own: insert_buffer numbers both alike, and a net and an instance of one
    # name in one module broke the netlist for Icarus and the SPEF for sign-off.
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $cts_delay_buffer \
      -load_pins [get_pins [$inst getName]/[[$root getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay -net_name clock_delay_net]]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    lappend next [$delay findITerm A]
    incr inserted
  }
  if {$gap > 0} {
    set register_roots $next
  } else {
    set partition_root [lindex $next 0]
  }
  estimate_parasitics -placement
  puts [format "cts: %.1f ps between the partitions' and the top's registers, a delay buffer before the %s" \
    $gap $side]
}
report_clock_figures "balanced"

# Hang the SRAM clock pins on the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin. Joined to a leaf net itself, as before,
# an SRAM stretched that net across the hub (92 x 89 um), and the leaf's register pins read 85 ps of
# slew at TT against 60. The buffer is driven from the net above the leaf buffer nearest the pin, among
# the ungated ones, behind no clock gate, whose registers are within the tolerance of the registers'
# mean; where that clocks the SRAM later than the mean by more than the tolerance, from the next net up
# that does not, or else from the one nearest the mean. Delay buffers then go in front of the SRAM's
# buffer while it is clocked earlier than the mean by more than the tolerance.
set register_mean [dict get [clock_figures ss] registers]
set leaves {}
set pending [buffer_loads $trunk_net]
while {[llength $pending]} {
  set pending [lassign $pending buffer]
  set below [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$below eq "NULL" || $buffer eq $partition_driver} {
    continue
  }
  set next [buffer_loads $below]
  if {[llength $next]} {
    lappend pending {*}$next
    continue
  }
  set times {}
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend times [dict get [clock_arrivals [get_pins [[$iterm getInst] getName]/CLK]] ss]
    }
  }
  if {[llength $times] && abs([mean $times] - $register_mean) <= $cts_balance_tolerance} {
    lappend leaves [list $buffer [mean $times]]
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf net within $cts_balance_tolerance ps of the registers' mean for the SRAMs"
}
set sram_buffer_master [[ord::get_db] findMaster $cts_sram_buffer]
if {$sram_buffer_master eq "NULL"} {
  error "cts: no master $cts_sram_buffer for the SRAM clock buffers"
}
set sram_index 0
foreach iterm $srams {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf buffer time
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_buffer time
  # The nets above the leaf buffer, up to the trunk
  set candidates {}
  set net [[$leaf_buffer findITerm A] getNet]
  while {$net ne "NULL" && $net ne $trunk_net} {
    lappend candidates $net
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set net [[lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  set sram_buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_driver_$sram_index]
  set sram_net [odb::dbNet_create $block clock_sram_$sram_index]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  # Beside the pin, outside the macro: the SRAMs' pins are on their west edge.
  set inst_box [[$iterm getInst] getBBox]
  set buffer_x [expr {$pin_x < ([$inst_box xMin] + [$inst_box xMax]) / 2 ?
    [$inst_box xMin] - round($cts_sram_buffer_gap * [$block getDefUnits]) - [$sram_buffer_master getWidth] :
    [$inst_box xMax] + round($cts_sram_buffer_gap * [$block getDefUnits])}]
  $sram_buffer setLocation $buffer_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set parent ""
  set nearest inf
  foreach net $candidates {
    set input [$sram_buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [dict get [clock_arrivals $sram_pin] ss]
    if {abs($arrival - $register_mean) < $nearest} {
      set parent $net
      set nearest [expr {abs($arrival - $register_mean)}]
    }
    if {$arrival - $register_mean <= $cts_balance_tolerance} {
      set parent $net
      break
    }
  }
  if {[[$sram_buffer findITerm A] getNet] ne $parent} {
    [$sram_buffer findITerm A] disconnect
    [$sram_buffer findITerm A] connect $parent
  }
  estimate_parasitics -placement
  set arrival [dict get [clock_arrivals $sram_pin] ss]
  set delays 0
  set front [$sram_buffer findITerm A]
  while {$register_mean - $arrival > $cts_balance_tolerance && $delays < $cts_sram_delay_limit} {
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $cts_delay_buffer \
      -load_pins [get_pins [[$front getInst] getName]/A] \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name clock_sram_delay -net_name clock_sram_delay_net]]
    [[$delay findITerm Y] getNet] setSigType CLOCK
    set front [$delay findITerm A]
    incr delays
    estimate_parasitics -placement
    set arrival [dict get [clock_arrivals $sram_pin] ss]
  }
  puts [format "cts: %s/clk on its own %s from %s, whose leaf buffer stands %.1f um away;\
    %.1f ps at SS after %d delay buffers, the registers' mean %.1f ps" [[$iterm getInst] getName] \
    $cts_sram_buffer [$parent getName] [ord::dbu_to_microns $best_distance] $arrival $delays $register_mean]
  incr sram_index
}

# Give the nets above the leaf level the clock rule
# The clock nets are traced from the clock ports through buffers and clock gates. A net above the leaf
# level drives only buffers, clock gates and partition clock pins.
set pending [lmap port [list $clock_port pclk] {[$block findBTerm $port] getNet}]
set traced {}
set upper {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $traced $net]} {
    continue
  }
  dict set traced $net 1
  set tree 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $inst]} {
      lappend pending [[lindex [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]
      incr tree
    } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
      incr tree
    } elseif {[$master getName] eq $partition} {
      incr tree
    } else {
      incr leaf
    }
  }
  if {$tree && !$leaf} {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    lappend upper $net
  }
}
puts "cts: [dict size $traced] clock nets, clock_double_spacing on [llength $upper] above the leaf level"

# Spread the trunk cells
# In clean-10, 70 clock segments ran below M6 after the trunk route, where the windows below the trunk
# around the pins of neighbouring trunk cells joined: along the delay lines, among the root buffers of
# the gated trees (the coefficient memory's, the APB's), and in the hub beside the notch. Each delay
# line and clock gate now stands in one row with the buffers it drives alone, and no two trunk cells
# stand within two window reaches of each other.
source flow/trunk_cells.tcl
set trunk_cells [spread_trunk_cells $block $upper [ord::microns_to_dbu [expr {$trunk_window + $trunk_window_gap}]] \
  [ord::microns_to_dbu $trunk_spread_radius]]

# Legalize
# The trunk cells are released once the others stand clear of them.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair against the built tree
# The SDC is read again with the tree built, so that the port delays count from the registers' mean
# arrival. scan_en and scan_mode are freed for hold repair, so that shift paths are repaired too.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length $repair_max_wire_length -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired again once the buffers are legal: the first round stops short (RSZ-0064), and a
# second round from the legalized placement finishes it with a few buffers.
# The nets that feed the partitions' inputs take no hold delay (flow/hold_stems.tcl).
unset_case_analysis [get_ports {scan_en scan_mode}]
stem_repair_hold $block $partition $stem_skipped_pins {repair_timing -hold -hold_margin $hold_margin} $hold_margin \
  $stem_setup_room $stem_mend_cell cts_stem_hold
detailed_placement
estimate_parasitics -placement
stem_repair_hold $block $partition $stem_skipped_pins {repair_timing -hold -hold_margin $hold_margin} $hold_margin \
  $stem_setup_room $stem_mend_cell cts_stem_hold2
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_figures "repaired"

# Report
set report $build_dir/4_2_cts.rpt
file delete $report
foreach command {
  {report_design_area}
  {report_clock_latency -include_internal_latency -digits 1}
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1}
  {report_checks -path_delay min -group_path_count 5 -digits 1}
} {
  tee -file $report -append $command
}
set output [open $report a]
foreach corner {ss ff} {
  set figures [clock_figures $corner]
  puts $output [format "clock at %s: partition pins %s ps, partition registers %.1f ps, top registers %.1f ps (%.1f to %.1f)" \
    $corner [join [lmap {name time} [dict get $figures pins] {format %.1f $time}] /] [dict get $figures partitions] \
    [dict get $figures registers] [dict get $figures register_min] [dict get $figures register_max]]
}
close $output

# Save
write_db $build_dir/4_2_cts.odb
