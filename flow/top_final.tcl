# Top level final views and reports

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/top_views.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the routed design
# FINAL_SOURCE names a timing ECO's database in place of the routed one.
set source [expr {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne "" ? $::env(FINAL_SOURCE) : "$build_dir/5_route.odb"}]
read_db $source
top_read_libs
set block [ord::get_db_block]
puts "final: [top_clean_instance_names $block] instances renamed without brackets inside their names"

# Save the layout
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "final: wrote 6_final.odb, 6_final.def and 6_final.v"

# Extract
# The kit has one set of extraction rules; its SPEF is read into each corner on its own, so that the
# fast corner is not left with the slow corner's annotation.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
puts "final: wrote 6_final.spef"

# Read the constraints
# After the parasitics, so that the port budgets count from the extracted tree's mean clock arrival, as
# sign-off's do.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report timing at SS and FF
# Setup is judged at SS and hold at FF; both corners are reported for each.
set report $build_dir/6_final.rpt
file delete $report
foreach command {
  {report_design_area}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1}
  {report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout capacitance slew} -digits 1}
  {report_clock_latency -include_internal_latency -digits 1}
  {report_clock_skew -include_internal_latency -digits 1}
} {
  tee -file $report -append $command
}
set output [open $report a]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set line [format "func at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  puts "final: $line"
  puts $output $line
}
close $output

# Clock figures
# Arrivals are midway between early and late, as the port budgets count them. The partitions' registers
# stand at their clock pin's arrival plus the partition's mean insertion; the top's port registers are those
# that a data input reaches or that start a path to an output.
proc arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] != 2} {
    error "final: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Registers that a data input reaches, or that drive an output, through logic alone
proc port_registers {block skip} {
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach port [$block getBTerms] {
    if {[lsearch -regexp $skip "^[$port getName]\$"] >= 0 || [$port getNet] eq "NULL"} {
      continue
    }
    if {[$port getIoType] eq "INPUT"} {
      lappend forward [$port getNet]
    } else {
      lappend backward [$port getNet]
    }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen f$net]} {
      continue
    }
    dict set seen f$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        dict set found [$inst getName] 1
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen b$net]} {
      continue
    }
    dict set seen b$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        dict set found [$inst getName] 1
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

sta::worst_slack_cmd max
set port_registers [port_registers $block {clk pclk rst_n presetn scan_en scan_mode}]
set output [open $report a]
foreach corner {ss ff} {
  set registers {}
  set ports {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [lsearch [get_property $pin clocks] [get_clocks clk]] < 0} {
      continue
    }
    set time [arrival $pin $corner]
    lappend registers $time
    if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend ports $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set insertion [top_partition_insertion $corner]
  set pins [lmap name $partition_instances {arrival [get_pins $name/clk] $corner}]
  set partition_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $insertion}]
  set port_offset [tcl::mathfunc::max {*}[lmap time $ports {expr {abs($time - $mean)}}]]
  set line [format "clock clk at %s: partition pins %s ps, partition registers %.1f ps (insertion %.1f),\
    top registers %d from %.1f to %.1f, mean %.1f ps; %d port registers within %.1f ps of the mean" $corner \
    [join [lmap time $pins {format %.1f $time}] /] $partition_mean $insertion [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean [llength $ports] $port_offset]
  puts "final: $line"
  puts $output $line
}
close $output

# Supply sources on M9
# One source every bump pitch for each rail, on the rail's M9 strap nearest each grid point; the VSS
# grid sits half a pitch east of the VDD grid. They are written as the sign-off's [power] sources and
# as the drop analysis's voltage source files.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set sources {}
foreach {net offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
          [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  if {![llength $straps]} {
    error "final: no M9 straps on $net"
  }
  set points {}
  for {set x [expr {$bump_pitch / 2 + $offset}]} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 2}]} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
      set best ""
      set best_distance inf
      foreach strap $straps {
        lassign $strap sx low high
        if {$y >= $low && $y <= $high && abs($sx - $x) < $best_distance} {
          set best $sx
          set best_distance [expr {abs($sx - $x)}]
        }
      }
      if {$best ne "" && $best_distance <= $bump_pitch / 4} {
        lappend points [list $best $y]
      }
    }
  }
  dict set sources $net $points
  puts "final: [llength $points] $net sources on M9"
}
set output [open $build_dir/6_final_bumps.toml w]
puts $output "\[power\]"
dict for {net points} $sources {
  puts $output "sources.$net = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"
  set vsrc [open $build_dir/6_final_$net.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" {*}$point $bump_size $supply_volts]
  }
  close $vsrc
}
close $output

# Static drop at SS
# The kit gives M8 and M9 no resistance, which stops the analysis; they take the extraction rules'.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $upper_layer_capacitance
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -vsrc $build_dir/6_final_$net.vsrc \
    -voltage_file $build_dir/6_final_$net.voltage.rpt
}

# Report timing in shift mode
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
set output [open $report a]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set line [format "shift at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  puts "final: $line"
  puts $output $line
}
close $output
