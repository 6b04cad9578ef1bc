# ROUTED DESIGN
# Each hand-off session reads one level's final database, with one corner's Liberty loaded.
set layout_dir $::env(FLOW_LAYOUT_DIR)
set final_stage [expr {[info exists ::env(FLOW_FINAL_STAGE)] ? $::env(FLOW_FINAL_STAGE) : "6_final"}]
if {![file readable $layout_dir/$final_stage.odb]} {
  error "no routed database: $layout_dir/$final_stage.odb is missing"
}
foreach corner [split $::env(FLOW_CORNERS)] {
  if {$corner ni {ss tt ff}} {
    error "unknown corner '$corner': ss, tt or ff"
  }
}
source flow/common/setup.tcl
load_stage $final_stage

# OUTPUT
# Every file opens with a comment that names the script that wrote it, above the router's own first line.
proc put_origin {path comment} {
  set input [open $path]
  set text [read $input]
  close $input
  set output [open $path w]
  puts $output $comment
  puts -nonewline $output $text
  close $output
}

# Sign-off's parasitics for the session's corner, as checked and copied into the hand-off.
proc read_handoff_parasitics {} {
  set spef $::env(HANDOFF_SPEF)
  if {![file readable $spef]} {
    error "no parasitics: $spef is missing"
  }
  read_spef $spef
}

proc handoff_mode {} {
  set mode $::env(HANDOFF_MODE)
  if {$mode ni {func shift}} {
    error "unknown mode '$mode': func or shift"
  }
  return $mode
}
