# Top level settings

# Design
set design_top picrite
set clock_port clk
set clock_period 1162.5

# Libraries
set synth_vt LVT
set synth_corner SS
set repair_vts {LVT RVT SLVT}

# Synthesis
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,{D};dnsize,{D}"
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Coefficient SRAMs
lappend kit_macros fakeram_256x128
lappend kit_macro_lefs $kit_dir/lef/fakeram_256x128.lef
lappend kit_macro_libs $kit_lib_dir/fakeram_256x128.lib
set coefficient_macro fakeram_256x128

# Partition views
# The abstract of the placed partition is written into the top's build folder, one Liberty view per
# corner. Synthesis reads the SS view as a black box.
set partition picrite_cluster
set partition_instances {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
set partition_dir [file join $::env(BUILD_DIR) abstract]
set partition_lef [file join $partition_dir $partition.lef]
# The stages read the flow's copies, whose data inputs carry a tighter slew limit than the views that
# sign-off reads and that are handed over (flow/top_abstract.tcl).
set partition_libs [dict create ss [file join $partition_dir flow_${partition}_ss.lib] ff [file join $partition_dir flow_${partition}_ff.lib]]
lappend kit_macro_lefs $partition_lef
lappend kit_macro_libs [dict get $partition_libs ss]
# Views that sign-off reads and that are handed over
set partition_handoff_libs [dict create ss [file join $partition_dir ${partition}_ss.lib] \
  tt [file join $partition_dir ${partition}_tt.lib] ff [file join $partition_dir ${partition}_ff.lib]]
# Clock insertion inside the partition at each corner, measured by the abstract
# A stage reads these files by their settings, so that its stamp holds their content.
set partition_insertion [dict create ss [file join $partition_dir ${partition}_ss_insertion.txt] \
  ff [file join $partition_dir ${partition}_ff_insertion.txt]]

# Scan
set scan_flop SDFHx1_ASAP7_75t_L
set scan_enable_port scan_en
set plain_flops {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}
# Chains 0 to 15 run through the partitions, four each, as the RTL connects them. The top's own flops
# take chains 16 to 18 (clk) and 19 (pclk), so no chain crosses a domain.
set partition_chains 4
set scan_chains {clk {16 17 18} pclk {19}}
set scan_out_gate AND2x2_ASAP7_75t_L
# A synchronizer's stages, by the register names of picrite_bit_sync
set scan_sync_first_stage {_sync.meta$}
set scan_sync_second_stage {_sync.sync$}
# The reset synchronizers' retiming stages have no reset, so they would be swapped like any other flop.
# They are kept plain by their names in the synthesized netlist, which the scan swap compares whole.
set scan_exclude {}
foreach reset_sync {u_core_reset_sync u_apb_reset_sync} {
  lappend scan_exclude "$reset_sync.retime_meta_n\$_DFF_P_" "$reset_sync.retime_n\$_DFF_P_"
}

# Die
# A 1.5:1 rectangle with the north-east corner notched for the sequencer. It is two partitions high
# (2 x 92.880 um) with three bands of at most 12 um: the south edge, the central channel and the north
# edge. The partition origins step by 0.768 um in y, so 287 steps (220.416 um) is the tallest die whose
# bands snap to 11.520, 11.568 and 11.568 um; the width is 1.5 times that, 1,722 groups of four M5
# pitches.
set die_width 330.624
set die_height 220.416
set notch_width_fraction 0.35
set notch_height_fraction 0.40
set notch_x [expr {$die_width * (1 - $notch_width_fraction)}]
set notch_y [expr {$die_height * (1 - $notch_height_fraction)}]
set core_margin 1.08
set m5_pitch 0.048
set m6_pitch 0.064

# Partition placement
# C0 south-west, C2 north-west, C3 north-east of the west part, C1 below the notch in MY. The origins
# snap to the period of the reserved M5 and M6 tracks, and every channel stays at or under channel_max.
set partition_slots {
  u_cluster0 {west south R0}
  u_cluster2 {west north R0}
  u_cluster3 {east north R0}
  u_cluster1 {notch south MY}
}
set channel_max 12.0
set band_max 12.0
set strip_min 20.0
set partition_halo 1.08
# Half size of the box at each pin wall's corner where the rows are cut, so that it holds no top cell
# (the first routed top stalled there)
set pin_corner_keepout 5.4

# Coefficient SRAMs in the west and east thirds of the hub
set macro_halo 2.16

# Pins
set pin_file flow/picrite.pins
set pin_layers {horizontal M4 vertical M5}
set pin_pitch_west 0.192
set pin_pitch_south 0.384
set pin_end_margin 2.0
set pin_width 0.024
set pin_length 0.192

# Manufacturability rules
set clock_ndr_layers {M6 M7}
set reserved_track_period 4
set reserved_track_phase 2
set padded_pin_count 6
set padding_sites 1
set tap_distance 25

# Power
# M1 and M2 rails with M5 and M6 straps for the top's own cells, M7 over the partitions' M6 pins, and
# M8 and M9 over the whole die.
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_tracks {M5 32 M6 32}
set m7_strap {width 0.544 pitch 10.8}
set m8_strap {width 1.6 pitch 12.5}
set m9_strap {width 1.6 pitch 25.0}
set cut_pitch {M6 0.078 M8 0.114}
# Supply bumps every 50 um for each rail on M9, 0.63 V at SS
set bump_pitch 50.0
set bump_size 16.0
set supply_volts 0.63
# The kit's extraction rules give M8 and M9 these, in kohm per um
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set upper_layer_capacitance 1.47e-1

# Routing layers
set min_route_layer M2
set max_route_layer M7
set clock_route_layers {M6 M7}
# Below the trunk each trunk pin keeps a window of this reach, inside the
# rules check's 1 um pin-access allowance, and windows stay this far apart
# (um). Trunk cells move up to the radius (um) to keep their windows apart.
# Both were off in release 1.2 for three side effects (runs/clock_layers.rst):
# the top's hold buffers on the nets into the partitions' adv pins, now kept
# off those nets (flow/hold_stems.tcl); the ECO's route of sized clock leaves,
# now sized at global route; and a trunk net that the global route detoured,
# routed again alone in the trunk stage where the detour is on the trunk
# layers (flow/trunk_detours.tcl). At the top, a trunk net that the global
# route detoured is routed again before the repairs (flow/grt_detours.tcl).
set trunk_window 0.9
set trunk_window_gap 0.1
set trunk_spread_radius 20.0
# The trunk stage routes a trunk net again, alone, where the global route
# gave it this many times its pins' spanning tree on the trunk layers and
# this much more (um) (flow/trunk_detours.tcl).
set trunk_detour_ratio 1.25
set trunk_detour_excess 20.0
# At global route, and in the ECO where one is still slow on sign-off's
# extraction, a clock leaf that drives only registers and SRAMs gets the
# strongest buffer where a clock pin has more slew than this at SS. At 100 ps the trial
# model-slew-1 left one leaf pin at 64.7 ps at TT against sign-off's 60. The
# tree is 1.32 times as slow at SS as at TT (eco-top-5's insertion, 367.6
# against 278.9 ps), so 60 ps at TT is about 79 at SS, and 75 ps leaves a
# margin.
set clock_leaf_slew 75
set clock_leaf_buffer BUFx16f_ASAP7_75t_L

# Placement
set place_density 0.55
set tie_separation 1.0

# Clock tree
# The register trees are the tree builder's; the trunk to the partitions and the delay that balances the
# top's registers to the partitions' are the flow's own.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_delay_buffer BUFx2_ASAP7_75t_L
# Leaf clusters are capped at 20 registers within 30 um: with the builder's own 50 um, one BUFx8 leaf
# spanned the APB and DMA registers and its clock pins reached 139 ps of slew at TT against 60 ps.
set cts_cluster_size 20
set cts_cluster_diameter 30
set cts_balance_tolerance 8.0
set cts_delay_limit 40
# Each coefficient SRAM's clock pin gets a leaf buffer of its own, this far outside the macro's edge in um,
# with at most this many delay buffers in front of it.
set cts_sram_buffer BUFx4_ASAP7_75t_L
set cts_sram_buffer_gap 1.0
set cts_sram_delay_limit 6

# Global route
# The channel throats below C2's and C3's ports carry each partition's 530 wires through 12 um. At the
# kit's 0.25 they overflowed by 1,254 with 13% of the die's tracks in use; at 0.05 nothing overflowed.
set grt_adjustment 0.05
set grt_iterations 100

# Fill and decaps in each threshold voltage, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Timing repair margins in ps
# Hold at the coefficient SRAMs' data pins lost 13 ps from global route to the routed top (route-top-2),
# but a 20 ps margin found 3,791 endpoints after the tree and ran out of buffers (RSZ-0060); the last
# few misses go to the ECO stage, which repairs from sign-off's extraction.
set setup_margin 20
set hold_margin 10
# Hold repair leaves the nets that feed the partitions' inputs alone (flow/hold_stems.tcl), but for the
# clock and the scan enable. A register whose data pin hangs on such a net takes a delay cell there,
# where setup has this room (ps).
set stem_skipped_pins {clk scan_en}
set stem_mend_cell HB1xp67_ASAP7_75t_L
set stem_setup_room 25

# Slew repair
# The coefficient word fans out to all four partitions and the slot bits run around C3, so one driver
# would see 400 um of wire; repair_design left 277 such nets up to 50 ps over the 320 ps limit at global
# route until it was given a wire length and a margin.
set repair_max_wire_length 150
# In percent of the limit; the routed top (route-top-2) had five drivers up to 9% over the limit where
# global route had left them 10% under.
set repair_slew_margin 25
