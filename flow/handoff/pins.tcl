set made_by [info script]
set layout_dir $::env(FLOW_LAYOUT_DIR)
set final_stage [expr {[info exists ::env(FLOW_FINAL_STAGE)] ? $::env(FLOW_FINAL_STAGE) : "6_final"}]
if {![file readable $layout_dir/$final_stage.odb]} {
  error "no routed database: $layout_dir/$final_stage.odb is missing"
}
read_db $layout_dir/$final_stage.odb

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# SIGNAL PINS BY EDGE
# Each pin goes to the die edge nearest its shape. North and south run west to east, east and west
# run south to north.
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supplies [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list N [expr {[$die yMax] - $y}] E [expr {[$die xMax] - $x}] S [expr {$y - [$die yMin]}] W [expr {$x - [$die xMin]}]]
      set edge N
      foreach {side gap} $gaps {
        if {$gap < [dict get $gaps $edge]} {
          set edge $side
        }
      }
      set along [expr {$edge in {N S} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}
if {[llength $rows] == 0} {
  error "no signal pins in $layout_dir/$final_stage.odb"
}

set output [open $::env(HANDOFF_OUT) w]
puts $output "# made by $made_by from $layout_dir/$final_stage.odb"
puts $output "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {N E S W} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side along name direction layer x y
    puts $output [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr order] $name $direction $layer \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}
close $output

# SUPPLY PINS
set output [open $::env(HANDOFF_SUPPLY_OUT) w]
puts $output "# made by $made_by from $layout_dir/$final_stage.odb"
puts $output "net,layer,x_low_um,y_low_um,x_high_um,y_high_um"
foreach row [lsort -index 0 $supplies] {
  lassign $row name layer xlow ylow xhigh yhigh
  puts $output [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $name $layer [expr {double($xlow) / $units}] \
    [expr {double($ylow) / $units}] [expr {double($xhigh) / $units}] [expr {double($yhigh) / $units}]]
}
close $output
