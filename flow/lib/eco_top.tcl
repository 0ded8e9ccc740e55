# Top ECO stage

source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/lib/floorplan_util.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/$::env(FLOW_LEVEL)/eco.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl
set block [ord::get_db_block]
set report [open $results_dir/eco_cells.rpt w]

# Change the revision in place. Each bit is one tie cell, and high and low
# tie cells share one footprint, so a bit changes by a swap of the master and
# a new connection of its net to the other cell's output pin.
set tie_pins {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set ties [find_insts $revision_tie_pattern]
if {[llength $ties] != $revision_bits} {
  error "eco: [llength $ties] revision tie cells match $revision_tie_pattern, not $revision_bits"
}
set changed_nets {}
foreach inst $ties {
  if {![regexp {(\d+)[^0-9]*$} [$inst getName] -> bit]} {
    error "eco: no bit index in [$inst getName]"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_pins $master]} {
    error "eco: [$inst getName] is a $master, not a tie cell"
  }
  set wanted [expr {($eco_revision >> $bit) & 1 ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  puts $report [format "revision bit %d: %s %s -> %s" $bit [$inst getName] $master $wanted]
  if {$master eq $wanted} {
    continue
  }
  set iterm [$inst findITerm [dict get $tie_pins $master]]
  set net [$iterm getNet]
  $iterm disconnect
  if {![$inst swapMaster [[ord::get_db] findMaster $wanted]]} {
    error "eco: could not swap [$inst getName] to $wanted"
  }
  [$inst findITerm [dict get $tie_pins $wanted]] connect $net
  lappend changed_nets $net
}
puts $report "cells changed in place: [llength $changed_nets], cells added: 0, cells removed: 0"

# route only the changed nets again
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
global_route -start_incremental
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "net rerouted: [$net getName]"
}
global_route -end_incremental
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
global_connect
check_placement -verbose
close $report

# count what the router left
set channel [open $results_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results_dir/5_route_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations, [llength $changed_nets] nets rerouted"
save_stage 5_route
