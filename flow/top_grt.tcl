# Top level global route

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/rules.tcl
source flow/top_views.tcl
source flow/hold_mend.tcl
source flow/hold_stems.tcl
source flow/grt_detours.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the design with its tree
# A second session, which the first starts once it has sized clock leaves (below), reads its database.
set sized_db $build_dir/5_1_grt_sized.odb
set second [expr {[info exists ::env(GRT_SIZED)] && $::env(GRT_SIZED) eq "1"}]
read_db [expr {$second ? $sized_db : "$build_dir/4_2_cts.odb"}]
top_read_libs
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
source $kit_rc
set_wire_rc -clock -layer [lindex $clock_route_layers 0]
set_dont_use $kit_dont_use
rules_pad_cells $padded_pin_count $padding_sites

# Route globally
set grt_lower_adjustments {M2 0.5 M3 0.3}
# Signals take M2 to M7 and the nets above the clock tree's leaves M6 and M7. The reserved M5 and M6
# tracks are obstructions of the floorplan and count as blocked capacity.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $grt_adjustment
# The lower layers carry the cells' pins, and the router could not realize the global route's near-full
# M2 and M3 where C3's wires meet the hub's east corridor: 1,000 of the first routed top's 1,405
# violations after three passes lay in x 196 to 220 um, y 100 to 120 um, in bins that hold under 2% of
# cell area. M2 and M3 keep a larger share back, so that the channels' wires climb to M4 to M7. (Region
# adjustments would have kept it to the corners, but they wrap a blocked edge's capacity round to 65,534
# tracks, GRT-0113, even off the blocks.)
foreach {layer adjustment} $grt_lower_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $build_dir/5_1_grt_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations $grt_iterations -verbose

# Route detoured trunk nets again before any repair (flow/grt_detours.tcl)
# The trunk stage checks again and routes a net that is still detoured there alone.
set trunk_level [[[ord::get_db_tech] findLayer [lindex $clock_route_layers 0]] getRoutingLevel]
set rerouted [grt_fix_detours $block $trunk_level $trunk_detour_ratio $trunk_detour_excess]

# Repair against global-route parasitics
# scan_en and scan_mode are freed for hold repair, as after the tree.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Size up the slow clock leaves
# A leaf driver whose clock pins read more slew than clock_leaf_slew at SS here takes the strongest
# buffer before the trunk stage routes its input net within the clock rule. Sized in the ECO instead,
# the driver's input net above the leaf level was routed again there with the signal nets and no lower
# layer blocked: 44 of clean-14's 69 segments below M6 lay on three such nets. Its registers are then
# clocked earlier, and the hold that this costs goes on their own branches (flow/hold_stems.tcl), not
# on the nets into the partitions as in the clock-stage trial of the record.
# The repairs stopped on the parasitics of a cell swapped after the global route (EST-0104), inside the
# incremental route or outside it, and after a second global route in the same session as well. So where
# a leaf is sized, the sized design is saved and the stage runs again in a session of its own, which
# routes it globally afresh and sizes nothing. The repairs' legalization below moves a sized cell where it
# no longer fits.
if {$second} {
  puts "grt: second session, on the clock leaves sized in the first"
} else {
  file delete $sized_db
  set sized [top_size_clock_leaves $block $partition $clock_leaf_slew $clock_leaf_buffer]
  puts "grt: [llength $sized] clock leaf drivers sized up to $clock_leaf_buffer: $sized"
  if {[llength $sized]} {
    write_db $sized_db
    set ::env(GRT_SIZED) 1
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) flow/top_grt.tcl >@ stdout 2>@ stderr
    file delete $sized_db
    exit 0
  }
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length $repair_max_wire_length -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
stem_repair_hold $block $partition $stem_skipped_pins {repair_timing -hold -hold_margin $hold_margin} $hold_margin \
  $stem_setup_room $stem_mend_cell grt_stem_hold
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Repair hold again from the legalized, rerouted design
# The first round stops short (RSZ-0064), as after the tree.
estimate_parasitics -global_routing
global_route -start_incremental
stem_repair_hold $block $partition $stem_skipped_pins {repair_timing -hold -hold_margin $hold_margin} $hold_margin \
  $stem_setup_room $stem_mend_cell grt_stem_hold2
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the check finds nothing to repair.
check_antennas -report_file $build_dir/5_1_grt_antennas.rpt

# Fill the rows
# Fill and decaps go in before detailed routing, so the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report
estimate_parasitics -global_routing
set report $build_dir/5_1_grt.rpt
file delete $report
foreach command {
  {report_design_area}
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1}
  {report_checks -path_delay min -group_path_count 5 -digits 1}
  {report_clock_latency -include_internal_latency -digits 1}
} {
  tee -file $report -append $command
}

# Guides on the trunk layers for the trunk nets routed again (flow/grt_detours.tcl)
grt_guides_on_trunk_layers $block $rerouted $trunk_level

# Save
write_db $build_dir/5_1_grt.odb
