# Placement

source flow/kit.tcl
source flow/settings_$::env(LEVEL).tcl
source flow/rules.tcl
source scripts/boundary.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the design
read_db $build_dir/3_pdn.odb
kit_read_libs $repair_vts
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# Set wire parasitics
# The kit's clock estimate is 51 ohm/um; the trunk runs on M5 at 19.
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
set_dont_use $kit_dont_use

# Pad cells
rules_pad_cells $padded_pin_count $padding_sites

# Buffer the inputs that meet logic
# Sign-off wants a buffer between an input port and any gate. Most inputs reach
# only their boundary registers and are left alone; the valid bits also drive
# clock-gate enables and control gates, so each of those gets a buffer.
set block [ord::get_db_block]
set port_buffer_cell BUFx2_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set flop [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
    if {!$flop && ![string match BUF* [$master getName]]} {
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer_[$bterm getName]
      lappend buffered [$bterm getName]
      break
    }
  }
}
puts "place: buffered [llength $buffered] inputs that meet logic: $buffered"

# Place globally
global_placement -timing_driven -routability_driven -density $place_density

# Drop the input register fence
# detailed_placement crashes in placeGroups on padded cells (signal 11 in
# PlacementDRC::checkPadding), so the fence goes once global placement has
# kept its members inside it. Legalization then moves them by a site or two.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Split tie fanout
repair_tie_fanout -separation $tie_separation [join $kit_tie_low /]
repair_tie_fanout -separation $tie_separation [join $kit_tie_high /]

# Repair slew, capacitance and fanout
# The scan enable is freed here so that its net, constant in func mode, gets a
# buffer tree. Timing-driven placement ran with it held, because its 872 ps
# port budget makes it the worst func path when free (-988 ps), which would
# have drawn the placer to it.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design

# Place in detail
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check the constraints on the placed design
# scripts/stage_log_check.sh fails the stage on what this prints.
set_case_analysis 0 [get_ports $scan_enable_port]
check_setup -verbose

# Save
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v

# Report timing at SS in func mode
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
set report $build_dir/4_place.rpt
tee -file $report {report_design_area}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_wns -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1}

# Report input register distances
set far {}
set count 0
foreach {port inst} [boundary_registers [ord::get_db_block] $boundary_skip] {
  set distance [pin_distance $port $inst]
  incr count
  if {$distance > $boundary_limit} {
    lappend far [list $distance [$port getName] [$inst getName]]
  }
}
set file [open $report a]
puts $file "\nInput registers: $count, [llength $far] farther than $boundary_limit um from their pin"
foreach line [lrange [lsort -real -decreasing -index 0 $far] 0 19] {
  puts $file [format "  %6.2f um  %s -> %s" {*}$line]
}
close $file
