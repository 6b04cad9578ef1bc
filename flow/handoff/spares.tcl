set made_by [info script]
set layout_dir $::env(FLOW_LAYOUT_DIR)
set final_stage [expr {[info exists ::env(FLOW_FINAL_STAGE)] ? $::env(FLOW_FINAL_STAGE) : "6_final"}]
if {![file readable $layout_dir/$final_stage.odb]} {
  error "no routed database: $layout_dir/$final_stage.odb is missing"
}
read_db $layout_dir/$final_stage.odb

# SPARE CELLS
# Every spare cell of the level (named spare_<island>_<cell> by the flow): island, instance, cell,
# lower-left corner and centre in um, orientation, whether a change uses it, the inputs still on the
# island's tie-low cells, the outputs still open, and the nets of the pins that a change connected. A
# free spare flip-flop's CLK is tied low too and takes the nearest leaf net of the clock tree when a
# change uses it.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(i[0-9]+)_} $name -> island]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set inputs {}
  set outputs {}
  set connected {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net ne "NULL" && [tied_low $net]} {
        lappend inputs [$mterm getName]
        continue
      }
    } elseif {$net eq "NULL" || [string match TIELO* [$master getName]]} {
      lappend outputs [$mterm getName]
      continue
    }
    lappend connected [$mterm getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
  }
  lappend rows [list $island $name [$master getName] \
    [format %.3f [expr {[$box xMin] / $units}]] [format %.3f [expr {[$box yMin] / $units}]] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
    [$inst getOrient] [$inst getPlacementStatus] [expr {[llength $connected] ? "used" : "free"}] \
    [join $inputs " "] [join $outputs " "] [join $connected " "]]
}
if {[llength $rows] == 0} {
  error "no spare cells in $layout_dir/$final_stage.odb"
}
set output [open $::env(HANDOFF_OUT) w]
set used [llength [lsearch -all -index 9 $rows used]]
puts $output "# made by $made_by from $layout_dir/$final_stage.odb: [llength $rows] spare cells, $used in use"
puts $output "island,instance,cell,x_um,y_um,centre_x_um,centre_y_um,orientation,status,use,inputs_tied_low,outputs_open,connections"
foreach row [lsort -dictionary -index 1 $rows] {
  puts $output [join $row ","]
}
close $output
