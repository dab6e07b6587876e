# Flow settings by stage, sourced by every stage script

set design srch
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$flow_root/build/srch"}]
# Functional constraints: the base grade's by default; FUNC_SDC=constraints/func_fast.sdc lays out
# at the fast grade's clk_srch period
set func_sdc $flow_root/[expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32 fakeram7_128x64}
set macro_lefs [lmap cell $macro_cells { string cat $platform_dir/lef/$cell.lef }]
set rc_script $platform_dir/setRC.tcl

# Slow corner Liberty, every flavor; the macros come last because the first file sets the units
set vt_flavors {LVT RVT SLVT}
set slow_libs {}
foreach vt $vt_flavors {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macro_libs [lmap cell $macro_cells { string cat $platform_dir/lib/NLDM/$cell.lib }]

# Synthesis
set hypotheses 8
set slvt_max_share 0.28
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops go in by swap after the floorplan.
# The tiny xp cells are kept out, as the kit does, because they crowd M1 and M2 pin access.
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
# The outline was frozen at RTL freeze from 52% starting utilization on the placed netlist. The
# floorplan still reports the area that the netlist asks for, so growth can be seen.
set frozen_core {325.728 88.560}
set start_utilization 0.52
set aspect_target 4.0
set site_width 0.054
set row_height 0.270
set core_margin 1.080
# North strip above the profile macros: scan pins on the west edge, and the clk_smem entry
set profile_height 84.0
set north_channel 4.32
# Strip length the band table is drawn for; x positions scale with the real width
set reference_width 294.0
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_pitch_tracks 8

# Macro table: pattern, x of the lower-left corner on the reference strip, row (south, middle or north),
# distance of the macro's top from the north core edge for the north row, orientation. The macros' pins
# are on their west edge as drawn, so R0 faces the pins west and MY mirrors them east.
set macro_plan {
  u_profile0      0.0    south   0.0   MY
  u_profile1      {}     south   0.0   R0
  u_profile2      {}     south   0.0   MY
  u_mf_delay64    98.0   north   0.0   R0
  u_mf_delay32_hi 98.0   north   30.0  R0
  u_mf_delay32_lo 98.0   north   48.8  R0
  u_ssc_energy    136.0  middle  0.0   MY
  u_group_table   170.0  middle  0.0   R0
  u_cpich_energy  201.0  middle  0.0   R0
}
# East edge of u_profile2 on the reference strip; u_profile1 and u_profile2 sit back to back against it
set profile_band_east 68.0
# Band centres for the pin groups on the reference strip
set north_pin_centre 161.0
set south_pin_centre 161.0

# Fence that holds u_profile2's read-modify-write registers at the macro's pins
set slice_fence_pattern u_step1.u_profile_acc.u_slice2.*
set slice_fence_width 8.0

# Manufacturability rules
set reserved_layer M7
set reserved_group 8
set reserved_period 32
set clock_ndr clock_double_space
set padding_min_pins 5
set padding_sites 1

# Routing layers
set signal_layers M1-M7
set clock_layers M5-M6
set min_signal_layer M2
set max_signal_layer M7
set power_layers {M8 M9}

# Power grid
set rail_width 0.018
set rail_pitch 0.540
set m5_strap {-width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513}
set m7_strap_width 0.544
set m8_strap {-width 1.600 -spacing 1.600 -pitch 20.000 -offset 4.000}
set m9_strap {-width 1.600 -spacing 1.600 -pitch 20.480 -offset 4.000}

# Placement
set place_density 0.60
set threads 8

# Fast corner Liberty for hold; the SRAM views are typical only and serve both corners
set fast_libs {}
foreach vt $vt_flavors {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# Spare islands
# Every place in the rows gets three islands within 40 um of path around the macros, so that the cells
# that repair adds later are covered too. The plan asks for them within 32 um on a grid that overstates
# paths by up to 8%, which leaves room for legalization, for the island's own extent and for the
# coarser grid. The command, sequencer, result and peak-list logic, where fixes have been made so far,
# gets five.
set spare_dense_units {u_cmd_if.* u_seq.* u_res_if.* u_step1.u_peak_list.*}
set spare_plan_reach 32.0
set spare_islands_per_cell 3
set spare_islands_dense 5
set spare_candidate_pitch 3.0
set spare_island_spacing 10.0
set spare_island_footprint {2.0 0.5}
set spare_island_width 3.0
set spare_island_cells {sdfh 2 sdfh_smem 1 nand2 4 nor2 4 inv 4 aoi22 2 oai22 2 xor2 2 buf 2 tiehi 1 tielo 1}
# Regular threshold like most of the design's cells
set spare_masters {
  sdfh SDFHx1_ASAP7_75t_R sdfh_smem SDFHx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}

# Scan stitching
set scan_chain_count 16
set scan_column_width 5.0
set lockup_cell DLLx1_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L
set scan_enable_cell BUFx4_ASAP7_75t_L
set scan_enable_leaf_fanout 24
set scan_enable_branch_fanout 8

# Clock tree
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_cell BUFx12_ASAP7_75t_L
set macro_gate_cell ICGx4_ASAP7_75t_L
set clock_wire_layer M5
# Longest trunk segment below the clock layers that still counts as the way into a buffer's pin
set clock_pin_access_length 1.0
set clock_sink_cluster 24
set setup_margin 0
# Hold is fixed to 15 ps beyond the SDC's 8 ps uncertainty, for the step from estimated to extracted wires
set hold_margin 15
# The ECO rounds repair on extracted wires, so their hold margin only covers the difference between
# the router's extraction and sign-off's
set eco_hold_margin 5

# Global routing
# M4 is the only horizontal layer that reaches the SRAM pins, and the profile macros' pin edges need nearly
# every M4 track there, so it keeps more than the kit's 0.25 (at 0.25, and with M2 at 0.5, a few gcells
# at u_profile1 and u_profile2 overflowed). M6 loses its strap tracks in the router's own count already.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.20 M6 0.00 M7 0.20}
# Signal layers that the SRAMs block, kept clear in the die margin beside a macro on the core edge
set macro_blocked_layers {M2 M3 M4}
# Worst setup slack below which detailed routing is not started
set route_setup_floor -50
set route_threads $threads

# Finish
# One set for each threshold flavor, because the filler must carry the implant of the cells beside it
set filler_cells [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
set cell_gds_files [lmap flavor {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set klayout_technology $platform_dir/KLayout/asap7.lyt
