# Pins of a drop-in level

# Put every signal pin of the block where a DEF of the level that it replaces
# has it: the same layer, shape, place and status. Supply pins stay with the
# grid. Stop on a pin that the DEF or the block lacks, or one of several shapes.
proc place_pins_from_def {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins_from_def: no PINS section in $def_file"
  }
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units] || $def_units != [$block getDefUnits]} {
    error "pins_from_def: $def_file is not in the block's units"
  }
  set placed 0
  set seen {}
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      continue
    }
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    set layers [regexp -all -inline {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry]
    if {[llength $layers] != 6} {
      error "pins_from_def: pin $name has no single shape in $def_file"
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N\M} $entry -> status x y]} {
      error "pins_from_def: pin $name has no place in orientation N in $def_file"
    }
    lassign $layers -> layer_name x1 y1 x2 y2
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins_from_def: the block has no port $name"
    }
    set layer [$tech findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # the database calls the DEF's FIXED pins firm
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    lappend seen $name
    incr placed
  }
  # every signal port of the block must have had a place in the DEF
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $seen} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins_from_def: [llength $missing] ports have no pin in $def_file, such as [lindex $missing 0]"
  }
  puts "pins_from_def: $placed pins placed as in $def_file"
}
