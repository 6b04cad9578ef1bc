source flow/common/setup.tcl
source flow/$level/route_settings.tcl
source flow/common/report.tcl
source flow/common/timing.tcl

load_stage 6_final
set views_dir [file dirname $layout_dir]/views
file mkdir $views_dir

# ABSTRACT
# Every layer up to the partition's top routing layer is closed over the die, and only the pins are left open.
if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef

  # The writer gives no SYMMETRY, and the top places banks 2 and 3 mirrored (MY).
  set input [open $views_dir/$level.lef]
  set text [read $input]
  close $input
  regsub {(\n *CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set output [open $views_dir/$level.lef w]
  puts -nonewline $output $text
  close $output
} else {

  # TIMING VIEW
  # The SDC is read without its driving cells, which the model would count into every arc from the clock port.
  set corner [lindex $corners 0]
  load_tree_constraints 1
  load_final_parasitics
  write_timing_model -corner $corner -library_name ${level}_$corner $views_dir/${level}_$corner.lib
  report_clock_insertion $views_dir/${level}_$corner.clock
}
