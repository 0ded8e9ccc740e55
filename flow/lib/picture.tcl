# Layout picture

set platform_dir $::env(PLATFORM_DIR)

# read the views and the stage's DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "picture: [gui::enabled] [[ord::get_db_block] getName]"

# draw cells, macros, pins and regions, without the supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Regions" visible true

# show the clock nets on a clock tree, and every signal wire once routed
if {[info exists ::env(PICTURE_CLOCK)]} {
  gui::set_display_controls "Nets/Clock" visible true
}
if {[info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Blockages/*" visible true
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
