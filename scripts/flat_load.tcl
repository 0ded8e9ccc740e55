# Flat design loading

set check_failures {}

# note a failed item
proc check_fail {text} {
  global check_failures check_name
  lappend check_failures $text
  puts "$check_name: FAIL  $text"
}

# end the session with the verdict
proc check_finish {} {
  global check_failures check_name
  if {[llength $check_failures]} {
    puts "$check_name: FAIL, [llength $check_failures] failed: [join $check_failures {; }]"
    exit 1
  }
  puts "$check_name: PASS"
  exit 0
}

# read a setting from the environment, failing where it is missing
proc check_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "no setting $name"
}

# read libraries, netlists and parasitics of one corner
proc load_design {} {
  global check_name
  set level [check_setting CHECK_LEVEL dlc_top]
  set corner [check_setting CHECK_CORNER]
  set mode [check_setting CHECK_MODE func]
  set lib_dir [check_setting PLATFORM_DIR]/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  puts "$check_name: $level, corner $corner ($process), mode $mode"

  # check every input first
  set bank_netlist [check_setting CHECK_BANK_NETLIST]
  set bank_spef [check_setting CHECK_BANK_SPEF]
  set inputs [list $bank_netlist $bank_spef]
  if {$level eq "dlc_top"} {
    set top_netlist [check_setting CHECK_TOP_NETLIST]
    set top_spef [check_setting CHECK_TOP_SPEF none]
    lappend inputs $top_netlist $top_spef
  }
  foreach path $inputs {
    if {$path eq "none"} {
      continue
    }
    if {![file exists $path]} {
      error "missing input $path"
    }
  }

  # read the cells, then the SRAM views
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date.lib*]
      if {[llength $files] != 1} {
        error "no Liberty for $kind $vt $process"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # link the netlists, the banks as modules of their own netlist
  read_verilog $bank_netlist
  if {$level eq "dlc_top"} {
    read_verilog $top_netlist
    link_design dlc_top
    foreach instance {u_bank_sw u_bank_se u_bank_nw u_bank_ne} {
      set cell [get_cells -quiet $instance]
      if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1} {
        error "$instance is not a hierarchical instance of the bank netlist"
      }
    }
  } else {
    link_design dlc_bank
  }

  # read the parasitics, each bank copy by its path
  if {$level eq "dlc_top"} {
    # Time a placed top without its parasitics where asked, as a preview that
    # always fails.
    if {$top_spef eq "none"} {
      check_fail "no parasitics of the top"
    } else {
      read_spef $top_spef
    }
    foreach instance {u_bank_sw u_bank_se u_bank_nw u_bank_ne} {
      read_spef -path $instance $bank_spef
    }
  } else {
    read_spef $bank_spef
  }
  puts "$check_name: read [llength [get_cells -hierarchical *]] instances"

  # read the constraints of the mode with propagated clocks
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::SDC_TEST_INPUTS_FREE 0
  read_sdc sdc/$level.sdc
  return [list $level $corner $mode]
}

# count drivers whose loaded nets have no parasitics
proc check_annotation {} {
  global check_name
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing 0
  set unloaded 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
      set listing 1
      continue
    }
    if {[regexp {Found (\d+) partially unannotated} $line -> partial]} {
      set listing 0
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
      incr missing
      if {$missing <= 5} {
        puts "$check_name: no parasitics on the net of $name"
      }
    } else {
      incr unloaded
    }
  }
  if {![info exists count]} {
    error "no annotation count in the parasitics report"
  }
  puts "$check_name: parasitics: $count drivers without, $unloaded of them unloaded, $partial partly annotated"
  if {$missing} {
    check_fail "$missing loaded nets without parasitics"
  }
}

# every flop and SRAM clock pin
proc clock_sinks {} {
  set sinks {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      lappend sinks [get_pins $name/CLK]
    } elseif {[string match fakeregfile* $master]} {
      lappend sinks [get_pins $name/rclk] [get_pins $name/wclk]
    } elseif {[string match fakeram* $master]} {
      lappend sinks [get_pins $name/clk]
    }
  }
  return $sinks
}

# {clock early late} of each rising clock arrival at a pin
proc rising_arrivals {pin} {
  with_output_to_variable text {report_arrival $pin}
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found [list $clock $early $late]
  }
  return $found
}

# fail where a sink has no clock, which would leave its paths untimed
proc check_clocked {sinks} {
  global check_name
  set unclocked 0
  foreach pin $sinks {
    if {![llength [rising_arrivals $pin]]} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "$check_name: no rising clock arrival at [get_full_name $pin]"
      }
    }
  }
  puts "$check_name: [llength $sinks] flop and SRAM clock pins, $unclocked without a clock"
  if {$unclocked} {
    check_fail "$unclocked sinks without a clock arrival"
  }
}
