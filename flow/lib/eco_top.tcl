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

# Change the revision in place. Each bit is one tie cell, and the high and
# low tie cells share one footprint, but their output pins differ in name, so
# a master swap is refused: the cell is made again under its own name, in its
# own place and orientation, and its net joins the other output pin.
set tie_pins {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set ties [find_insts $revision_tie_pattern]
if {[llength $ties] != $revision_bits} {
  error "eco: [llength $ties] revision tie cells match $revision_tie_pattern, not $revision_bits"
}
# let the global router follow the changes from here on
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
global_route -start_incremental

set changed_nets {}
set frozen_except {}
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
  set name [$inst getName]
  lappend frozen_except $name

  # The net stays, but its driver pin changes name with the master, so the
  # frozen netlist sees each reader's input change: list the readers.
  set readers 0
  foreach reader [$net getITerms] {
    set reader_inst [$reader getInst]
    if {$reader_inst eq $inst} {
      continue
    }
    puts $report [format "revision bit %d: reader %s pin %s" $bit [$reader_inst getName] [[$reader getMTerm] getName]]
    lappend frozen_except [$reader_inst getName]
    incr readers
  }
  if {$readers == 0} {
    error "eco: nothing reads [$net getName]"
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $wanted] $name]
  if {$inst eq "NULL"} {
    error "eco: could not make $name as $wanted"
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  [$inst findITerm [dict get $tie_pins $wanted]] connect $net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  lappend changed_nets $net
}
puts $report "cells changed in place: [llength $changed_nets], cells added: 0, cells removed: 0"

# write the changed tie cells and their readers for the frozen comparison
set channel [open $results_dir/frozen_except.toml w]
puts $channel "# Cells that the revision ECO changed, written by its stage: the tie cells made"
puts $channel "# again as the other master, and the cells that read their nets"
puts $channel "\[frozen\]"
puts $channel "except = \[[join [lmap name [lsort -unique $frozen_except] {format {"%s"} [string map {\\ \\\\ \" \\\"} $name]}] {, }]\]"
close $channel

# route only the changed nets again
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
