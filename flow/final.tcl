# Final database and timing

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the routed design
# FINAL_SOURCE names an ECO database in place of the routed one.
set source_db $build_dir/5_route.odb
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
  set source_db $::env(FINAL_SOURCE)
}
kit_read_libs $repair_vts
read_db $source_db
puts "final: $source_db, [llength [[ord::get_db_block] getInsts]] instances"

# Save
# The database and the DEF go out before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extract
# The kit has one set of rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
# The constraints follow the parasitics, so that the port budgets count from the extracted tree's mean
# clock arrival, as sign-off's do.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report the clock at both corners
# Arrivals are midway between early and late, as the port budgets count them.
set report $build_dir/6_final.rpt
set file [open $report w]
lassign [::clock_arrival::measure clk] name pins means
foreach corner {ss ff} {
  set values [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
  set line [format "clock %s at %s: %d registers, insertion %.1f ps, earliest %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name $corner [llength $values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] \
    [sta::time_sta_ui [dict get $means $corner]] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts "final: $line"
  puts $file $line
}
close $file

# Report timing in functional mode
tee -append -file $report {report_clock_latency -scenes ss -digits 1}
tee -append -file $report {report_clock_latency -scenes ff -digits 1}
tee -append -file $report {report_design_area}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_wns -digits 1}
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1}
puts [format "final: func setup WNS %.1f ps at SS, TNS %.1f ps; hold WNS %.1f ps at FF, %.1f ps at SS" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]]

# Shift mode
# Sign-off times each mode in a session of its own. Read over the functional
# constraints in this session, the shift SDC gave a false -4.4 ns, so shift
# is left to sign-off.
