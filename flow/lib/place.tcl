# Placement stage

source flow/lib/save.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/floorplan_util.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/read_design.tcl
set block [ord::get_db_block]

# route estimates on the level's own layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# place globally for timing and routes, with the chains still open
global_placement -timing_driven -routability_driven -density $place_density

# add the spare islands where the level has them, before the chains take their flops
# Global placement leaves some cells over the macros, which legalization then
# moves far, so a level with many macros legalizes first and the islands see
# where its logic stands.
if {[info exists spare_island_share]} {
  if {[info exists spare_island_legalize_first] && $spare_island_legalize_first} {
    detailed_placement
  }
  source flow/lib/spare_islands.tcl
}

# stitch the chains by location
stitch_scan_chains $scan_chains $scan_first_port $scan_pin_edge $sync_first_stage_pattern

# keep repair off the spare flops too, now that they are stitched
if {[info exists spare_flops]} {
  foreach inst $spare_flops {
    $inst setDoNotTouch 1
  }
}

# add spare cells in each fence, for the later ECO
foreach name $spare_regions {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  set box [lindex [$region getBoundaries] 0]
  set spares {}
  foreach {cell count} [dict get $spare_cells $name] {
    for {set index 0} {$index < $count} {incr index} {
      lappend spares [list $index [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] spare_${name}_${cell}_$index]]
    }
  }

  # Spread the spares over the fence on a grid, kinds interleaved, so that a
  # spare of each kind stands near every part of the cones.
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set columns [expr {int(ceil(sqrt([llength $spares] * double($width) / $height)))}]
  set rows [expr {int(ceil([llength $spares] / double($columns)))}]
  set index 0
  set lows {}
  foreach pair [lsort -integer -index 0 $spares] {
    set spare [lindex $pair 1]
    set x [expr {[$box xMin] + int(($index % $columns + 0.5) * $width / $columns)}]
    set y [expr {[$box yMin] + int(($index / $columns + 0.5) * $height / $rows)}]
    $spare setLocation $x $y

    # Tie the inputs low, one tie cell for every 16 neighbouring spares, to
    # keep each tie's load within its capacitance limit.
    if {$index % 16 == 0} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spare_${name}_tie_[expr {$index / 16}]]
      set low [odb::dbNet_create $block spare_${name}_low_[expr {$index / 16}]]
      [$tie findITerm L] connect $low
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      $group addInst $tie
      lappend lows $low
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $spare setPlacementStatus PLACED
    $spare setDoNotTouch 1
    $group addInst $spare
    incr index
  }
  foreach low $lows {
    $low setDoNotTouch 1
  }
  puts "spares: [llength $spares] cells and [expr {($index + 15) / 16}] tie cells in $name, on a $columns x $rows grid"
}
global_connect

# repair slew, load and fanout, which buffers scan_en and the resets
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# stop on a cell whose supply pins are left open
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  error "place: $open_supply supply pins left open"
}

# report with the flow's constraints, scan_en and test_mode free, and save
estimate_parasitics -placement
report_stage 3_place flow
save_stage 3_place

# report again in the functional mode, scan_en and test_mode held low
set ::env(SDC_TEST_INPUTS_FREE) 0
read_sdc $::env(FLOW_SDC)
report_stage 3_place func

# list the gaps in the functional constraints
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  > $results_dir/3_place_constraints.rpt
