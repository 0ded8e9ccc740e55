# Output ports off a netlist copy

# Turns the named output ports of the first module into inner wires, for an
# equivalence check whose reference lacks them (the scan outputs).
# usage: tclsh tools/remove_ports.tcl INPUT.v OUTPUT.v PORT..
if {[llength $argv] < 3} {
  puts stderr "usage: tclsh tools/remove_ports.tcl INPUT.v OUTPUT.v PORT.."
  exit 2
}
set ports [lassign $argv input output]

# read the netlist
set channel [open $input r]
set text [read $channel]
close $channel

# find the first module's header
set start [string first "module " $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "remove_ports: no module header in $input"
  exit 1
}
set header [string range $text $start $end]

# drop the ports from the header's list
set open_at [string first "(" $header]
set close_at [string last ")" $header]
set names {}
foreach name [split [string range $header [expr {$open_at + 1}] [expr {$close_at - 1}]] ","] {
  lappend names [string trim $name]
}
foreach port $ports {
  set at [lsearch -exact $names $port]
  if {$at < 0} {
    puts stderr "remove_ports: $port is not in the header of $input"
    exit 1
  }
  set names [lreplace $names $at $at]
}
set header "[string range $header 0 $open_at][join $names ", "][string range $header $close_at end]"
set text [string replace $text $start $end $header]

# turn each declaration into a wire, or drop it where a wire is declared too
set body_start [expr {$start + [string length $header]}]
set body [string range $text $body_start end]
foreach port $ports {
  set name [string map {[ \\[ ] \\]} $port]
  set declaration "\\n\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$name\\s*;"
  if {![regexp -indices -- $declaration $body where]} {
    puts stderr "remove_ports: no output declaration of $port in $input"
    exit 1
  }
  if {[regexp -- "\\n\\s*wire\\s+(\\\[\[^\]\]*\\\]\\s*)?$name\\s*;" $body]} {
    set body [string replace $body {*}$where ""]
  } else {
    set line [string range $body {*}$where]
    regsub -- {output} $line {wire} line
    set body [string replace $body {*}$where $line]
  }
  puts "remove_ports: $port is an inner wire now"
}
set text "[string range $text 0 [expr {$body_start - 1}]]$body"

# write the copy
set channel [open $output w]
puts -nonewline $channel $text
close $channel
