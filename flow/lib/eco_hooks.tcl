# Routing layers of the nets that a metal-only change reads

source tools/layout_hooks.tcl

# A branch that a metal-only change adds on its own layers joins a net's wires
# without moving them only where those wires lie on the same layers. A level
# that names such nets in eco_hook_nets (by name) and eco_hook_pins (by the
# output pin that drives them, with every net that its buffers drive) keeps
# them on eco_hook_layers in every routing step.
proc route_eco_hooks {} {
  if {![info exists ::eco_hook_nets]} {
    return
  }
  set nets [get_nets -quiet $::eco_hook_nets]
  foreach pin [get_pins -quiet $::eco_hook_pins] {
    set queue [get_nets -of_objects $pin]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {$net in $nets} {
        continue
      }
      lappend nets $net
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend queue {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        }
      }
    }
  }
  if {[llength $nets] == 0} {
    error "eco hooks: no net matches $::eco_hook_nets or $::eco_hook_pins"
  }
  keep_net_layers $nets $::eco_hook_layers
  puts "eco hooks: [llength $nets] nets kept on $::eco_hook_layers"
}
