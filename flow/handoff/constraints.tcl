set made_by [info script]
source flow/handoff/common.tcl

set mode [handoff_mode]
set corner [lindex $corners 0]
set output $::env(HANDOFF_OUT)
file mkdir [file dirname $output]

# SIGN-OFF CONSTRAINTS
# Read as sign-off reads them, after the parasitics and with the tree built, so that every budget gets
# the reference pin that this corner's mean clock arrival picks.
read_handoff_parasitics
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $output
put_origin $output "# made by $made_by from constraints/${level}_$mode.sdc on $layout_dir/6_final.odb, $corner"

# REFERENCE ARRIVAL
# The register whose clk arrival the port budgets count from, early and late in ps, and the clk port's
# own arrival, which is the delay of the driving cell that the SDC puts on it.
set reference [dict get [at_mean_arrival clk] -reference_pin]
set times {}
foreach pin [list $reference [get_ports clk]] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  lappend times $early $late
}
set output [open $::env(HANDOFF_REFERENCE) w]
puts $output "# made by $made_by"
puts $output [join [list $level $mode $corner [get_full_name $reference] {*}$times] "\t"]
close $output
