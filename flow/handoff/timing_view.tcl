set made_by [info script]
source flow/handoff/common.tcl

set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "one corner a session, not '$corners'"
}
set output $::env(HANDOFF_OUT)
file mkdir [file dirname $output]

# CONSTRAINTS
# Sign-off's functional SDC without its driving cells, which the model would count into every arc from
# the clock port. The partitions come in by their own views of the same corner.
set input [open constraints/${level}_func.sdc]
set kept {}
foreach line [split [read $input] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    lappend kept $line
  }
}
close $input
set sdc [file rootname $output].sdc
set sdc_file [open $sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file

# Parasitics first, so that the mean clock arrival counts the routed wires.
read_handoff_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
file delete $sdc

# TIMING VIEW
write_timing_model -corner $corner -library_name ${level}_$corner $output
put_origin $output "/* made by $made_by from $layout_dir/$final_stage.odb, $corner, sign-off parasitics */"
