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

# stitch the chains by location
stitch_scan_chains $scan_chains $scan_first_port $scan_pin_edge $sync_first_stage_pattern

# add spare cells in each fence, inputs tied low, for the later ECO
foreach name $spare_regions {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $low
  set spares [list $tie]
  foreach {cell count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set spare [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] spare_${name}_${cell}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spares $spare
    }
  }
  foreach spare $spares {
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    $spare setDoNotTouch 1
    $group addInst $spare
  }
  $low setDoNotTouch 1
  puts "spares: [llength $spares] cells in $name"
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
