# Power grid: rails, M5 and M6 straps, macro grids, M7 ties on free tracks, M8 and M9 at the top
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap

# M7 straps sit in the middle of the free windows between reserved groups: VDD and VSS five
# windows apart, each pair every ten windows, so no strap or via lands on a reserved track.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_pitch [expr {[lindex [$m7_grid getGridPatternX 0] 2] / double([$block getDefUnits])}]
set m7_origin [expr {[lindex [$m7_grid getGridPatternX 0] 0] / double([$block getDefUnits])}]
set window [expr {$reserved_period * $m7_pitch}]
set window_centre [expr {$m7_origin + ($reserved_group + ($reserved_period - $reserved_group - 1) / 2.0) * $m7_pitch}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
set first_window [expr {ceil(($core_x0 + $m7_strap_width - $window_centre) / $window)}]
set m7_offset [expr {$window_centre + $first_window * $window - $m7_strap_width / 2.0 - $core_x0}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -offset $m7_offset \
  -pitch [expr {10 * $window}] -spacing [expr {5 * $window - $m7_strap_width}]

add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the defaults keep V6 and V8 clear of the deck's via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: the core M5 straps cross each macro and land on its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
