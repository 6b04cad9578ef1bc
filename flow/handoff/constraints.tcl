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
put_origin $output "# made by $made_by from constraints/${level}_$mode.sdc on $layout_dir/$final_stage.odb, $corner"

# REFERENCE ARRIVAL
# The register that sign-off's port budgets counted from, as its timing facts for this mode and corner
# name it, with its clk arrival early and late in ps, and the clk port's own arrival. Sign-off gives the
# register's arrival midway between early and late, which this session must repeat.
set facts $::env(HANDOFF_SIGNOFF_FACTS)
if {![file readable $facts]} {
  error "no sign-off timing facts: $facts is missing"
}
set input [open $facts]
set named {}
foreach line [split [read $input] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq "clk"} {
    lappend named [lrange $fields 2 3]
  }
}
close $input
if {[llength $named] != 1} {
  error "sign-off's timing facts in $facts name [llength $named] clk reference registers, not one"
}
lassign [lindex $named 0] reference_name signoff_midway
set reference [get_pins -quiet $reference_name]
if {[llength $reference] != 1} {
  error "sign-off's reference register $reference_name is not in $layout_dir/$final_stage.odb"
}
set times {}
foreach pin [list $reference [get_ports clk]] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  lappend times $early $late
}
set midway [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
if {abs($midway - 1000.0 * $signoff_midway) > 0.5} {
  error [format "the clk arrival at %s is %.1f ps here and %.1f ps in sign-off" $reference_name $midway \
    [expr {1000.0 * $signoff_midway}]]
}
set output [open $::env(HANDOFF_REFERENCE) w]
puts $output "# made by $made_by"
puts $output [join [list $level $mode $corner $reference_name {*}$times] "\t"]
close $output
