# Flat timing over both levels

set check_name flat
source [file join [file dirname [info script]] flat_load.tcl]

set bank_instances {u_bank_sw u_bank_se u_bank_nw u_bank_ne}

# worst slack of the paths through any of the pins, or "none"
proc worst_through {pins delay} {
  set worst none
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[catch {
  lassign [load_design] level corner mode
  check_annotation
  check_clocked [clock_sinks]

  # whole design
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  puts [format "flat: %s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  if {$setup_wns < 0} {
    check_fail [format "setup WNS %.1f ps in %s at %s" $setup_wns $mode $corner]
  }
  if {$hold_wns < 0} {
    check_fail [format "hold WNS %.1f ps in %s at %s" $hold_wns $mode $corner]
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end

  # paths into and out of each bank instance
  if {$level eq "dlc_top"} {
    puts "flat: bank crossings in $mode at $corner, worst slack in ps"
    puts [format "flat: %-10s %10s %10s %10s %10s" instance "in setup" "in hold" "out setup" "out hold"]
    foreach instance $bank_instances {
      set inputs [get_pins $instance/* -filter "direction == input"]
      set inputs [lsearch -all -inline -not -exact $inputs [get_pins $instance/clk]]
      set outputs [get_pins $instance/* -filter "direction == output"]
      set figures {}
      foreach pins [list $inputs $outputs] {
        foreach delay {max min} {
          lappend figures [worst_through $pins $delay]
        }
      }
      puts [format "flat: %-10s %10s %10s %10s %10s" $instance {*}[lmap figure $figures {
        expr {$figure eq "none" ? "none" : [format %.1f $figure]}
      }]]
      foreach figure $figures what {"input setup" "input hold" "output setup" "output hold"} {
        if {$figure eq "none"} {
          check_fail "$instance: no timed $what path"
        } elseif {$figure < 0} {
          check_fail [format "%s: %s slack %.1f ps" $instance $what $figure]
        }
      }
    }
  }
} error]} {
  # a missing input or a command that fails fails the check
  check_fail "could not time the design: $error"
}
check_finish
