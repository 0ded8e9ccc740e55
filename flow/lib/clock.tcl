# Clock tree stage

source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/lib/floorplan_util.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
source flow/lib/read_design.tcl
set block [ord::get_db_block]

# route estimates on the level's own layers, the clock on the upper ones
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer

# Put a buffer behind each input port that meets logic directly, because
# sign-off wants a buffer at every port. A hardened block's pin counts as
# logic, as a scan input passed straight to a bank does. Ports that feed
# registers, buffers or inverters keep their nets, and dont_touch keeps the
# new buffers through repair.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[get_full_name [get_ports [$bterm getName]]] in [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || (![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]])} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
    set_dont_touch $buffer
    puts "ports: [$bterm getName] buffered by [get_full_name $buffer]"
    incr port_buffers
  }
}

# Where the level asks for it, put a buffer in front of each output port whose
# net also feeds other cells, as the last flop of a scan chain can, so that the
# port gets a driver of its own. Sign-off counts even an inverter there.
set output_candidates {}
if {[info exists buffer_shared_outputs] && $buffer_shared_outputs} {
  set output_candidates [$block getBTerms]
}
foreach bterm $output_candidates {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
    set_dont_touch $buffer
    puts "ports: [$bterm getName] driven by [get_full_name $buffer]"
    incr port_buffers
  }
}

# Drive each SRAM's clock pins from a buffer of their own in front of them,
# so that the tree builder balances that buffer with the registers instead of
# giving the SRAMs a macro tree of their own, far from the registers' arrival.
set sram_index 0
foreach macro $macro_masters {
  foreach inst [find_insts $macro 1] {
    set pins [lmap pin $clock_sram_pins {get_pins [$inst getName]/$pin}]
    lassign [[$inst findITerm [lindex $clock_sram_pins 0]] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set x [expr {[ord::dbu_to_microns $pin_x] + $side * $sram_clock_buffer_offset}]
    set y [ord::dbu_to_microns $pin_y]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index]
    puts "clock: [$inst getName] clocked through [get_full_name $buffer]"
    incr sram_index
  }
}

# Build the tree. A level that names clock_max_skew bounds the skew that the
# tree builder may otherwise spend on timing, up to a tenth of the period.
set tree_options {}
if {[info exists clock_max_skew]} {
  lappend tree_options -max_skew $clock_max_skew
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  {*}$tree_options

# legalize the tree's cells
detailed_placement

# read the constraints again with the tree built, so that the clocks are
# propagated and the port budgets count from the registers' mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage 4_cts_tree flow

# repair slew and load, then setup and hold at both corners
repair_design
if {[info exists setup_repair_constraints]} {
  repair_setup_under $setup_repair_constraints $setup_margin
} else {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# legalize the repairs and join their supply pins
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report and save
estimate_parasitics -placement
report_stage 4_cts flow
report_clock_tree 4_cts
report_port_tree scan_en
save_stage 4_cts
