# Picture of a metal-only ECO

set platform_dir $::env(PLATFORM_DIR)

# read the views and the ECO's DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# draw cells and macros without wires or straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# mark every spare, then the spares and nets that the ECO took
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_island_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr spares
  }
}
set channel [open $::env(PICTURE_REPORT)]
set used 0
set nets 0
foreach line [split [read $channel] \n] {
  if {[regexp {^spare: \S+\s+\S+\s+(\S+)} $line -> name]} {
    gui::highlight_inst $name 2
    incr used
  } elseif {[regexp {^net changed: (\S+)} $line -> name] && ![string match spare_island_* $name]} {
    gui::highlight_net $name 1
    incr nets
  }
}
close $channel
puts "picture: $spares spares, $used taken, $nets nets drawn"

set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
