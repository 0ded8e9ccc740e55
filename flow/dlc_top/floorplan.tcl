# Top floorplan

# size the die from the bank: two bank columns round the spine, a channel between the rows
set bank [[ord::get_db] findMaster dlc_bank]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set die_width [snap_up [expr {2 * $die_margin + 2 * $bank_width + $spine_width}] 0.054]
set die_height [snap_up [expr {2 * $die_margin + 2 * $bank_height + $bank_channel}] 0.27]
puts [format "outline: bank %.2f x %.2f um, die %.2f x %.2f um, spine %.1f um, channel %.1f um" \
  $bank_width $bank_height $die_width $die_height $spine_width $bank_channel]

# lay out the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# place the banks, the east column mirrored so that every pin edge faces the spine
foreach {name site} $bank_sites {
  lassign $site column row orientation
  set x [expr {$column == 0 ? $die_margin : $die_width - $die_margin - $bank_width}]
  set y [expr {$row == 0 ? $die_margin : $die_margin + $bank_height + $bank_channel}]
  place_macro_at [[ord::get_db_block] findInst $name] [format %.3f $x] [format %.3f $y] $orientation
}
set spine_left [expr {$die_margin + $bank_width}]
set spine_right [expr {$die_width - $die_margin - $bank_width}]
set centre_line [expr {($spine_left + $spine_right) / 2}]
set channel_bottom [expr {$die_margin + $bank_height}]
set channel_top [expr {$channel_bottom + $bank_channel}]

# place the bitmap SRAMs round the middle of the spine, pins toward the centre line
set bitmap_srams [find_insts $bitmap_pattern 1]
set sram_width [ord::dbu_to_microns [[[lindex $bitmap_srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $bitmap_srams 0] getMaster] getHeight]]
set west_column [expr {$centre_line - $bitmap_centre_channel / 2 - $sram_width}]
set east_column [expr {$centre_line + $bitmap_centre_channel / 2}]
set lower_row [expr {$die_height / 2 - $sram_height - $bitmap_row_gap / 2}]
set upper_row [expr {$lower_row + $sram_height + $bitmap_row_gap}]
foreach inst $bitmap_srams x [list $west_column $east_column $west_column $east_column] \
    y [list $upper_row $upper_row $lower_row $lower_row] orientation {MY R0 MY R0} {
  place_macro_at $inst [format %.3f $x] [format %.3f $y] $orientation
}

# place the staging SRAMs side by side below them in the east half, pins west
set staging_srams [find_insts $staging_pattern 1]
set staging_row [expr {$lower_row - $staging_gap - $sram_height}]
set staging_first [expr {$centre_line + $staging_inset}]
set staging_second [expr {$staging_first + $sram_width + $staging_channel}]
foreach inst $staging_srams x [list $staging_first $staging_second] {
  place_macro_at $inst [format %.3f $x] [format %.3f $staging_row] R0
}

# keep the narrow channel before the second staging SRAM's pins for its hold buffers
create_channel [list [expr {$staging_first + $sram_width + $macro_row_halo}] [expr {$staging_row - $macro_row_halo}] \
  [expr {$staging_second - $macro_row_halo}] [expr {$staging_row + $sram_height + $macro_row_halo}]]

# cut the rows round the macros and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# build the grid: rails and M5/M6 straps where cells stand, M7 to reach the banks' M6, M8/M9 mesh
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $grid_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing 0.096 -pitch $grid_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing 0.544 -pitch $grid_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing -pitch $grid_m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing -pitch $grid_m9_pitch -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each bank on M7 at its own pitch and keep its pin band clear. The
# drop analysis draws a bank's current at the middle of its supply pins, so
# one pair stands astride that line. These straps replace the core's M7 over
# the banks.
set pair_half [expr {($grid_m7_width + $grid_bank_m7_spacing) / 2}]
set pair_reach [expr {$pair_half + $grid_m7_width / 2}]
set far_pairs [expr {int(($bank_width / 2 - $pair_reach - 0.5) / $grid_bank_m7_pitch)}]
set pin_pairs [expr {int(($bank_width / 2 - $pair_reach - $grid_bank_pin_band) / $grid_bank_m7_pitch)}]
foreach column {0 1} side {west east} {
  set instances {}
  foreach {name site} $bank_sites {
    if {[lindex $site 0] == $column} {
      lappend instances $name
    }
  }
  set first_pair [expr {$column == 0 ? $far_pairs : $pin_pairs}]
  set offset [expr {$bank_width / 2 - $first_pair * $grid_bank_m7_pitch - $pair_half}]
  define_pdn_grid -name banks_$side -macro -instances $instances -halo 1.0 -voltage_domains CORE
  add_pdn_stripe -grid banks_$side -layer M7 -width $grid_m7_width -spacing $grid_bank_m7_spacing \
    -pitch $grid_bank_m7_pitch -offset [format %.3f $offset] -number_of_straps [expr {$far_pairs + $pin_pairs + 1}]
  add_pdn_connect -grid banks_$side -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid banks_$side -layers {M7 M8}
  puts [format "grid: %s banks strapped on M7 every %.1f um, %d pairs, first at %.3f um" \
    $side $grid_bank_m7_pitch [expr {$far_pairs + $pin_pairs + 1}] $offset]
}
define_pdn_grid -name srams -macro -cells $macro_masters -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# put the clock pin at the southwest corner, the rest by edge and group
set_routing_layers -signal $min_routing_layer-$max_routing_layer
place_pin -pin_name clk -layer [lindex $vertical_pin_layers 0] -location [list $clock_pin_offset 0] -force_to_die_boundary
constrain_pin_groups top $spine_left $spine_right $north_pin_groups
constrain_pin_groups right [expr {$channel_bottom + 1}] [expr {$channel_top - 1}] $east_pin_groups
constrain_pin_groups bottom $spine_left $spine_right $south_pin_groups
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 2 -min_distance_in_tracks

# A speed grade that is a drop-in for this level puts every pin where this
# level's own floorplan put it.
if {[info exists pin_source_def]} {
  source flow/lib/pins_from_def.tcl
  place_pins_from_def $pin_source_def
}

# Swap the flops for their scan twins before any fence is drawn. A swapped flop
# is a new instance, so it would drop out of a fence made before the swap.
swap_scan_flops

# fence the list port registers in the east channel, beside their pins
set list_registers [port_registers list_*]
set list_height [expr {$bank_channel - 2 * $macro_row_halo}]
set list_width [expr {max($list_region_width, [inst_area $list_registers] / $list_region_utilization / $list_height)}]
set list_right [snap_up [expr {$die_width - $core_margin - 0.54}] 0.054]
set list_bottom [snap_up [expr {$channel_bottom + $macro_row_halo}] 0.27]
create_fence list_port $list_registers \
  [list [snap_up [expr {$list_right - $list_width}] 0.054] $list_bottom $list_right [expr {$list_bottom + floor($list_height / 0.27) * 0.27}]]

# buffer each reset pin ahead of its synchronizers, and keep the buffer through repair
foreach pin $reset_pins {
  set buffer [insert_buffer -buffer_cell $reset_pin_buffer -net [get_nets $pin] \
    -buffer_name reset_pin_buffer_$pin -net_name reset_pin_net_$pin]
  set_dont_touch $buffer
  puts "pins: $pin buffered by [get_full_name $buffer]"
}

# fence the register port and its synchronizers at the south end, above their pins
set port_cells {}
foreach pattern $register_port_cells {
  lappend port_cells {*}[find_insts $pattern]
}
set port_cells [lsort -unique $port_cells]
set port_centre [lindex [pin_span reg_* x] 2]
set port_area [expr {[inst_area $port_cells] / $register_port_utilization}]
set port_height [snap_up [expr {sqrt($port_area * $register_port_aspect)}] 0.27]
set port_width [snap_up [expr {$port_area / $port_height}] 0.054]
set port_left [snap_up [expr {max($spine_left + $macro_row_halo, $port_centre - $port_width / 2)}] 0.054]
set port_bottom [snap_up [expr {$core_margin + 0.27}] 0.27]
create_fence register_port $port_cells \
  [list $port_left $port_bottom [expr {$port_left + $port_width}] [expr {$port_bottom + $port_height}]]
