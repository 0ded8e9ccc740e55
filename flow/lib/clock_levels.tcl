# Clock insertion over both levels

source flow/$::env(FLOW_LEVEL)/setup.tcl
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(FLOW_RESULTS)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(FLOW_CORNERS)
set block_macros {fakeregfile_128x64}
set block_insts [dict keys $bank_sites]

# read Liberty of one corner, the blocks' SRAMs too but not the blocks' views
set process [dict get {slow SS fast FF typical TT} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] kind date
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date.lib*]
  }
}
foreach macro [concat $macro_masters $block_macros] {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# Time each block from its own routed netlist and wires instead of its timing
# view, so that every register and SRAM clock pin of both levels is seen.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [concat $macro_masters $block_macros] {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $block_masters {
  read_verilog $::env(FLOW_BLOCKS)/$block/final.v
}
read_verilog $results_dir/final.v
link_design -hier $design_name

# read the constraints with the tree built, and the wires of the top and of each block
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $results_dir/final.spef
foreach name $block_insts {
  read_spef -path $name $::env(FLOW_BLOCKS)/[lindex $block_masters 0]/final.spef
  puts "clock: wires of $name read"
}

# take each clock pin's arrival midway between its early and late edge, by level
set file $results_dir/final_levels_clock_$corner.rpt
set channel [open $file w]
set groups {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [expr {($early + $late) / 2}]
  set level top
  foreach inst $block_insts {
    if {[string match "$inst/*" $name]} {
      set level $inst
    }
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$master in [concat $macro_masters $block_macros] ? "sram" : "register"}]
  dict lappend groups "$level $kind" $arrival
  puts $channel [format "%-72s %-10s %-8s %8.1f" $name $level $kind $arrival]
}
close $channel

# report each group, then all sinks of both levels together
set all {}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  lappend all {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock: levels %s %-20s %5d pins, insertion %.1f to %.1f ps, mean %.1f" \
    $corner $key [llength $values] $low $high $mean]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "clock: levels %s all %d pins, insertion %.1f to %.1f ps, skew %.1f ps" \
  $corner [llength $all] $low $high [expr {$high - $low}]]
puts "clock: levels report in $file"
