# Bank floorplan

# size the core from the placed scan netlist, the table SRAMs and the taps
set table_srams [find_insts $table_sram_pattern 1]
set sram_area 0.0
foreach inst $table_srams {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set spare_total 0.0
foreach name $spare_regions {
  set spare_total [expr {$spare_total + [spare_area $name]}]
}
set cell_area [expr {[scan_cell_area] * (1 + $placement_growth) + $spare_total}]
set tap_cell [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[ord::dbu_to_microns [$tap_cell getWidth]] * [ord::dbu_to_microns [$tap_cell getHeight]]}]
set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_height [expr {sqrt($core_area * $core_aspect)}]
  set core_width [expr {$core_area / $core_height}]
  set taps [expr {$core_height / 0.27 * (2 + $core_width / $tap_distance)}]
  set core_area [expr {($cell_area + $sram_area + $taps * $tap_area) / $target_utilization}]
}
set core_width [snap_up [expr {$core_area / $core_height}] 0.054]
set core_height [snap_up $core_height 0.54]

# A speed grade that is a drop-in for this bank takes its core as given.
if {[info exists fixed_core_size]} {
  lassign $fixed_core_size core_width core_height
  puts [format "outline: core fixed at %.3f x %.3f um, of the sized %.2f um2" $core_width $core_height $core_area]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 after scan and placement with %.1f um2 of spares, SRAMs %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $spare_total $sram_area $core_width $core_height $die_width $die_height]

# lay out the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# place the table SRAMs, even sets in the upper row and odd sets in the lower
set sram_width [ord::dbu_to_microns [[[lindex $table_srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $table_srams 0] getMaster] getHeight]]
set far_column [snap_up [expr {$core_left + $table_sram_edge_gap}] $table_sram_grid]
set near_column [snap_up [expr {$far_column + $sram_width + $table_sram_channel}] $table_sram_grid]
set lower_row [expr {$core_bottom + ($core_height - 2 * $sram_height - $table_sram_row_gap) / 2}]
set upper_row [expr {$lower_row + $sram_height + $table_sram_row_gap}]
foreach inst $table_srams x [list $near_column $far_column $near_column $far_column] \
    y [list $upper_row $upper_row $lower_row $lower_row] {
  place_macro_at $inst [format %.3f $x] [format %.3f $y] MY
}

# keep room for hold buffers in front of each SRAM column
set channel_bottom [expr {$lower_row - $macro_row_halo}]
set channel_top [expr {$upper_row + $sram_height + $macro_row_halo}]
foreach column [list $far_column $near_column] {
  set front [expr {$column + $sram_width + $macro_row_halo}]
  create_channel [list $front $channel_bottom [expr {$column + $sram_width + $table_sram_channel}] $channel_top]
}

# cut the rows round the SRAMs and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# build the grid, with the M6 straps as the bank's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $grid_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing 0.096 -pitch $grid_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells $macro_masters -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# put every pin on the spine-facing edge, in groups from the top down
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set pin_low [expr {$die_height * [lindex $pin_band 0]}]
set pin_high [expr {$die_height * [lindex $pin_band 1]}]
constrain_pin_groups right $pin_low $pin_high $pin_groups
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# A speed grade that is a drop-in for this level puts every pin where this
# level's own floorplan put it.
if {[info exists pin_source_def]} {
  source flow/lib/pins_from_def.tcl
  place_pins_from_def $pin_source_def
}

# fence the input registers in a strip along the pin edge, beside their pins
set input_registers [port_registers $input_register_ports]
lassign [pin_span $input_register_ports y] pin_low pin_high
set strip_bottom [snap_up [expr {$pin_low - 1.0}] 0.27]
set strip_top [expr {min($core_top, [snap_up [expr {$pin_high + 1.0}] 0.27])}]
set strip_width [expr {max($input_strip_width, [inst_area $input_registers] / $input_strip_utilization / ($strip_top - $strip_bottom))}]
set strip_right [snap_up [expr {$core_right - 0.54}] 0.054]
create_fence input_registers $input_registers \
  [list [snap_up [expr {$strip_right - $strip_width}] 0.054] $strip_bottom $strip_right $strip_top]

# fence the hash beside the lane pins, and the inverse hash below it beside the drain and spill pins
set region_ceiling $core_top
foreach {name pattern} $region_cells {
  set cells [find_insts $pattern]
  set spare_area [spare_area $name]
  set area [expr {[inst_area $cells] * (1 + $region_growth) + $spare_area}]
  puts [format "region: %s sized for %.1f um2 of cones with growth and %.1f um2 of spares" $name [expr {$area - $spare_area}] $spare_area]
  set height [expr {sqrt($area / $region_utilization * $region_aspect)}]
  set width [expr {$area / $region_utilization / $height}]
  set centre [lindex [pin_span [dict get $region_pins $name] y] 2]
  set top [snap_up [expr {max($core_bottom + $height, min($centre + $height / 2, $region_ceiling))}] 0.27]
  set bottom [snap_up [expr {$top - $height}] 0.27]
  set right [snap_up [expr {$core_right - $region_pin_inset}] 0.054]
  set left [snap_up [expr {$right - $width}] 0.054]
  create_fence $name $cells [list $left $bottom $right $top]
  set region_ceiling [expr {$bottom - 2 * $macro_row_halo}]
}
