# Fix stage on the routed database
#
# Hold repair at the tree and global-route stages pads paths by the timing it
# sees there. On the routed wires some of that padding is no longer needed, and
# where it lies on a path that meets setup narrowly it costs setup for nothing.
# This stage times the routed database on its extracted wires, takes out hold
# buffers on such paths where the routed hold slack behind them stays above a
# kept margin, and routes only the merged nets again.
#
# FLOW_FIX_SPEF names the wires of the routed database, extracted in a session
# of its own, since extraction drops the router's patches from the database.

source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/lib/floorplan_util.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/$::env(FLOW_LEVEL)/fix.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl
source flow/lib/eco_hooks.tcl

# keep the nets that a metal-only change reads on its layers
route_eco_hooks
set block [ord::get_db_block]
set report [open $results_dir/fix_cells.rpt w]

# time both corners on the extracted wires
foreach corner $flow_corners {
  read_spef -corner $corner $::env(FLOW_FIX_SPEF)
}

# {early late} of the rising and the falling arrival at a pin, at one corner
proc fix_arrivals {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set found {}
  foreach {match edge early late} [regexp -all -inline {([rf]) ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $edge [list $early $late]
  }
  if {[dict size $found] != 2} {
    error "fix: no rising and falling arrival at [get_full_name $pin] at $corner"
  }
  return $found
}

# the most that taking a buffer out can move the early arrival behind it, at
# the fast corner, where hold binds
proc fix_early_delay {inst} {
  set input [get_arrivals [get_pins $inst/A]]
  set output [get_arrivals [get_pins $inst/Y]]
  set delay 0
  foreach edge {r f} {
    set step [expr {[lindex [dict get $output $edge] 0] - [lindex [dict get $input $edge] 0]}]
    set delay [expr {max($delay, $step)}]
  }
  return $delay
}
proc get_arrivals {pin} {
  return [fix_arrivals $pin $::fix_hold_corner]
}

# Settings that a level may add, off unless its fix settings set them:
# fix_skip_refused leaves out buffers that the repair would refuse to take
# out, so that none is counted as taken out ahead of another; fix_split_loads
# moves a load off kept hold buffers (see below).
foreach {setting default} {fix_skip_refused 0 fix_split_loads 0} {
  if {![info exists $setting]} {
    set $setting $default
  }
}

# true where the repair would refuse to take the buffer out: its output net
# drives a dont_touch cell, such as a port buffer, whose pin would move to
# another net, or both its nets are top-level ports' nets
proc fix_refused {inst} {
  set block [ord::get_db_block]
  set output [$block findNet [get_full_name [get_nets -of_objects [get_pins $inst/Y]]]]
  set input [$block findNet [get_full_name [get_nets -of_objects [get_pins $inst/A]]]]
  if {$output eq "NULL" || $input eq "NULL"} {
    error "fix: no nets of $inst"
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getName] ne $inst && [[$iterm getInst] isDoNotTouch]} {
      return 1
    }
  }
  return [expr {[llength [$output getBTerms]] && [llength [$input getBTerms]]}]
}

# the loads of a net once the buffers in the list are taken out: each such
# buffer's input gives way to the loads of its output
proc fix_loads {net taken} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/A$} $name -> inst] && $inst in $taken} {
      lappend loads {*}[fix_loads [get_nets -of_objects [get_pins $inst/Y]] $taken]
    } else {
      lappend loads $name
    }
  }
  return $loads
}

# ---- Paths that meet setup narrowly, in the functional mode

set ::env(SDC_TEST_INPUTS_FREE) 0
read_sdc $::env(FLOW_SDC)
set paths [find_timing_paths -path_delay max -group_path_count $fix_max_paths -endpoint_path_count 1 \
  -slack_max $fix_setup_target -corner $fix_setup_corner]
puts $report "setup: [llength $paths] endpoints under $fix_setup_target ps at $fix_setup_corner in func"

# each path's slack, and the hold buffers on it with their late delay, upstream first
set path_slack {}
set path_buffers {}
set path_pins {}
set candidates {}
set late_delay {}
set index 0
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set endpoint [get_full_name [get_property $path endpoint]]
  set buffers {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[regexp {^(.*)/Y$} $name -> inst] && $previous eq "$inst/A" && [regexp $fix_buffer_pattern $inst]} {
      set cell [get_cells $inst]
      if {[regexp {^BUF} [get_property $cell ref_name]] && ![[$block findInst $inst] isDoNotTouch]
          && !($fix_skip_refused && [fix_refused $inst])} {
        lappend buffers $inst
        dict set late_delay $inst [expr {$arrival - $previous_arrival}]
        if {$inst ni $candidates} {
          lappend candidates $inst
        }
      }
    }
    set previous $name
    set previous_arrival $arrival
  }
  dict set path_slack $index $slack
  dict set path_buffers $index $buffers
  # the pins of the path, for load splitting
  dict set path_pins $index [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  puts $report [format "path %d: %s slack %.1f ps, hold buffers: %s" $index $endpoint $slack [join $buffers " "]]
  incr index
}

# ---- Hold behind each candidate, with scan_en and test_mode free, so that
# both modes' paths count

set ::env(SDC_TEST_INPUTS_FREE) 1
read_sdc $::env(FLOW_SDC)
set hold_slack {}
set early_delay {}
set upstream {}
foreach inst $candidates {
  dict set hold_slack $inst [get_property [get_pins $inst/Y] slack_min]
  dict set early_delay $inst [fix_early_delay $inst]
  set fanin [lmap cell [get_fanin -to [get_pins $inst/A] -only_cells] {get_full_name $cell}]
  dict set upstream $inst [lmap other $candidates {expr {$other in $fanin ? $other : [continue]}}]
}

# Take out buffers, worst path first and upstream first on each path, while
# the path misses the target and the hold slack behind the buffer, less all
# that is taken out ahead of it, stays above the kept margin.
set removed {}
foreach index [lsort -integer [dict keys $path_slack]] {
  foreach inst [dict get $path_buffers $index] {
    set estimate [dict get $path_slack $index]
    foreach taken [dict get $path_buffers $index] {
      if {$taken in $removed} {
        set estimate [expr {$estimate + [dict get $late_delay $taken]}]
      }
    }
    if {$estimate >= $fix_setup_target || [llength $removed] >= $fix_max_removals} {
      break
    }
    if {$inst in $removed} {
      continue
    }
    set ahead 0
    foreach other [dict get $upstream $inst] {
      if {$other in $removed} {
        set ahead [expr {$ahead + [dict get $early_delay $other]}]
      }
    }
    set left [expr {[dict get $hold_slack $inst] - [dict get $early_delay $inst] - $ahead}]
    set line [format "%s: hold slack %.1f ps, early delay %.1f ps, taken out ahead %.1f ps, late delay %.1f ps" \
      $inst [dict get $hold_slack $inst] [dict get $early_delay $inst] $ahead [dict get $late_delay $inst]]
    if {$left < $fix_hold_keep} {
      puts $report "kept $line"
      continue
    }
    puts $report "taken out $line"
    lappend removed $inst
  }
}

# ---- Load splitting
#
# A hold buffer that stays, because the shortest path behind it needs it, may
# also lie on a path that meets setup narrowly and needs no padding of its own.
# Where a level sets fix_split_loads, that path's load on the last kept buffer
# of a chain moves up the chain to the net ahead of as many kept buffers as
# its own hold slack allows, less their early delays, above the kept margin.
# The buffers stay for their other loads. A buffer's only load does not move.
set moves {}
if {$fix_split_loads} {
  set moved {}
  foreach index [lsort -integer [dict keys $path_slack]] {
    set estimate [dict get $path_slack $index]
    foreach taken [dict get $path_buffers $index] {
      if {$taken in $removed} {
        set estimate [expr {$estimate + [dict get $late_delay $taken]}]
      }
    }
    if {$estimate >= $fix_setup_target} {
      continue
    }
    set kept [lmap inst [dict get $path_buffers $index] {expr {$inst in $removed ? [continue] : $inst}}]
    if {![llength $kept]} {
      continue
    }
    set last [lindex $kept end]
    # the path's load after the last kept buffer, past any buffer taken out
    set pins [dict get $path_pins $index]
    set at [expr {[lsearch -exact $pins $last/Y] + 1}]
    while {$at < [llength $pins] && [regexp {^(.*)/A$} [lindex $pins $at] -> inst] && $inst in $removed} {
      set at [expr {[lsearch -exact $pins $inst/Y] + 1}]
    }
    if {$at == 0 || $at >= [llength $pins]} {
      continue
    }
    set load [lindex $pins $at]
    if {$load in $moved} {
      continue
    }
    # the path's buffers that drive one another straight up to the last kept one
    set all [dict get $path_buffers $index]
    set chain [list $last]
    for {set i [expr {[lsearch -exact $all $last] - 1}]} {$i >= 0} {incr i -1} {
      set inst [lindex $all $i]
      set head [lindex $chain 0]
      if {[get_full_name [get_nets -of_objects [get_pins $inst/Y]]] ne [get_full_name [get_nets -of_objects [get_pins $head/A]]]} {
        break
      }
      set chain [linsert $chain 0 $inst]
    }
    set from [get_nets -of_objects [get_pins $last/Y]]
    if {[llength [fix_loads $from $removed]] < 2} {
      puts $report "load $load stays: it is the only load of $last"
      continue
    }
    # hold slack at the load, less the early delay of every buffer taken out
    # ahead of it or on this path
    set fanin [lmap cell [get_fanin -to [get_pins $load] -only_cells] {get_full_name $cell}]
    set ahead 0
    foreach inst $removed {
      if {$inst in $fanin || $inst in $all} {
        set ahead [expr {$ahead + [dict get $early_delay $inst]}]
      }
    }
    set hold [expr {[get_property [get_pins $load] slack_min] - $ahead}]
    set skipped 0
    set target ""
    set passed {}
    foreach inst [lreverse $chain] {
      if {$inst in $removed} {
        continue
      }
      set skipped [expr {$skipped + [dict get $early_delay $inst]}]
      if {$hold - $skipped < $fix_hold_keep} {
        break
      }
      set target [get_full_name [get_nets -of_objects [get_pins $inst/A]]]
      lappend passed $inst
    }
    if {$target eq ""} {
      puts $report [format "load %s stays on %s: hold slack %.1f ps after %.1f ps taken out, early delay of %s %.1f ps" \
        $load $last $hold $ahead $last [dict get $early_delay $last]]
      continue
    }
    set gain 0
    set early 0
    foreach inst $passed {
      set gain [expr {$gain + [dict get $late_delay $inst]}]
      set early [expr {$early + [dict get $early_delay $inst]}]
    }
    puts $report [format "load %s moves from %s to %s, ahead of %s: hold slack %.1f ps after %.1f ps taken out, less early delay %.1f ps, late delay %.1f ps saved" \
      $load [get_full_name $from] $target [join $passed " "] $hold $ahead $early $gain]
    lappend moved $load
    lappend moves [list $load [get_full_name $from] $target]
  }
}

# ---- Take the buffers out and route the merged nets again

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set violations 0
set changed_nets {}
if {[llength $removed] || [llength $moves]} {
global_route -start_incremental
set net_pins {}
set refused {}
# move the split loads first, while every net they name is still there
foreach move $moves {
  lassign $move load from to
  set iterm [$block findITerm $load]
  set net [$block findNet $to]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "fix: cannot move $load to $to"
  }
  $iterm disconnect
  $iterm connect $net
  # both nets route again: find them by a pin on each once buffers are out
  set from_driver [get_full_name [get_pins -of_objects [get_nets $from] -filter "direction == output"]]
  lappend net_pins [list $load] [list $from_driver]
}
foreach inst $removed {
  # The buffer's driver or one of its loads finds the merged net afterwards:
  # the first of them that is not taken out too.
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $inst/A]] -filter "direction == output"]
  lappend pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]] -filter "direction == input"]
  # remove_buffers takes out every buffer when given no name, so name one that exists
  if {[llength [get_cells -quiet $inst]] != 1} {
    error "fix: no cell $inst"
  }
  remove_buffers $inst

  # Keep a buffer that the repair refuses to take out, such as one between
  # two ports, and list it.
  if {[llength [get_cells -quiet $inst]] != 0} {
    puts $report "kept $inst: the repair does not take it out"
    lappend refused $inst
    continue
  }
  lappend net_pins [lmap pin $pins {get_full_name $pin}]
}
set removed [lmap inst $removed {expr {$inst in $refused ? [continue] : $inst}}]
foreach pins $net_pins {
  set found ""
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set found [get_full_name [get_nets -of_objects $pin]]
      break
    }
  }
  # A buffer whose only pins left were those of the next buffer taken out, with
  # a port as its driver, joined that buffer's net, which the next list finds.
  if {$found eq ""} {
    set others {}
    foreach name $pins {
      if {!([regexp {^(.*)/[^/]+$} $name -> owner] && $owner in $removed)} {
        lappend others $name
      }
    }
    if {[llength $others] == 0} {
      puts $report "joined a later buffer's net: [join $pins {, }]"
      continue
    }
    error "fix: no pin left of the net of [join $pins {, }]"
  }
  if {$found ni $changed_nets} {
    lappend changed_nets $found
  }
}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "net rerouted: $name"
}
global_route -end_incremental
set step_threads [ord::thread_count]
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $results_dir/5_2_fix_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set_thread_count $step_threads

# fill the freed sites
filler_placement $filler_cells
global_connect
check_placement -verbose

# count what the router left
set channel [open $results_dir/5_2_fix_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
}

puts $report "cells taken out: [llength $removed], loads moved: [llength $moves], nets rerouted: [llength $changed_nets]"
close $report

set antennas [check_antennas -report_file $results_dir/5_2_fix_antennas.rpt]
puts "fix: [llength $removed] hold buffers taken out, [llength $moves] loads moved, [llength $changed_nets] nets rerouted,\
  $violations router violations, $antennas antenna violations"
save_stage 5_2_fix
