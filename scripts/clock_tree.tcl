# Clock insertion and skew over both levels

set check_name clock
source [file join [file dirname [info script]] flat_load.tcl]

# the specification's clock targets, in ps
set insertion_limit 600.0
set skew_limit 100.0

# group of a sink: its bank instance or the top, flop or SRAM
proc sink_group {pin} {
  set instance [get_full_name [get_property $pin instance]]
  set master [get_property [get_property $pin instance] ref_name]
  set kind [expr {[string match fake* $master] ? "SRAM" : "flop"}]
  if {[regexp {^(u_bank_[a-z]+)/} $instance -> bank]} {
    return "$bank $kind"
  }
  return "own $kind"
}

if {[catch {
  lassign [load_design] level corner mode
  check_annotation

  # read the early and late rising arrival of each sink, by clock
  set sinks [clock_sinks]
  check_clocked $sinks
  foreach pin $sinks {
    set group [sink_group $pin]
    foreach arrival [rising_arrivals $pin] {
      lassign $arrival clock early late
      dict lappend late_of $clock $late
      dict lappend middle_of $clock [expr {($early + $late) / 2.0}]
      dict lappend group_of $clock [list $group $early $late [get_full_name $pin]]
    }
  }
  if {![info exists group_of]} {
    error "no clock reaches any sink"
  }

  # figures per clock and per group
  dict for {clock entries} $group_of {
    set groups {}
    set worst {}
    set lates [dict get $late_of $clock]
    set middles [dict get $middle_of $clock]
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set late_spread [expr {$insertion - [tcl::mathfunc::min {*}$lates]}]
    puts [format "clock: %s at %s: %d sinks, insertion %.1f ps (late), skew %.1f ps (mid-point), late spread %.1f ps" \
      $clock $corner [llength $lates] $insertion $skew $late_spread]
    foreach entry $entries {
      lassign $entry group early late name
      dict lappend groups $group [expr {($early + $late) / 2.0}]
      if {![dict exists $worst $group] || $late > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $late $name]
      }
    }
    puts [format "clock:   %-16s %6s %9s %9s %9s  %s" group sinks "min mid" "mean mid" "max late" "latest sink"]
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lassign [dict get $worst $group] late name
      puts [format "clock:   %-16s %6d %9.1f %9.1f %9.1f  %s" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean $late $name]
    }
    if {$insertion > $insertion_limit} {
      check_fail [format "%s insertion %.1f ps over %.0f ps at %s" $clock $insertion $insertion_limit $corner]
    }
    if {$skew > $skew_limit} {
      check_fail [format "%s skew %.1f ps over %.0f ps at %s" $clock $skew $skew_limit $corner]
    }
  }
} error]} {
  # a missing input or a command that fails fails the check
  check_fail "could not measure the clock: $error"
}
check_finish
