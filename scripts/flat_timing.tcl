# Flat timing across the hierarchy
#
# usage (from the repository root):
#   sta -no_init -no_splash -exit scripts/flat_timing.tcl
#
# Links the top's final netlist with each partition instance as the partition's own final netlist,
# reads each level's SPEF (the partition's once for each instance, under its path), and times both
# modes at SS and FF against the top's SDC, each mode and corner in a session of its own. It then
# reports the clock insertion and skew of clk over every register of the block, the partitions'
# included, against the plan's targets.
#
# Inputs, from the environment, with their defaults:
#   FLAT_TOP_NETLIST        build/picrite/6_final.v
#   FLAT_TOP_SPEF           build/picrite/6_final.spef
#   FLAT_PARTITION_NETLIST  build/picrite_cluster/6_final.v
#   FLAT_PARTITION_SPEF     build/picrite_cluster/6_final.spef
#   FLAT_SDC                constraints/picrite.sdc
#   FLAT_OUT                build/picrite/flat_timing
#
# Exit status: 0 when every figure meets its target, 1 when one misses it, 2 when an input is missing or
# a figure cannot be computed.

set top picrite
set partition picrite_cluster
set partition_instances {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
set modes {func shift}
set corners {ss SS ff FF}
set vts {LVT RVT SLVT}

# Targets of the plan, in ps
set insertion_target 595.0
set skew_target 100.0

# The SRAMs are timed by their typical view at every corner, with the derate of the level that holds
# them: 10% each way, as the partition's and the top's SDCs set it.
set typical_only {fakeram7_256x32 fakeram_256x128}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "flat: $text"
}

set top_netlist [env_or FLAT_TOP_NETLIST build/picrite/6_final.v]
set top_spef [env_or FLAT_TOP_SPEF build/picrite/6_final.spef]
set partition_netlist [env_or FLAT_PARTITION_NETLIST build/picrite_cluster/6_final.v]
set partition_spef [env_or FLAT_PARTITION_SPEF build/picrite_cluster/6_final.spef]
set sdc_file [env_or FLAT_SDC constraints/picrite.sdc]
set out_dir [env_or FLAT_OUT build/picrite/flat_timing]
set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set kit_lib_dir $flow_home/platforms/asap7/lib/NLDM
set kit_run_dir [env_or KIT_DIR build/kit]

# Liberty of one corner: the kit's cells and the SRAMs' typical views
proc corner_libs {corner} {
  set libs {}
  foreach vt $::vts {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      lappend libs $::kit_run_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib
    }
    lappend libs $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::typical_only {
    lappend libs $::kit_lib_dir/$macro.lib
  }
  return $libs
}

# One session: a mode at a corner
# Writes its figures as a Tcl dict to FLAT_RESULT and errors out at anything it cannot compute.
proc session {mode corner kit_corner result_file} {
  foreach lib [corner_libs $kit_corner] {
    read_liberty $lib
  }
  read_verilog $::partition_netlist
  read_verilog $::top_netlist
  link_design $::top
  foreach name $::partition_instances {
    if {[get_cells -quiet $name] eq "" || [get_property [get_cells $name] ref_name] ne $::partition} {
      error "$name is not an instance of $::partition in $::top_netlist"
    }
  }

  # Parasitics, the top's and each partition copy's
  read_spef $::top_spef
  foreach name $::partition_instances {
    read_spef -path $name $::partition_spef
  }

  # Constraints
  # The top's SDC times the whole block from its ports. The partition's SRAM derate is its own SDC's.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

  # Annotation
  # A driver whose net reaches no load (a tree builder's dummy load, an unused input port) has nothing
  # to annotate and is not counted.
  set annotation [capture report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "cannot read the parasitic annotation report:\n$annotation"
  }
  set unannotated 0
  set dangling 0
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    # A port's net carries the port's name
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      incr unannotated
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  set annotation "$unannotated unannotated drivers with loads ([join [lrange $loaded 0 9] {, }]), $dangling without\n$annotation"

  # Slack
  set figures [dict create mode $mode corner $corner unannotated $unannotated]
  foreach {side key} {max setup min hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
      error "no $key slack"
    }
    dict set figures ${key}_wns $wns
    dict set figures ${key}_tns $tns
  }
  foreach {side key} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    dict set figures ${key}_failing [llength $ends]
  }

  # Paths
  set report [file join $::out_dir ${mode}_$corner.rpt]
  set output [open $report w]
  puts $output $annotation
  puts $output [capture report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1]
  puts $output [capture report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1]
  close $output

  # Clock arrival at every register, midway between its early and late arrival
  # Clock gates and SRAMs are no registers here. The tree is judged in func mode; in shift the clock
  # gates are held open, which leaves some registers without an early arrival.
  if {$mode ne "func"} {
    write_result $result_file $figures
    return
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory] || [get_lib_pins -quiet [get_full_name $cell]/GCLK] ne ""} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend clock_pins [get_name $clock] $pin
    }
  }
  foreach clock {clk pclk} {
    set times {}
    set partition_times {}
    if {![dict exists $clock_pins $clock]} {
      error "no register on $clock"
    }
    foreach pin [dict get $clock_pins $clock] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
      set time [expr {($early + $late) / 2.0}]
      lappend times $time
      if {[lsearch -glob $::partition_instances [lindex [split [get_full_name $pin] /] 0]] >= 0} {
        lappend partition_times $time
      }
    }
    if {![llength $times]} {
      error "no register on $clock"
    }
    set total [tcl::mathop::+ {*}$times]
    dict set figures $clock registers [llength $times]
    dict set figures $clock partition_registers [llength $partition_times]
    dict set figures $clock min [tcl::mathfunc::min {*}$times]
    dict set figures $clock max [tcl::mathfunc::max {*}$times]
    dict set figures $clock mean [expr {$total / [llength $times]}]
  }
  # report_clock_skew -clocks fails in this OpenSTA (no variable clks), so every clock is reported and
  # clk's section read.
  set skew [capture report_clock_skew -digits 2]
  if {![regexp {Clock clk\n.*?([-0-9.]+)\s+setup skew} $skew -> path_skew]} {
    set path_skew ""
  }
  dict set figures clk path_skew $path_skew
  set output [open $report a]
  puts $output $skew
  close $output
  write_result $result_file $figures
}

# Figures of a session, as a Tcl dict
proc write_result {file figures} {
  set output [open $file w]
  puts $output $figures
  close $output
}

# Output of a command as text
proc capture {args} {
  set file [file join $::out_dir capture.tmp]
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $args} message]
  sta::redirect_file_end
  set input [open $file]
  set text [read $input]
  close $input
  file delete $file
  if {$failed} {
    error $message
  }
  return $text
}

# A session of its own, when called for one
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner kit_corner result_file
  if {[catch {session $mode $corner $kit_corner $result_file} message]} {
    puts $::errorInfo
    say "$mode at $corner: cannot compute: $message"
    exit 2
  }
  exit 0
}

# Check the inputs
file mkdir $out_dir
say "top $top_netlist with $top_spef"
say "partition $partition_netlist with $partition_spef, once for each of [join $partition_instances {, }]"
say "constraints $sdc_file, modes [join $modes {, }], corners [join [dict keys $corners] {, }]"
set missing {}
set inputs [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc_file]
dict for {corner kit_corner} $corners {
  lappend inputs {*}[corner_libs $kit_corner]
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  say "missing [join $missing {, }]"
  say "FAIL: inputs missing"
  exit 2
}

# Time each mode at each corner
set results {}
set broken {}
foreach mode $modes {
  dict for {corner kit_corner} $corners {
    set log [file join $out_dir ${mode}_$corner.log]
    set result_file [file join $out_dir ${mode}_$corner.result]
    file delete $result_file
    set ::env(FLAT_SESSION) [list $mode $corner $kit_corner $result_file]
    set start [clock seconds]
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] > $log 2>@1}]
    unset ::env(FLAT_SESSION)
    if {$failed || ![file readable $result_file]} {
      set reason [lindex [split [string trim [exec tail -n 3 $log]] \n] end]
      say "$mode at $corner: no figures ($reason), see $log"
      lappend broken "$mode/$corner"
      continue
    }
    set input [open $result_file]
    dict set results $mode $corner [read $input]
    close $input
    say "$mode at $corner timed in [expr {[clock seconds] - $start}] s"
  }
}

# Summary
set failed {}
proc verdict {ok} {
  return [expr {$ok ? "met" : "MISSED"}]
}
set summary [file join $out_dir summary.rpt]
set output [open $summary w]
proc line {text} {
  upvar 1 output output
  puts $output $text
  say $text
}
line "Flat timing of $top with $partition at [join $partition_instances {, }]"
line [format "%-6s %-3s %10s %10s %8s %10s %10s %8s %12s" mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing unannotated]
dict for {mode by_corner} $results {
  dict for {corner figures} $by_corner {
    dict with figures {
      line [format "%-6s %-3s %10.1f %10.1f %8d %10.1f %10.1f %8d %12d" $mode $corner $setup_wns $setup_tns \
        $setup_failing $hold_wns $hold_tns $hold_failing $unannotated]
      if {$setup_wns < 0} {
        lappend failed "setup $mode/$corner"
      }
      if {$hold_wns < 0} {
        lappend failed "hold $mode/$corner"
      }
      if {$unannotated > 0} {
        lappend failed "parasitics $mode/$corner"
      }
    }
  }
}
line ""
line "Clock arrival at the registers' clock pins, midway between early and late, in ps (func mode)"
dict for {corner kit_corner} $corners {
  if {![dict exists $results func $corner]} {
    continue
  }
  set figures [dict get $results func $corner]
  foreach clock {clk pclk} {
    set path_skew ""
    dict with figures $clock {
      set spread [expr {$max - $min}]
      set text [format "%-4s at %s: %d registers (%d in the partitions), insertion min %.1f, mean %.1f, max %.1f,\
        skew %.1f (max - min), worst path skew %s" $clock $corner $registers $partition_registers $min $mean $max \
        $spread [expr {$path_skew ne "" ? [format %.1f $path_skew] : "-"}]]
      line $text
      if {$clock eq "clk"} {
        set insertion_ok [expr {$max <= $insertion_target}]
        set skew_ok [expr {$spread <= $skew_target}]
        line [format "     insertion %.1f against %.0f: %s; skew %.1f against %.0f: %s" $max $insertion_target \
          [verdict $insertion_ok] $spread $skew_target [verdict $skew_ok]]
        if {!$insertion_ok} {
          lappend failed "insertion at $corner"
        }
        if {!$skew_ok} {
          lappend failed "skew at $corner"
        }
      }
    }
  }
}
close $output

if {[llength $broken]} {
  say "FAIL: no figures for [join $broken {, }]"
  exit 2
}
if {[llength $failed]} {
  say "FAIL: [join $failed {, }]"
  exit 1
}
say "PASS: setup and hold met in both modes at SS and FF, insertion and skew within the plan's targets"
exit 0
