# Bank port budgets read from the four placed contexts
#
# Times both levels flat at one corner and, for each bank instance, turns the
# timing at its pins into the input and output delays that the bank's own
# constraints would need to stand for that context. Each figure counts from
# the mean clock arrival at the instance's registers, as the bank's budgets do
# (midway between early and late arrival). At the slow corner it prints the
# largest input and output delay (setup); at the fast corner the smallest
# (hold), with the hold uncertainty of 10 ps and the setup uncertainty of
# 40 ps taken as the constraints take them. The plan's section on the speed
# grade derives the bank's budgets from this table. The check fails where a
# context needs more than the bank's budget of the grade gives.
#
#   input delay  = latest (setup) or earliest (hold) arrival at the pin - mean
#   output delay = mean + period - 40 - required time at the pin    (setup)
#                = mean + 10 - hold required time at the pin         (hold)
#
# A required time is the arrival plus the worst slack through the pin (setup)
# or the arrival less it (hold), taking the later and the earlier edge; where
# the edges differ this errs towards a larger setup and a smaller hold figure.

set check_name contexts
source [file join [file dirname [info script]] flat_load.tcl]

set bank_instances {u_bank_sw u_bank_se u_bank_nw u_bank_ne}

# The bank's budgets of the grade, from the bank constraints' table, or from
# CHECK_BANK_BUDGETS (a dict of the same keys) for a trial
proc bank_budgets {} {
  if {[info exists ::env(CHECK_BANK_BUDGETS)] && $::env(CHECK_BANK_BUDGETS) ne ""} {
    return $::env(CHECK_BANK_BUDGETS)
  }
  set grade [check_setting DLC_GRADE 800]
  set channel [open [file join [file dirname [info script]] .. sdc dlc_bank.sdc]]
  set text [read $channel]
  close $channel
  if {![regexp {set grade_budgets \{\n(.*?)\n\}} $text -> table] || ![dict exists $table $grade]} {
    error "no bank budgets of grade $grade in the bank constraints"
  }
  return [dict get $table $grade]
}

# fail where a context needs more than its budget gives
proc judge {instance what figure bound} {
  if {$figure eq ""} {
    return
  }
  set late [expr {$what in {"input" "output" "scan input"}}]
  set margin [expr {$late ? $bound - $figure : $figure - $bound}]
  puts [format "contexts: %-10s %-12s %8.1f ps against %6.1f ps, margin %6.1f ps" $instance $what $figure $bound $margin]
  if {$margin < 0} {
    check_fail [format "%s: %s needs %.1f ps, budget %.1f ps" $instance $what $figure $bound]
  }
}

# {early late} arrivals of both edges at a data pin: the latest and the earliest
# Where the timer takes the instance pin for more than one pin, as it did for
# u_bank_nw/spill_region[10], the arrivals are read at the nearest loads on
# the top's side of the pin: of every load the earliest early and the
# earliest late arrival, which are later than at the pin by that load's wire.
# Such fallbacks are counted and printed.
set fallbacks 0
proc data_arrivals {pin} {
  if {[catch {with_output_to_variable text {report_arrival $pin}}]} {
    if {[get_property $pin direction] ne "output"} {
      error "no arrival at [get_full_name $pin]"
    }
    incr ::fallbacks
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      error "no load of [get_full_name $pin]"
    }
    set early {}
    set late {}
    foreach load $loads {
      lassign [data_arrivals $load] e l
      lappend early $e
      lappend late $l
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]]
  }
  set early {}
  set late {}
  foreach {match e l} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend early $e
    lappend late $l
  }
  if {![llength $late]} {
    error "no arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

if {[catch {
  lassign [load_design] level corner mode
  check_annotation
  set budgets [bank_budgets]
  foreach key {input input_hold output output_hold scan_input scan_input_hold} {
    if {![dict exists $budgets $key]} {
      error "bank budgets: no $key"
    }
  }
  set period [get_property [get_clocks clk] period]
  set all_sinks [clock_sinks]
  set judged {}
  puts [format "contexts: corner %s, mode %s, period %.1f ps" $corner $mode $period]
  puts [format "contexts: %-10s %-10s %8s %10s %-34s %10s %-34s" instance pins "mean" \
    [expr {$corner eq "slow" ? "in max" : "in min"}] "worst input pin" \
    [expr {$corner eq "slow" ? "out max" : "out min"}] "worst output pin"]
  foreach instance $bank_instances {
    # mean clock arrival at the instance's registers
    set sum 0.0
    set count 0
    foreach pin $all_sinks {
      if {[string first "$instance/" [get_full_name $pin]] != 0} {
        continue
      }
      foreach arrival [rising_arrivals $pin] {
        lassign $arrival clock early late
        if {$clock eq "clk"} {
          set sum [expr {$sum + ($early + $late) / 2.0}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "$instance: no register clocked by clk"
    }
    set mean [expr {$sum / $count}]

    set inputs [get_pins $instance/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $instance/clk]]
    set outputs [get_pins $instance/* -filter "direction == output"]
    foreach kind {functional scan} {
      set in_figure ""
      set in_pin ""
      foreach pin $inputs {
        set name [get_full_name $pin]
        if {[string match "$instance/scan_*" $name] != ($kind eq "scan")} {
          continue
        }
        if {![llength [find_timing_paths -through $pin -path_delay max -group_path_count 1]]} {
          continue
        }
        if {[catch {
          lassign [data_arrivals $pin] early late
        } message]} {
          error "$name: $message"
        }
        set figure [expr {$corner eq "slow" ? $late - $mean : $early - $mean}]
        if {$in_figure eq "" || ($corner eq "slow" ? $figure > $in_figure : $figure < $in_figure)} {
          set in_figure $figure
          set in_pin $name
        }
      }
      set out_figure ""
      set out_pin ""
      foreach pin $outputs {
        set name [get_full_name $pin]
        if {[string match "$instance/scan_*" $name] != ($kind eq "scan")} {
          continue
        }
        if {![llength [find_timing_paths -through $pin -path_delay max -group_path_count 1]]} {
          continue
        }
        if {[catch {
          lassign [data_arrivals $pin] early late
          set setup_slack [get_property $pin slack_max]
          set hold_slack [get_property $pin slack_min]
        } message]} {
          error "$name: $message"
        }
        if {$corner eq "slow"} {
          set figure [expr {$mean + $period - 40.0 - ($late + $setup_slack)}]
          set better [expr {$out_figure eq "" || $figure > $out_figure}]
        } else {
          set figure [expr {$mean + 10.0 - ($early - $hold_slack)}]
          set better [expr {$out_figure eq "" || $figure < $out_figure}]
        }
        if {$better} {
          set out_figure $figure
          set out_pin $name
        }
      }
      if {$kind eq "functional" && ($in_figure eq "" || $out_figure eq "")} {
        error "$instance: no timed functional port path"
      }
      # a scan port may have no timed path in this mode
      set figures [lmap figure [list $in_figure $out_figure] {expr {$figure eq "" ? "none" : [format %.1f $figure]}}]
      puts [format "contexts: %-10s %-10s %8.1f %10s %-34s %10s %-34s" $instance $kind $mean \
        [lindex $figures 0] $in_pin [lindex $figures 1] $out_pin]
      if {$corner eq "slow"} {
        if {$kind eq "functional"} {
          lappend judged [list $instance input $in_figure [dict get $budgets input]]
          lappend judged [list $instance output $out_figure [dict get $budgets output]]
        } else {
          lappend judged [list $instance "scan input" $in_figure [dict get $budgets scan_input]]
        }
      } else {
        lappend judged [list $instance "[expr {$kind eq "scan" ? "scan " : ""}]input hold" $in_figure \
          [dict get $budgets [expr {$kind eq "scan" ? "scan_input_hold" : "input_hold"}]]]
        if {$kind eq "functional"} {
          lappend judged [list $instance "output hold" $out_figure [dict get $budgets output_hold]]
        }
      }
    }
  }
  puts "contexts: $fallbacks output arrivals read at the loads on the top's side"
  foreach item $judged {
    judge {*}$item
  }
} error]} {
  check_fail "could not time the design: $error"
}
check_finish
