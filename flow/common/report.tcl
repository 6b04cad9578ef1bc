# STAGE SUMMARY
# Setup is read at ss and hold at ff, with ideal clocks before the tree.
proc report_stage {stage} {
  global layout_dir corners
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set lines {}
  lappend lines [format "%s cells %d cell_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.1f" \
    $stage $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "%s setup_wns_ps %.1f setup_tns_ps %.1f (corner ss)" $stage \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
  if {"ff" in $corners} {
    lappend lines [format "%s hold_wns_ps %.1f hold_tns_ps %.1f (corner ff)" $stage \
      [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
  }
  set output [open $layout_dir/$stage.summary w]
  foreach line $lines {
    puts $line
    puts $output $line
  }
  close $output
  report_checks -path_delay max -group_path_count 5 -format end -corner ss > $layout_dir/$stage.setup.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 -corner ss >> $layout_dir/$stage.setup.rpt
}
