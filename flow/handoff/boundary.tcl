set made_by [info script]
source flow/handoff/common.tcl

set mode [handoff_mode]
source flow/$level/route_settings.tcl
set corner [lindex $corners 0]

# SIGN-OFF CONSTRAINTS
read_handoff_parasitics
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# PARTITION PINS
# For each partition instance: the clk arrival at the input of the buffer that drives its clock pin and
# the least and largest rising transition there (the partition's own constraints give its clk port that
# cell as driving cell, and the timer adds only the cell's delay beyond its no-load delay, so the budget
# table counts the partition's times from that input plus the no-load delay at that transition), then
# each pin's data arrival (inputs)
# or required time (outputs), min:max for rise and fall, for each clock edge that reaches it. A pin
# with no line has no timed path here.
proc edge_times {command pin} {
  with_output_to_variable text [list $command -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      lappend found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $rise_min $rise_max $fall_min $fall_max]
    }
  }
  return $found
}

set output [open $::env(HANDOFF_OUT) w]
puts $output "# made by $made_by from $layout_dir/$final_stage.odb, $mode, $corner"
foreach master $partition_masters {
  foreach instance [instances_of $master] {
    set pin_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $instance/clk]] \
      -filter "direction == output"]]
    if {[llength $pin_buffer] != 1 || [get_property $pin_buffer ref_name] ne $partition_pin_buffer} {
      error "the clock pin of $instance is not driven by one $partition_pin_buffer"
    }
    set pin_input [get_pins [get_full_name $pin_buffer]/A]
    foreach times [edge_times report_arrival $pin_input] {
      puts $output [join [list clock $instance $master clk {*}$times] "\t"]
    }
    with_output_to_variable text [list report_slews $pin_input]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> fastest slowest]} {
      error "no rising transition at [get_full_name $pin_input]: $text"
    }
    puts $output [join [list transition $instance $master [get_property $pin_buffer ref_name] $fastest $slowest] "\t"]
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      set command [expr {$direction eq "input" ? "report_arrival" : "report_required"}]
      set lines [edge_times $command $pin]
      if {[llength $lines] == 0} {
        puts $output [join [list untimed $instance $master $name $direction] "\t"]
      }
      foreach times $lines {
        puts $output [join [list $direction $instance $master $name {*}$times] "\t"]
      }
    }
  }
}
close $output
