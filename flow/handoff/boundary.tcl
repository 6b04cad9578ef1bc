set made_by [info script]
source flow/handoff/common.tcl

set mode [handoff_mode]
set corner [lindex $corners 0]

# SIGN-OFF CONSTRAINTS
read_handoff_parasitics
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# PARTITION PINS
# For each partition instance: the clk arrival at its clock pin, then each pin's data arrival (inputs)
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
puts $output "# made by $made_by from $layout_dir/6_final.odb, $mode, $corner"
foreach master $partition_masters {
  foreach instance [instances_of $master] {
    foreach times [edge_times report_arrival [get_pins $instance/clk]] {
      puts $output [join [list clock $instance $master clk {*}$times] "\t"]
    }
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
