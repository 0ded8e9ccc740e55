# Metal-only ECO stage

# The gate patch of METAL_PATCH is made of spare cells that the base layout
# already holds, so no cell is added, removed or moved: only their pins move
# from the island ties to the patch's nets, and only the nets that change are
# routed. With METAL_CHECK set the stage only finds the nets and spares and
# judges their reach, and saves nothing.

source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl
source tools/layout_hooks.tcl
source $::env(METAL_PATCH)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set check_only [expr {[info exists ::env(METAL_CHECK)] && $::env(METAL_CHECK) eq "1"}]
set report_name [expr {$check_only ? "metal_reach.rpt" : "metal_eco.rpt"}]
set report [open $results_dir/$report_name w]
puts $report "patch: $::env(METAL_PATCH)"

# ---- Find the base nets

# a name as written, or with its brackets escaped as the netlist keeps them
proc find_named {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc base_net {spec} {
  lassign $spec kind name
  if {$kind eq "net"} {
    return [find_named Net $name]
  }
  set slash [string last / $name]
  set inst [find_named Inst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# the nets that buffers drive from a net, the net included
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc inst_center {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# where a net's pins stand, its spare ties left out
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![string match spare_island_* [[$iterm getInst] getName]]} {
      lappend points [inst_center [$iterm getInst]]
    }
  }
  return $points
}

# the highest routing layer of a net's wires
proc wire_top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# A branch on the patch's layers joins only wires that lie on them: where a
# net has wire above them the router would move it. A tree offers only its
# nets that lie on the patch's layers.
set patch_top_level [[[ord::get_db_tech] findLayer [lindex [split $metal_routing_layers -] 1]] getRoutingLevel]
set missing 0
set base_nets {}
set base_points {}
foreach {name spec} $patch_nets {
  set net [base_net $spec]
  if {$net eq "NULL"} {
    puts $report "missing net: $name ($spec)"
    puts "metal: no net $name ($spec) in the base"
    incr missing
    continue
  }
  set choices [expr {"tree" in $spec ? [buffer_tree $net] : [list $net]}]
  set low [lmap choice $choices {expr {[wire_top_level $choice] <= $patch_top_level ? $choice : [continue]}}]
  if {[llength $low] == 0} {
    puts $report "net above the patch's layers: $name ([$net getName]) has wire above $metal_routing_layers"
    puts "metal: net $name ([$net getName]) has wire above $metal_routing_layers"
    incr missing
    continue
  }
  set choices $low
  dict set base_nets $name $choices
  dict set base_points $name [lmap choice $choices {net_points $choice}]
  puts $report [format "base net: %-14s %s (%d pins, %d nets in its tree)" $name [$net getName] [llength [$net getITerms]] [llength $choices]]
}
if {$missing > 0} {
  close $report
  error "metal: $missing nets of the patch are missing from the base or lie above its layers"
}

# ---- Find the free spares

# A spare is free while every input but a flop's clock and chain is on its
# island's ties.
set kind_pins {inv A nand2 {A B} nor2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2} ao22 {A1 A2 B1 B2} xor2 {A B} buf A flop D}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_island_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind] || ![dict exists $kind_pins $kind]} {
    continue
  }
  set tied 1
  foreach pin [dict get $kind_pins $kind] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![regexp "^spare_island_${island}_(high|low)\$" [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind [list $inst $island [inst_center $inst]]
  }
}
foreach kind [dict keys $kind_pins] {
  puts $report [format "free spares: %-6s %d" $kind [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]]
}

# ---- Choose a spare for each gate

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the nearest pin of a base net, over the nets of its tree
proc base_reach {name place} {
  global base_points
  set best 1e9
  foreach points [dict get $base_points $name] {
    foreach point $points {
      set best [expr {min($best, [distance $place $point])}]
    }
  }
  return $best
}

# The cost of a place is the reach to every base net the gate reads or
# feeds, and the distance to the chosen gates it shares a new net with, and
# for the target of a move the reach to the readers that move.
proc gate_cost {gate place} {
  global patch_gates base_nets chosen patch_moves
  lassign $gate name kind pins
  set cost 0.0
  foreach {pin net} $pins {
    if {$net in {high low}} {
      continue
    }
    if {[dict exists $base_nets $net]} {
      set cost [expr {$cost + [base_reach $net $place]}]
      continue
    }
    foreach other $patch_gates {
      lassign $other other_name other_kind other_pins
      if {$other_name ne $name && [dict exists $chosen $other_name] && $net in [dict values $other_pins]} {
        set cost [expr {$cost + [distance $place [lindex [dict get $chosen $other_name] 2]]}]
      }
    }
    foreach move $patch_moves {
      if {[lindex $move 1] eq $net} {
        set cost [expr {$cost + [base_reach [lindex $move 0] $place]}]
      }
    }
  }
  return $cost
}

# Take the gates in order, then choose each again twice with all others
# placed, so that a gate whose neighbours came later moves to them.
set chosen {}
set taken {}
foreach pass {0 1 2} {
  foreach gate $patch_gates {
    lassign $gate name kind
    if {[dict exists $chosen $name]} {
      set taken [lsearch -all -inline -not -exact $taken [lindex [dict get $chosen $name] 0]]
      dict unset chosen $name
    }
    set best ""
    set best_cost 1e18
    foreach spare [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      if {[lindex $spare 0] in $taken} {
        continue
      }
      set cost [gate_cost $gate [lindex $spare 2]]
      if {$cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      close $report
      error "metal: no free $kind spare left for $name"
    }
    dict set chosen $name $best
    lappend taken [lindex $best 0]
  }
}

# ---- Judge the reach of each gate

# A gate whose base nets lie apart needs wire between them wherever it
# stands, so each gate is judged by the wire that its spare adds to its
# connections with the base, over the least that any pin of those nets gives.
proc base_cost {names place} {
  set cost 0.0
  foreach name $names {
    set cost [expr {$cost + [base_reach $name $place]}]
  }
  return $cost
}

set far 0
foreach gate $patch_gates {
  lassign $gate name kind pins
  lassign [dict get $chosen $name] inst island place
  set names {}
  set reaches {}
  foreach {pin net} $pins {
    if {[dict exists $base_nets $net] && $net ni $names} {
      lappend names $net
      lappend reaches [format "%s %.1f um" $net [base_reach $net $place]]
    }
  }
  set extra 0.0
  if {[llength $names] > 0} {
    set least 1e9
    foreach net $names {
      foreach points [dict get $base_points $net] {
        foreach point $points {
          set least [expr {min($least, [base_cost $names $point])}]
        }
      }
    }
    set extra [expr {[base_cost $names $place] - $least}]
  }
  if {$extra > $metal_reach_um} {
    incr far
  }
  puts $report [format "spare: %-14s %-6s %-28s at (%.1f, %.1f) %s; %.1f um over the least" $name $kind [$inst getName] {*}$place [join $reaches ", "] $extra]
}
foreach move $patch_moves {
  lassign $move from to
  set driver ""
  foreach gate $patch_gates {
    foreach {pin net} [lindex $gate 2] {
      if {$pin in {Y QN} && $net eq $to} {
        set driver [lindex $gate 0]
      }
    }
  }
  if {$driver eq ""} {
    puts $report "move: readers of $from to $to"
    continue
  }
  set reach [base_reach $from [lindex [dict get $chosen $driver] 2]]
  puts $report [format "move: readers of %s to %s, %.1f um from %s" $from $to $reach $driver]
  if {$reach > $metal_reach_um} {
    incr far
  }
}
puts $report "beyond $metal_reach_um um over the least: $far"
if {$far > 0} {
  close $report
  error "metal: $far gates or moves of the patch lie beyond $metal_reach_um um of their nets"
}
if {$check_only} {
  puts $report "reach: every net of the patch is in the base, and every gate has a free spare within $metal_reach_um um"
  close $report
  puts "metal: reach check passed, report in $results_dir/$report_name"
  exit
}

# ---- Connect the spares

# Let the global router follow the changes. Its layer range stays that of the
# base's route, so the layers above the patch's get no capacity.
set_global_routing_layer_adjustment $metal_closed_layers 1.0
global_route -start_incremental

set changed_nets {}
proc note_net {net} {
  global changed_nets
  if {$net ne "NULL" && $net ni $changed_nets} {
    lappend changed_nets $net
  }
}

# Spares and island ties are kept from repair, which also bars new
# connections: lift that while a pin moves, and set it back after.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  note_net $old
  note_net $net
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# the net a gate's pin names, made where it is new
set new_nets {}
proc patch_net {name island place} {
  global block base_nets new_nets
  if {$name in {high low}} {
    return [$block findNet spare_island_${island}_$name]
  }
  if {[dict exists $base_nets $name]} {
    set best NULL
    set best_reach 1e9
    foreach net [dict get $base_nets $name] {
      foreach point [net_points $net] {
        if {[distance $place $point] < $best_reach} {
          set best $net
          set best_reach [distance $place $point]
        }
      }
    }
    return $best
  }
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

# A flop's QN net carries its chain on and becomes the patch's net by name.
foreach gate $patch_gates {
  lassign $gate name kind pins
  if {$kind eq "flop" && [dict exists $pins QN]} {
    set inst [lindex [dict get $chosen $name] 0]
    dict set new_nets [dict get $pins QN] [[$inst findITerm QN] getNet]
  }
}

foreach gate $patch_gates {
  lassign $gate name kind pins
  lassign [dict get $chosen $name] inst island place
  foreach {pin net_name} $pins {
    if {$kind eq "flop" && $pin eq "QN"} {
      note_net [[$inst findITerm QN] getNet]
      continue
    }
    set net [patch_net $net_name $island $place]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      move_pin $iterm $net
      puts $report [format "pin: %s/%s to %s" [$inst getName] $pin [$net getName]]
    }
  }
}

# move the readers of base nets
set spare_names [lmap item [dict values $chosen] {[lindex $item 0] getName}]
foreach move $patch_moves {
  lassign $move from to
  set target [expr {[dict exists $new_nets $to] ? [dict get $new_nets $to] : [lindex [dict get $base_nets $to] 0]}]
  foreach source [dict get $base_nets $from] {
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $spare_names} {
        continue
      }
      move_pin $iterm $target
      puts $report [format "reader: %s/%s from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$source getName] [$target getName]]
    }
  }
}

# ---- Route only the changed nets

# Their wires stay, and the router adds the new branches and trims those
# that lost a pin. The router's pin access needs every layer of the level.
foreach net $changed_nets {
  puts $report "net changed: [$net getName]"
}
keep_net_layers [get_nets [lmap net $changed_nets {$net getName}]] $metal_routing_layers
global_route -end_incremental -congestion_report_file $results_dir/metal_congestion.rpt
set step_threads [ord::thread_count]
set_thread_count $::env(FLOW_ROUTE_THREADS)
# Every other signal net is held, so that the branches find their own way
# around its wires.
set held_nets [lmap net [$block getNets] {expr {$net in $changed_nets || [$net getSigType] ne "SIGNAL" ? [continue] : [$net getName]}}]
route_around_held_nets $results_dir/5_route_drc.rpt $min_routing_layer $max_routing_layer $held_nets
set_thread_count $step_threads

# count what the router left
set channel [open $results_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results_dir/5_route_antennas.rpt]
puts $report "spares used: [dict size $chosen]"
puts $report "nets changed: [llength $changed_nets]"
puts $report "router violations: $violations"
puts $report "antenna violations: $antennas"
close $report
puts "metal: [dict size $chosen] spares used, [llength $changed_nets] nets changed, $violations router violations, $antennas antenna violations"
if {$violations > 0} {
  error "metal: the router left $violations violations"
}

# report in the functional mode, then save with the flow's constraints
estimate_parasitics -placement
set ::env(SDC_TEST_INPUTS_FREE) 0
read_sdc $::env(FLOW_SDC)
report_stage metal_routed func
set ::env(SDC_TEST_INPUTS_FREE) 1
read_sdc $::env(FLOW_SDC)
save_stage 5_route
