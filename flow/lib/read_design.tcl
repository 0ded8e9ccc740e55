# Read libraries and design

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(FLOW_RESULTS)
set lib_dir $platform_dir/lib/NLDM

# read Liberty for each corner
set corner_process {slow SS fast FF typical TT}
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set process [dict get $corner_process $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $block_masters {
    read_liberty -corner $corner $::env(FLOW_BLOCKS)/$block/${block}_$corner.lib
  }
}

# read the layout views and the netlist, or a saved stage
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach block $block_masters {
    read_lef $::env(FLOW_BLOCKS)/$block/$block.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_name
}

# keep the level's fixed tie cells and their nets out of every repair
if {[info exists fixed_tie_cells]} {
  set ties [get_cells $fixed_tie_cells]
  if {[llength $ties] == 0} {
    error "read_design: no cell matches $fixed_tie_cells"
  }
  set_dont_touch $ties
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties]]
  puts "read_design: [llength $ties] tie cells kept from repair"
}

# keep repair off the cells that the design may not use
set_dont_use $dont_use_cells

# read the constraints, which hold the derates, and the wire values
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# apply the level's own repair settings, which live in the design
if {[info exists design_settings]} {
  eval $design_settings
}
