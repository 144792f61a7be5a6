# Cluster partition settings

# Design
set design_top picrite_cluster
set clock_period 1162.5

# Libraries
# Synthesis maps to LVT at SS. Repair may also pick RVT and SLVT cells.
set synth_vt LVT
set synth_corner SS
set repair_vts {LVT RVT SLVT}

# Synthesis
# Adders and multipliers come from Yosys (Kogge-Stone, Booth) in place of the
# kit's full-adder map, and ABC maps for delay at the clock period.
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,{D};dnsize,{D}"
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Scan
set scan_flop SDFHx1_ASAP7_75t_L
set scan_enable_port scan_en
set plain_flops {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}

# Floorplan
# The core is sized for 48% utilization of the final database. Scan, the
# clock tree, timing repair and the ECO grew the cell area by 4.93% from the
# floorplan's synthesized netlist (3,748.7 um2) to the final database
# (3,933.6 um2) in run eco-cluster-1, so the floorplan divides by the target
# and multiplies by that growth.
set core_utilization 0.48
set core_growth 1.0493
set core_margin 1.08
set m5_pitch 0.048
set m6_pitch 0.064
set macro_halo 2.16
set macro_gap 4.32
set pin_layer M4
set pin_size {0.24 0.024}
set pin_edge_fraction 0.5
# South to north: DMA and data memory, remote ports, control and slots, then
# the coefficient word for the MAC
set pin_order {
  dma_out_done dma_out_urgent dma_out_rdata dma_in_valid dma_in_write dma_in_row dma_in_wdata
  rd_in_valid rd_in_data rr_in_valid rr_in_reg rr_out_data
  rw_in_valid rw_in_reg rw_in_data rw_out_valid rw_out_dest rw_out_reg rw_out_data
  scan_en scan_in scan_out core_reset clk adv slot_valid slot_lsu slot_alu slot_mac flag_out
  coef_word
}
set tap_distance 25
set boundary_depth 8.0
set boundary_limit 10.0
set boundary_skip {clk scan_en scan_in*}
# Input registers are placed on slots of this pitch along the port edge, in
# the smallest radius around their pins that seats them all; the slots leave
# room for the cells between them.
set boundary_slot_pitch 1.62

# Manufacturability rules
set clock_ndr_layers {M5 M6}
set reserved_track_period 4
set reserved_track_phase 2
set padded_pin_count 6
set padding_sites 1

# Power
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_tracks {M5 32 M6 32}
set strap_via VIA56

# Routing layers
set min_route_layer M2
set max_route_layer M6
set clock_route_layers {M5 M6}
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

# Placement
set place_density 0.60
set tie_separation 1.0
