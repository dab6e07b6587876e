# Floorplan: outline, macros, taps, pins and the manufacturability rules
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# Starting area: every flop counted as its scan twin, padding on the wide cells, macros in full
source $flow_root/flow/padding.tcl
set padded_masters [padded_masters]
set cell_area 0.0
set padding_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $padded_masters} {
    set padding_area [expr {$padding_area + 2 * $padding_sites * $site_width * $row_height}]
  }
}

# Outline: as near four to one as the profile macros allow, with taps every tap_distance in each row
set core_needed [expr {($cell_area + $padding_area + $macro_area) / $start_utilization}]
set min_height [expr {$profile_height + $north_channel}]
set core_height [expr {max($min_height, sqrt($core_needed / $aspect_target))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[um [$tap_master getWidth]] * $row_height}]
set rows [expr {round($core_height / $row_height)}]
set core_width [expr {$core_needed / $core_height}]
set core_width [expr {$core_width + $rows * (ceil($core_width / $tap_distance) + 1) * $tap_area / $start_utilization / $core_height}]
set core_width [expr {ceil($core_width / (8 * $site_width)) * 8 * $site_width}]
puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um" $core_width $core_height]
if {[info exists frozen_core]} { lassign $frozen_core core_width core_height }
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 (%d flops as scan), padding %.1f um2, macros %.1f um2" \
  $cell_area $flop_count $padding_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
set scale [expr {$core_width / $reference_width}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
proc find_macro {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }] *$pattern*]
  if {[llength $found] != 1} { error "floorplan: macro pattern $pattern matches [llength $found] instances" }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}
proc snap {value pitch {rounding round}} { expr {[::tcl::mathfunc::$rounding [expr {$value / $pitch}]] * $pitch} }

# The profile macros: u_profile2's east edge ends the band and u_profile1 stands back to back with it
set profile2 [find_macro u_profile2]
set profile_width [um [[$profile2 getMaster] getWidth]]
set profile2_x [snap [expr {$core_x0 + $profile_band_east * $scale - $profile_width}] $site_width]
set profile1_x [expr {$profile2_x - $profile_width}]

foreach {pattern reference_x row drop orientation} $macro_plan {
  set inst [find_macro $pattern]
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  switch $pattern {
    u_profile1 { set x $profile1_x }
    u_profile2 { set x $profile2_x }
    default { set x [snap [expr {$core_x0 + $reference_x * $scale}] $site_width] }
  }
  switch $row {
    south  { set y $core_y0 }
    north  { set y [expr {$core_y1 - $drop - $height}] }
    middle { set y [expr {$core_y0 + ($core_height - $height) / 2}] }
  }
  set y [snap $y $row_height floor]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-17s %s at %.3f %.3f" [$inst getName] [$master getName] $orientation $x $y]
}

# Fence for u_profile2's read-modify-write slice at its pins
# Left free, the placer pulls the slice's registers into the channel beside u_profile0 and u_profile1,
# 30 um from its own macro's pins. An exclusive fence east of the macro keeps them at the pins.
set slice_insts [lmap inst [$block getInsts] { expr {[string match $slice_fence_pattern [$inst getName]] ? $inst : [continue]} }]
if {![llength $slice_insts]} { error "floorplan: no instance matches $slice_fence_pattern" }
set fence_x0 [expr {$profile2_x + $profile_width + $macro_halo}]
set fence_x1 [expr {$fence_x0 + $slice_fence_width}]
set region [odb::dbRegion_create $block slice2_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $fence_x0] [dbu $core_y0] [dbu $fence_x1] [dbu $core_y1]
set group [odb::dbGroup_create $region slice2_fence]
foreach inst $slice_insts { $group addInst $inst }
puts [format "floorplan: %d slice registers fenced at x %.1f to %.1f um" [llength $slice_insts] $fence_x0 $fence_x1]

# Taps; rows are cut around the macros, which keeps the halo clear of cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
set m5_pitch 0.048
set pin_step [expr {$pin_pitch_tracks * $m5_pitch}]
proc place_row {ports edge centre step} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [um [$die yMax]] : [um [$die yMin]]}]
  set x [expr {$centre - ([llength $ports] - 1) * $step / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list [snap $x 0.048] $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend ports "$name\[$bit\]" }
  return $ports
}

# North: samples mid-strip, clock and reset in the middle of the group
set samples [bus smem_tdata 64]
set north_ports [concat [lrange $samples 0 31] {smem_tvalid smem_tlast clk_smem rst_smem_n smem_tready} [lrange $samples 32 63]]
place_row $north_ports north [expr {$core_x0 + $north_pin_centre * $scale}] $pin_step

# South: commands west of the clock, results east of it
set south_ports [concat [bus cmd_data 32] {cmd_valid cmd_last cmd_ready clk_srch rst_srch_n res_ready res_valid res_last} [bus res_data 32]]
place_row $south_ports south [expr {$core_x0 + $south_pin_centre * $scale}] $pin_step

# West: scan ports in the strip above u_profile0, alternating M4 and M6
set profile0 [find_macro u_profile0]
set west_ports [concat scan_en [bus scan_in 16] [bus scan_out 16]]
set y_low [expr {[um [[$profile0 getBBox] yMax]] + $macro_halo + 0.2}]
set y_high [expr {$core_y1 - 0.2}]
set step [expr {($y_high - $y_low) / ([llength $west_ports] - 1)}]
set y $y_low
set layer_index 0
foreach port $west_ports {
  set layer [lindex {M4 M6} [expr {$layer_index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $step}]
  incr layer_index
}

source $flow_root/flow/rules.tcl

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
