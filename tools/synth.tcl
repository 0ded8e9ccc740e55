# Synthesis with gatesyn

# take the level and the output folder from the command line
if {[llength $argv] < 2} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUTPUT_FOLDER \[THREADS\]"
}
lassign $argv level output threads
if {$threads eq ""} {
  set threads 4
}
if {$level ni {dlc_bank dlc_top}} {
  error "synth.tcl: unknown level $level"
}
file mkdir $output
puts "synth.tcl: $level into $output on $threads threads"
set_thread_count $threads

# ---- Libraries

# Read the slow corner of each threshold flavour, RVT first so that its units
# count. SYNTH_VT can add SLVT, which the specification holds to 35% of the cells.
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {RVT LVT}
if {[info exists ::env(SYNTH_VT)] && $::env(SYNTH_VT) ne ""} {
  set flavours $::env(SYNTH_VT)
}
foreach flavour $flavours {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# read the level's SRAM last, since its file counts in ns and pF
if {$level eq "dlc_bank"} {
  set macro fakeregfile_128x64
} else {
  set macro fakeram_256x64
}
read_liberty $platform/lib/NLDM/$macro.lib

# read the technology, cell and macro views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  set tag [string map {VT {}} $flavour]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro.lef
flow_source $platform/setRC.tcl

# Lengthen register paths by a further 5% beyond the constraints' derate, to
# leave room for what placement and the clock tree take.
set_layout_estimate -figures {derate 0.05}

# ---- Cells

# Bar the flops without a scan twin (DFFHQx4 and DFFLQx4 have Q, the scan
# flops only QN), the asynchronous flops and latches, and the scan flops and
# clock gates themselves. The layout swaps DFFHQNx* for SDFHx* after the floorplan.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* ICG*}

# free the one clock gate that the clock-gate wrapper instantiates
unset_dont_use ICGx1_ASAP7_75t_R

# bar the weakest sizes, as the platform does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# tie constants with the RVT cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---- Sources

# read the package first, then the common wrappers and the level's units
set sources [list rtl/common/dlc_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
foreach file [lsort [glob -nocomplain rtl/bank/*.sv]] {
  lappend sources $file
}
if {$level eq "dlc_top"} {
  foreach file [lsort [glob -nocomplain rtl/top/*.sv]] {
    lappend sources $file
  }
  read_rtl -top dlc_top -blackbox dlc_bank $sources
  # time the banks by their slow view once the layout has written one
  if {[info exists ::env(SYNTH_BLOCK_LIB)] && $::env(SYNTH_BLOCK_LIB) ne ""} {
    read_liberty $::env(SYNTH_BLOCK_LIB)
  }
} else {
  read_rtl -top dlc_bank $sources
}
puts "synth.tcl: [llength $sources] source files"

# ---- Structure

# Keep the mix and its inverse as modules of their own, with the ports of the
# text, so that the layout can give them placement regions and spare cells.
if {$level eq "dlc_bank"} {
  set_keep_hierarchy -in_place dlc_set_hash dlc_unhash
}

# Keep every module apart for a report of cells by module, when asked. Such a
# netlist serves only that report.
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE) eq "1"} {
  set_keep_hierarchy -all
}

# keep every register under its name and in its own polarity, for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep the tie cells of the ID register's revision field under their names, so that
# an ECO can swap a master in place and the field follows.
if {$level eq "dlc_top"} {
  set_dont_touch [get_cells u_regs.u_revision_bit_*]
}

# ---- Constraints

# read the level's constraints in functional mode, with the sign-off command's arrival procedures
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff sdc/$level.sdc

# ---- Build

# Build, and keep the inner stages for the equivalence check. SYNTH_GOAL=speed
# finds the shortest period, to show which paths bind the clock.
set goal balanced
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal $::env(SYNTH_GOAL)
}
file delete -force $output/stages
synthesize -goal $goal -stages $output/stages

# ---- Results

# write the netlist flat, with the kept modules' paths in every name
write_netlist -flat -paths $output/synth.v

# Write it by module too. The ECO reads there which nets of the flat netlist
# each kept module's port bits are on.
write_netlist $output/synth_modules.v
write_register_record -flat $output/registers.tsv

# report results, worst paths, the estimate and design rules
report_results > $output/synth_results.txt
report_checks -path_count 40 -format end > $output/synth_endpoints.txt
report_checks -path_count 10 > $output/synth_paths.txt
report_estimate -path_count 4 > $output/synth_estimate.txt
report_check_types > $output/synth_rules.txt
report_cell_usage > $output/synth_cell_usage.txt
report_memories > $output/synth_memories.txt
report_self_check > $output/synth_self_check.txt

# count cells, flops, macros and the SLVT share
set total 0
set flops 0
set macros 0
set slvt 0
set buffers 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[string match {DFF*} $name] || [string match {SDF*} $name]} {
    incr flops
  }
  if {[string match {fake*} $name]} {
    incr macros
  }
  if {[string match {*_ASAP7_75t_SL} $name]} {
    incr slvt
  }
  if {[string match {BUF*} $name] || [string match {HB*} $name]} {
    incr buffers
  }
}
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set counts [open $output/synth_counts.txt w]
puts $counts "level $level"
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "macros $macros"
puts $counts "buffers $buffers"
puts $counts "slvt $slvt"
puts $counts [format "slvt_percent %.1f" $slvt_share]
puts $counts "worst_slack_ps [worst_slack -max]"
puts $counts "total_negative_slack_ps [total_negative_slack -max]"
close $counts
puts "synth.tcl: $total cells, $flops flops, $macros macros, [format %.1f $slvt_share]% SLVT"
