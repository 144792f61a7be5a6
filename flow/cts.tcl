# Clock tree

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/rules.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the design
# Liberty goes first: with the database read first, the tree builder finds no
# master for its dummy loads (CTS-0118).
kit_read_libs $repair_vts
read_db $build_dir/4_1_scan.odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# Set wire parasitics
# The kit's clock estimate is 51 ohm/um; the trunk runs on M5 at 19.
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
set_dont_use $kit_dont_use
rules_pad_cells $padded_pin_count $padding_sites

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# Take the SRAMs off the clock
# The tree builder would give them a macro tree of their own, clocked apart
# from the registers. They are hung on the register tree after it is built.
set sram_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock"

# Build the tree
# LVT buffers throughout. Sink clustering is left off: with it the latest
# register came 12 ps later (264 against 253 ps at SS on placement
# parasitics), and the narrower spread it gave is recovered by the balancing
# below. The double-spacing rule goes on by hand, since the builder's own
# rule is not the SoC's.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -apply_ndr none

# Time with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Trace the tree
# Buffers and inverters pass the clock on, and so does a clock gate from CLK
# to GCLK. Each register and net is filed under the nearest gate above it
# ("" for none), and a net that drives only tree cells is above the leaf
# level.
proc trace_clock_tree {port} {
  set pending [list [list [$port getNet] ""]]
  set tree {nets {} above_leaf {} registers {} gates {} gate_of {}}
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    dict lappend tree nets $net
    dict set tree gate_of $net $gate
    set leaf_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set outputs {}
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          lappend outputs [$mterm getName]
        } else {
          incr inputs
        }
      }
      if {![$master isBlock] && "GCLK" in $outputs && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend tree gates $gate $inst
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [$inst getName]]
        }
      } elseif {![$master isBlock] && $inputs == 1 && [llength $outputs] == 1} {
        set next [[$inst findITerm [lindex $outputs 0]] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next $gate]
        }
      } else {
        incr leaf_sinks
        if {![$master isBlock]} {
          dict lappend tree registers $gate $iterm
        }
      }
    }
    if {!$leaf_sinks} {
      dict lappend tree above_leaf $net
    }
  }
  return $tree
}

# Register clock arrivals at SS by gate: a dict of gate -> {min max}
# Each arrival is midway between the early and the late latency, as the SDC's
# port budgets measure it (clock_arrival in the sign-off SDC helpers, which
# the SDC sources).
proc gate_latencies {tree} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners ss]]
  }
  set latencies {}
  dict for {gate iterms} [dict get $tree registers] {
    set values [lmap iterm $iterms {dict get $arrivals [string map {\\ {}} [$iterm getName /]]}]
    dict set latencies $gate [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $latencies
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

proc report_latency {tree label} {
  set low {}
  set high {}
  dict for {gate range} [gate_latencies $tree] {
    lappend low [lindex $range 0]
    lappend high [lindex $range 1]
  }
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]
  puts [format "cts: %s: register clock arrival at SS %.1f to %.1f ps, skew %.1f ps" $label $low $high [expr {$high - $low}]]
  return [list $low $high]
}

set tree [trace_clock_tree $clock_port]
puts "cts: [llength [dict get $tree nets]] clock nets, [llength [dict get $tree above_leaf]] above the leaf level,\
  [llength [dict keys [dict get $tree registers]]] register groups"
report_latency $tree "tree as built"

# Balance the gated branches
# The builder balances the gates against their subtrees coarsely: whole
# groups of registers come 40 to 60 ps before the rest. A buffer ahead of the
# gate's CLK pin delays the group by 20 to 30 ps; one is added per round to
# every group whose earliest register is more than skew_goal before the
# latest register of the block, while its own latest stays below that.
set skew_goal 35.0
set balance_buffer BUFx2_ASAP7_75t_L
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set latencies [gate_latencies $tree]
  set latest [tcl::mathfunc::max {*}[lmap range [dict values $latencies] {lindex $range 1}]]
  set delayed 0
  dict for {gate range} $latencies {
    lassign $range low high
    if {$gate eq "" || $low >= $latest - $skew_goal || $high + 20.0 > $latest} {
      continue
    }
    set inst [$block findInst $gate]
    set pin [$inst findITerm CLK]
    set location [$inst getLocation]
    insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects [get_pins [$pin getName /]]] \
      -load_pins [get_pins [$pin getName /]] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name clock_balance_$added -net_name clock_balance_$added
    incr added
    incr delayed
  }
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
  set tree [trace_clock_tree $clock_port]
  puts "cts: balance round $round delayed $delayed gates"
}
report_latency $tree "after balancing"

# Hang the SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# nearest ungated net above the gates. The SRAM is then clocked with the gates plus
# one buffer, some tens of ps before the registers, which helps hold at its
# inputs (50 ps each) and costs setup there, where placement left 157 ps.
set index 0
foreach pin $sram_pins {
  lassign $pin sram mterm
  set iterm [$sram findITerm $mterm]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [dict get $tree above_leaf] {
    if {[dict get $tree gate_of $net] ne ""} {
      continue
    }
    foreach term [$net getITerms] {
      set term_box [$term getBBox]
      set distance [expr {abs(([$term_box xMin] + [$term_box xMax]) / 2 - $x) + abs(([$term_box yMin] + [$term_box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  lassign $best distance tap
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s fed from %s, %.1f um away" [$sram getName] $mterm [$tap getName] [ord::dbu_to_microns $distance]]
  incr index
}
global_connect
estimate_parasitics -placement
foreach pin $sram_pins {
  lassign $pin sram mterm
  puts [format "cts: %s/%s clock arrival %.1f ps" [$sram getName] $mterm [arrival [$sram findITerm $mterm]]]
}

# Apply the clock rule above the leaf level
set tree [trace_clock_tree $clock_port]
foreach net [dict get $tree above_leaf] {
  assign_ndr -ndr clock_double_spacing -net [$net getName]
}
puts "cts: clock_double_spacing on [llength [dict get $tree above_leaf]] nets above the leaf level"

# Spread the trunk cells
# The 24 register clock gates, each with its root buffer, and the four first
# buffers of each gated subtree stood in clusters of 8 to 16 cells, 2 to 3 um
# across: the windows below the trunk around their pins joined, and 43 clock
# segments ran below M5 through a neighbour's window or between two pins of
# one net (clean-10). Each gate now abuts its root buffer, so that the net
# between them stays within pin access, and no two trunk cells stand within
# two window reaches of each other.
# Trunk cells keep clear of the input registers, which stand FIRM while the
# tree is legalized: legalization round the spread cells of the DMA slots'
# gated subtree had moved four of them 2.9 um farther from their pins, to
# 10.4 um (clean-16).
source flow/trunk_cells.tcl
source scripts/boundary.tcl
set input_registers {}
foreach {port inst} [boundary_registers $block $boundary_skip] {
  dict set input_registers [$inst getName] $inst
}
set input_registers [dict values $input_registers]
set trunk_cells [spread_trunk_cells $block [dict get $tree above_leaf] [ord::microns_to_dbu [expr {$trunk_window + $trunk_window_gap}]] \
  [ord::microns_to_dbu $trunk_spread_radius] $input_registers]

# Legalize the tree
# The trunk cells are released once the others stand clear of them, so that
# later legalization can keep the padding of their neighbours.
set held {}
foreach inst $input_registers {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst [concat $trunk_cells $held] {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
lassign [report_latency $tree "after legalization"] tree_low tree_high

# Repair setup at SS
# The margin covers the placement estimate's optimism: the worst path came
# out 30 ps short at global route and after extraction when repaired to 0.
repair_timing -setup -setup_margin 20 -repair_tns 100

# Repair hold at FF
# Most misses are at the 470 inputs, whose 0 ps minimum delay counts from the
# mean clock arrival, so each needs about 40 ps at FF. The kit bars every
# *xp* cell, and with them its hold cells: with BUFx2 alone the repair put
# 1,800 buffers into the input strip along the east edge, which then
# overflowed in global routing. HB4xp67 gives 38 to 45 ps at FF in one cell.
# The scan flop's SI checks hold whatever SE is, so this functional-mode
# repair covers the chains' QN to SI hops as well.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10

# Place in detail and repair again
# Legalization spreads the hold buffers, which slows the input paths at SS;
# a second round of setup then hold repair takes that back.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Save
write_db $build_dir/4_2_cts.odb

# Report
set tree [trace_clock_tree $clock_port]
set report $build_dir/4_2_cts.rpt
lassign [report_latency $tree "after repair"] low high
set file [open $report w]
puts $file [format "register clock arrival at SS: %.1f to %.1f ps, insertion %.1f ps, skew %.1f ps" $low $high $high [expr {$high - $low}]]
puts $file "clock buffers added for balance: $added"
foreach pin $sram_pins {
  lassign $pin sram mterm
  puts $file [format "%s/%s clock arrival %.1f ps" [$sram getName] $mterm [arrival [$sram findITerm $mterm]]]
}
close $file
tee -append -file $report {report_clock_latency -scenes ss -digits 1}
tee -append -file $report {report_design_area}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_wns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1}
