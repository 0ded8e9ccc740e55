# ECO stage

source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/$::env(FLOW_LEVEL)/eco.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl
source $::env(FLOW_ECO_PATCH)
set block [ord::get_db_block]
set tech_db [ord::get_db]
set touched [dict create]
set counts [dict create]

# count an event of one region
proc count {region what {amount 1}} {
  global counts
  dict incr counts "$region $what" $amount
}

# mark a net for rerouting
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# tell a signal pin from a supply pin
proc is_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

# find a net by name, or create it
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  touch $net
  return $net
}

# give the centre of an instance pin or a port
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---- Regions

set boxes [dict create]
foreach name $eco_regions {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "eco: no region $name in the database"
  }
  set box [lindex [$region getBoundaries] 0]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "eco: region %s at (%.2f %.2f) to (%.2f %.2f) um" $name \
    {*}[lmap value [dict get $boxes $name] {ord::dbu_to_microns $value}]]
}

# Give each ECO instance the region whose cell pattern its cells match.
# FLOW_ECO_REGIONS can narrow the change to some regions, to find a fault.
if {[info exists ::env(FLOW_ECO_REGIONS)] && $::env(FLOW_ECO_REGIONS) ne ""} {
  set eco_regions $::env(FLOW_ECO_REGIONS)
}
set selected {}
foreach instance $eco_instances {
  set found ""
  foreach {name pattern} $region_cells {
    if {[string match $pattern "[dict get $instance name].cell"]} {
      set found $name
    }
  }
  if {$found eq ""} {
    error "eco: [dict get $instance name] lies in no region"
  }
  if {$found ni $eco_regions} {
    puts "eco: [dict get $instance name] left out, its region $found is not changed"
    continue
  }
  lappend selected [dict replace $instance region $found]
}
set eco_instances $selected

# ---- Incremental routing

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# ---- Fillers

# Take the fillers out of the regions, so that their free sites can take the new cones.
foreach name $eco_regions {
  lassign [dict get $boxes $name] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      odb::dbInst_destroy $inst
      count $name fillers_removed
    }
  }
}

# ---- Input nets

# Tell a buffer or inverter that repair added from a cell of the old cones. A
# repair cell joins the group of the cells it serves, so the name decides.
proc is_repair_buffer {inst} {
  global region_cells
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach {name pattern} $region_cells {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# tell a cell of the old cones
proc is_old_cone {inst groups} {
  global eco_spare_pattern
  return [expr {[$inst getGroup] in $groups && ![string match $eco_spare_pattern [$inst getName]] && ![is_repair_buffer $inst]}]
}

# Find the database net of every input bit by its name, or else from the old
# cone's own pins on it, or else from its driver outside the module.
set groups [lmap name $eco_regions {$block findGroup $name}]
set input_nets [dict create]
foreach index [lsearch -all $eco_instances *] {
  set instance [lindex $eco_instances $index]
  set renamed [dict create]
  foreach port [dict get $instance ports] {
    lassign $port bit direction net_name inside outside
    if {$direction ne "input"} {
      continue
    }
    if {[$block findNet $net_name] eq "NULL"} {
      foreach {inst_name pin} [concat $inside $outside] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
          continue
        }
        set net [[$inst findITerm $pin] getNet]
        dict set renamed $net_name [$net getName]
        puts "eco: [dict get $instance name] $bit on [$net getName], found from $inst_name/$pin"
        count [dict get $instance region] input_nets_found_by_pins
        break
      }
      if {![dict exists $renamed $net_name]} {
        puts "eco: [dict get $instance name] $bit: no net $net_name in the database, nor a pin on it, left to the match"
        dict set input_nets [list [dict get $instance name] $bit] "?"
        continue
      }
      set net_name [dict get $renamed $net_name]
    }
    dict set input_nets [list [dict get $instance name] $bit] $net_name
  }
  set cells {}
  foreach cell [dict get $instance cells] {
    lassign $cell name master pins
    set mapped {}
    foreach {pin net_name} $pins {
      lappend mapped $pin [expr {[dict exists $renamed $net_name] ? [dict get $renamed $net_name] : $net_name}]
    }
    lappend cells [list $name $master $mapped]
  }
  lset eco_instances $index [dict replace $instance cells $cells]
}

# ---- Old cones

# The old cones are the cells of the regions' groups but the spares, their
# ties and repair's buffers, and every buffer or inverter that they drive,
# which repair added after them or moved.
set removal [dict create]
foreach name $eco_regions {
  foreach inst [[$block findGroup $name] getInsts] {
    if {[is_old_cone $inst $groups]} {
      dict set removal [$inst getName] $inst
    }
  }
}
set frontier [dict values $removal]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[$load isOutputSignal] || [dict exists $removal [$other getName]] || ![is_repair_buffer $other]
            || [$other isDoNotTouch] || [string match $eco_spare_pattern [$other getName]]} {
          continue
        }
        dict set removal [$other getName] $other
        lappend next $other
      }
    }
  }
  set frontier $next
}

# List the buffers and inverters between the old cones and the nets that
# drive them, and between those nets and the input bits' nets. They stay, but
# the match passes through them, since repair may have split an input net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set feeders [dict create]
set start {}
foreach net_name [dict values $input_nets] {
  if {$net_name ne "?"} {
    lappend start [$block findNet $net_name]
  }
}
dict for {name inst} $removal {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend start [$iterm getNet]
    }
  }
}
foreach net $start {
  for {set step 0} {$step < 20} {incr step} {
    set inst [driver_of $net]
    if {$inst eq "NULL" || [dict exists $removal [$inst getName]] || [dict exists $feeders [$inst getName]]
        || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    dict set feeders [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
  }
}
set roots_tied [dict create]
foreach net $start {
  set inst [driver_of $net]
  while {$inst ne "NULL" && [dict exists $feeders [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    set inst [driver_of $net]
  }
  if {$inst ne "NULL" && [string match TIEHI* [[$inst getMaster] getName]]} {
    dict set roots_tied [$net getName] 1
  } elseif {$inst ne "NULL" && [string match TIELO* [[$inst getMaster] getName]]} {
    dict set roots_tied [$net getName] 0
  }
}

# List the nets that the old cones drive and other cells read, and write the
# cones for matching them to the output bits.
set cones_file $results_dir/eco_cones.txt
set channel [open $cones_file w]
dict for {key net_name} $input_nets {
  puts $channel "input [lindex $key 0] [lindex $key 1] $net_name"
}
dict for {net_name value} $roots_tied {
  puts $channel "const $net_name $value"
}
set reads {}
dict for {name inst} $removal {
  set line "cell $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
      append line " [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set outside [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![dict exists $removal [[$load getInst] getName]]} {
        incr outside
      }
    }
    if {$outside > 0} {
      lappend reads [$net getName]
    }
  }
  puts $channel $line
}
dict for {name inst} $feeders {
  set line "cell $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
      append line " [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
  }
  puts $channel $line
}
foreach name $reads {
  puts $channel "read $name"
}
close $channel
puts "eco: [dict size $removal] cells in the old cones, [llength $reads] nets read outside them"

# name each such net as an output bit or its complement
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] kind date
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_$date.lib*]
  }
}
set targets_file $results_dir/eco_targets.tcl
puts [exec python3 flow/lib/eco_patch.py --frozen $::env(FLOW_ECO_FROZEN_MODULES) --database $::env(FLOW_ECO_FROZEN_NETLIST) --top $design_name \
  --modules {*}$::env(FLOW_ECO_MODULES) --cones $cones_file --liberty {*}$liberty_files --out $targets_file 2>@1]
source $targets_file

# take the nets that the match found for input bits without a namesake
foreach resolved $eco_resolved_inputs {
  lassign $resolved instance_name bit net_name
  set index [lsearch -exact [lmap instance $eco_instances {dict get $instance name}] $instance_name]
  if {$index < 0} {
    continue
  }
  set instance [lindex $eco_instances $index]
  set port [lsearch -inline -index 0 [dict get $instance ports] $bit]
  set missing [lindex $port 2]
  set cells {}
  foreach cell [dict get $instance cells] {
    lassign $cell name master pins
    set mapped {}
    foreach {pin pin_net} $pins {
      lappend mapped $pin [expr {$pin_net eq $missing ? $net_name : $pin_net}]
    }
    lappend cells [list $name $master $mapped]
  }
  lset eco_instances $index [dict replace $instance cells $cells]
  dict set input_nets [list $instance_name $bit] $net_name
  count [dict get $instance region] input_nets_found_by_function
  puts "eco: $instance_name $bit on $net_name, found by its function"
}

# Feed each input bit whose net carries its complement through an inverter.
# The old cones absorbed these inversions, but the new mix spreads them to
# other output bits.
foreach inverted $eco_inverted_inputs {
  lassign $inverted instance_name bit net_name
  set index [lsearch -exact [lmap instance $eco_instances {dict get $instance name}] $instance_name]
  if {$index < 0} {
    continue
  }
  set instance [lindex $eco_instances $index]
  foreach port [dict get $instance ports] {
    lassign $port other direction
    if {$direction eq "input" && $other ne $bit && [dict get $input_nets [list $instance_name $other]] eq $net_name
        && [lsearch -exact -index 1 $eco_inverted_inputs $other] < 0} {
      error "eco: $instance_name $bit and $other share $net_name in opposite polarities"
    }
  }
  set true_net "[string map {[ \\[ ] \\]} $instance_name].eco_true_[string map {[ \\[ ] \\]} $bit]"
  set cells {}
  foreach cell [dict get $instance cells] {
    lassign $cell name master pins
    set mapped {}
    foreach {pin pin_net} $pins {
      lappend mapped $pin [expr {$pin_net eq $net_name ? $true_net : $pin_net}]
    }
    lappend cells [list $name $master $mapped]
  }
  set inverter "[string map {[ \\[ ] \\]} $instance_name].eco_invert_[string map {[ \\[ ] \\]} $bit]"
  lappend cells [list $inverter INVx2_ASAP7_75t_R [list A $net_name Y $true_net]]
  lset eco_instances $index [dict replace $instance cells $cells]
  count [dict get $instance region] inputs_inverted
  puts "eco: $instance_name $bit takes the complement of $net_name"
}

# take the old cones out
dict for {name inst} $removal {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm]} {
      touch [$iterm getNet]
    }
  }
  set region [expr {[$inst getGroup] ne "NULL" ? [[$inst getGroup] getName] : "fanout"}]
  odb::dbInst_destroy $inst
  count $region cells_removed
}

# ---- New cones

# Drive each net that frozen cells read from its output bit: the first net of
# a bit in its own polarity takes the bit, and the others get a buffer or an
# inverter from it.
set primary [dict create]
foreach target [lsort -index 3 -integer $eco_targets] {
  lassign $target net_name instance_name bit parity
  set index [lsearch -exact -index 1 [lmap instance $eco_instances {list x [dict get $instance name]}] $instance_name]
  if {$index < 0} {
    error "eco: $net_name is an output bit of $instance_name, which this run leaves out"
  }
  set instance [lindex $eco_instances $index]
  set placeholder "[string map {[ \\[ ] \\]} $instance_name].eco_[string map {[ \\[ ] \\]} $bit]"
  if {$parity == 0 && ![dict exists $primary $placeholder]} {
    dict set primary $placeholder $net_name
    continue
  }
  set source [expr {[dict exists $primary $placeholder] ? [dict get $primary $placeholder] : $placeholder}]
  set master [expr {$parity ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set cell [list "$net_name.eco_drive" $master [list A $source Y $net_name]]
  lset eco_instances $index [dict replace $instance cells [concat [dict get $instance cells] [list $cell]]]
  count [dict get $instance region] output_copies_added
}
foreach index [lsearch -all $eco_instances *] {
  set instance [lindex $eco_instances $index]
  set cells {}
  foreach cell [dict get $instance cells] {
    lassign $cell name master pins
    set mapped {}
    foreach {pin net_name} $pins {
      lappend mapped $pin [expr {[dict exists $primary $net_name] ? [dict get $primary $net_name] : $net_name}]
    }
    lappend cells [list $name $master $mapped]
  }
  lset eco_instances $index [dict replace $instance cells $cells]
}

# Leave out the new cells that drive nothing that is read, as synthesis of the
# frozen design left out their old twins.
set pruned 1
while {$pruned} {
  set pruned 0
  set read [dict create]
  foreach instance $eco_instances {
    foreach cell [dict get $instance cells] {
      lassign $cell name master pins
      foreach {pin net_name} $pins {
        if {[[[$tech_db findMaster $master] findMTerm $pin] getIoType] ne "OUTPUT"} {
          dict set read $net_name 1
        }
      }
    }
  }
  foreach index [lsearch -all $eco_instances *] {
    set instance [lindex $eco_instances $index]
    set cells {}
    foreach cell [dict get $instance cells] {
      lassign $cell name master pins
      set live 0
      foreach {pin net_name} $pins {
        if {[[[$tech_db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"
            && ([dict exists $read $net_name] || [$block findNet $net_name] ne "NULL")} {
          set live 1
        }
      }
      if {$live} {
        lappend cells $cell
      } else {
        set pruned 1
        count [dict get $instance region] new_cells_left_out
      }
    }
    lset eco_instances $index [dict replace $instance cells $cells]
  }
}

# list the pins that stay on each net of the database that new cells use
set fixed_points [dict create]
foreach instance $eco_instances {
  foreach cell [dict get $instance cells] {
    foreach {pin net_name} [lindex $cell 2] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [dict exists $fixed_points $net_name]} {
        continue
      }
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [pin_centre $iterm]
      }
      foreach bterm [$net getBTerms] {
        lappend points [pin_centre $bterm]
      }
      dict set fixed_points $net_name $points
    }
  }
}

# list the new cells with their nets, and the new cells on each net
set new_cells [dict create]
set net_cells [dict create]
foreach instance $eco_instances {
  foreach cell [dict get $instance cells] {
    lassign $cell name master pins
    if {[$tech_db findMaster $master] eq "NULL"} {
      error "eco: no cell $master"
    }
    dict set new_cells $name [dict create master $master pins $pins region [dict get $instance region]]
    foreach {pin net} $pins {
      dict lappend net_cells $net $name
    }
  }
}
puts "eco: [dict size $new_cells] new cells in [llength $eco_instances] instances"

# Place each new cell at the mean of the pins that it connects to, the
# frozen pins held and the new cells moved together, a few rounds over.
set position [dict create]
dict for {name cell} $new_cells {
  lassign [dict get $boxes [dict get $cell region]] x1 y1 x2 y2
  dict set position $name [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name cell} $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach {pin net} [dict get $cell pins] {
      set points [expr {[dict exists $fixed_points $net] ? [dict get $fixed_points $net] : {}}]
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          lappend points [dict get $position $other]
        }
      }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr weight
      }
    }
    if {$weight == 0} {
      dict set next $name [dict get $position $name]
      continue
    }
    lassign [dict get $boxes [dict get $cell region]] x1 y1 x2 y2
    set x [expr {min(max($sum_x / $weight, $x1), $x2 - 1)}]
    set y [expr {min(max($sum_y / $weight, $y1), $y2 - 1)}]
    dict set next $name [list $x $y]
  }
  set position $next
}

# list the free spares of each region by cell, and their tie nets
set free_spares [dict create]
set spare_low_nets {}
foreach name $eco_regions {
  foreach inst [[$block findGroup $name] getInsts] {
    if {![string match $eco_spare_pattern [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_R"} {
      dict lappend free_spares "$name [[$inst getMaster] getName]" $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend spare_low_nets [[$iterm getNet] getName]
      }
    }
  }
}

# free the spares' tie nets for editing
foreach name $spare_low_nets {
  [$block findNet $name] setDoNotTouch 0
}

# Take each new cell from the nearest free spare of its kind in its region,
# or else create it at its place, in the region's group.
set new_insts {}
foreach name [lsort [dict keys $new_cells]] {
  set cell [dict get $new_cells $name]
  set region [dict get $cell region]
  set master [dict get $cell master]
  lassign [dict get $position $name] x y
  set key "$region $master"
  set inst ""
  if {$eco_use_spares && [dict exists $free_spares $key] && [llength [dict get $free_spares $key]] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach spare [dict get $free_spares $key] {
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex [dict get $free_spares $key] $best]
    dict set free_spares $key [lreplace [dict get $free_spares $key] $best $best]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    count $region cells_from_spares
    puts "eco: $name from spare [$inst getName]"
  } else {
    set inst [odb::dbInst_create $block [$tech_db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$block findGroup $region] addInst $inst
    lappend new_insts $inst
    count $region cells_added
  }
  foreach {pin net_name} [dict get $cell pins] {
    if {[string match const* $net_name]} {
      error "eco: $name/$pin is tied to a constant, which this stage does not handle"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [eco_net $net_name]
  }
}
foreach name $spare_low_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
global_connect

# Sweep the buffers and inverters that repair put inside the cones or at their
# edge, which now drive nothing or are driven by nothing.
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_repair_buffer $inst] || [$inst isDoNotTouch] || [string match $eco_spare_pattern [$inst getName]]} {
        continue
      }
      set dead 0
      foreach pin [$inst getITerms] {
        if {![is_signal $pin]} {
          continue
        }
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL"} {
          set dead 1
        } elseif {[$pin isOutputSignal]} {
          if {[llength [$pin_net getITerms]] + [llength [$pin_net getBTerms]] < 2} {
            set dead 1
          }
        } else {
          set driven [llength [$pin_net getBTerms]]
          foreach other [$pin_net getITerms] {
            if {[$other isOutputSignal]} {
              incr driven
            }
          }
          if {!$driven} {
            set dead 1
          }
        }
      }
      if {$dead} {
        foreach pin [$inst getITerms] {
          if {[is_signal $pin]} {
            touch [$pin getNet]
          }
        }
        odb::dbInst_destroy $inst
        count swept cells_removed
        set swept 1
        break
      }
    }
  }
}

# drop the nets left without pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Stop on a net that is read but driven by nothing, or driven twice.
set faults 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads > 0 && $drivers != 1} {
    puts "eco: $name has $drivers drivers and $loads loads"
    incr faults
  }
}
if {$faults > 0} {
  error "eco: $faults nets without exactly one driver"
}

# ---- Legalization

# Legalize the created cells alone: every other cell is locked meanwhile and
# placed again afterwards.
proc legalize_new {insts} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $new_insts
check_placement -verbose

# ---- Timing repair

# Repair in the functional mode, scan_en and test_mode held low. With
# them free, the flow's constraints show hold misses on frozen test paths that
# sign-off does not, and hold repair would change a thousand frozen nets for
# them. Put each new buffer in the region nearest to it, so that it finds a
# free site.
set ::env(SDC_TEST_INPUTS_FREE) 0
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage eco_placed func
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Repair setup on the new cones alone: every other cell, and every net whose
# pins did not change, is held for the while.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -setup -setup_margin $eco_setup_margin
foreach object $held {
  $object setDoNotTouch 0
}
report_stage eco_repaired func

repair_timing -hold -hold_margin $eco_hold_margin
set hold_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lappend hold_insts $inst
  set nearest ""
  set nearest_distance 0
  lassign [$inst getLocation] x y
  foreach name $eco_regions {
    lassign [dict get $boxes $name] x1 y1 x2 y2
    set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  [$block findGroup $nearest] addInst $inst
  count $nearest repair_buffers_added
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm]} {
      touch [$iterm getNet]
    }
  }
}
# legalize the repair buffers and the new cells that setup repair resized
set moved $hold_insts
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend moved $inst
  }
}
legalize_new $moved
check_placement -verbose

# ---- Routing

# Take the wires off every net whose pins changed, route them globally and in detail.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
set step_threads [ord::thread_count]
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set_thread_count $step_threads

# fill the regions again
filler_placement $filler_cells
global_connect
check_placement -verbose

# count what the router left
set channel [open $results_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results_dir/5_route_antennas.rpt]
foreach name $eco_regions {
  lassign [dict get $boxes $name] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getName] in $filler_cells && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      count $name fillers_added
    }
  }
}

# ---- Report

set file [open $results_dir/eco_cells.rpt w]
puts $file "ECO cell report, from [file tail $::env(FLOW_DB)] and [file tail $::env(FLOW_ECO_PATCH)]"
puts $file ""
puts $file [format "%-10s %-20s %8s" region item count]
foreach name [concat $eco_regions fanout swept] {
  foreach item {input_nets_found_by_pins input_nets_found_by_function inputs_inverted fillers_removed cells_removed new_cells_left_out output_copies_added cells_from_spares cells_added repair_buffers_added fillers_added} {
    if {[dict exists $counts "$name $item"]} {
      puts $file [format "%-10s %-20s %8d" $name $item [dict get $counts "$name $item"]]
    }
  }
}
set spares_left 0
dict for {key insts} $free_spares {
  incr spares_left [llength $insts]
}
puts $file ""
puts $file "instances patched    [llength $eco_instances]"
puts $file "new cells            [dict size $new_cells]"
puts $file "spares left          $spares_left"
puts $file "nets rerouted        $rerouted"
puts $file "router violations    $violations"
puts $file "antenna violations   $antennas"
close $file
puts "eco: report in $results_dir/eco_cells.rpt"
puts "eco: $rerouted nets rerouted, $violations router violations, $antennas antenna violations"

# report and save as the routed stage of the ECO
estimate_parasitics -placement
report_stage eco_routed func

# save with the flow's constraints, as the frozen stages are
set ::env(SDC_TEST_INPUTS_FREE) 1
read_sdc $::env(FLOW_SDC)
save_stage 5_route
