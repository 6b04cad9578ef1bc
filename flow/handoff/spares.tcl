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
# free spare flip-flop's CLK is tied low too and takes the nearest ungated leaf net of the clock tree
# (named with its clock and its distance from the island's centre, below) when a change uses it.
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

# UNGATED LEAVES
# A spare flip-flop that a change uses joins the nearest leaf net of the clock tree that no clock gate
# stands ahead of, so that it is clocked in every cycle. Each leaf net that clocks registers is traced
# back through buffers and inverters to a port (ungated) or to a gate; every register clock pin on an
# ungated leaf is a candidate, and each island is given the nearest, with its clock port and distance.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set leaf_pins {}
set traced {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $traced $name]} {
    dict set traced $name [clock_root $net]
  }
  set root [dict get $traced $name]
  if {$root ne ""} {
    lassign [$clock_pin getAvgXY] found x y
    lappend leaf_pins [list $name $root [expr {$x / $units}] [expr {$y / $units}]]
  }
}
if {[llength $leaf_pins] == 0} {
  error "no register on an ungated leaf of any clock tree"
}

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

# Each island's centre is the mean of its cells' centres.
set islands {}
foreach row $rows {
  lassign $row island name master x y cx cy
  dict lappend islands $island [list $cx $cy]
}
set nearest {}
dict for {island centres} $islands {
  set sx 0.0
  set sy 0.0
  foreach centre $centres {
    set sx [expr {$sx + [lindex $centre 0]}]
    set sy [expr {$sy + [lindex $centre 1]}]
  }
  set ix [expr {$sx / [llength $centres]}]
  set iy [expr {$sy / [llength $centres]}]
  set best ""
  foreach pin $leaf_pins {
    lassign $pin net root px py
    set distance [expr {abs($px - $ix) + abs($py - $iy)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $net $root $distance]
    }
  }
  dict set nearest $island [list [lindex $best 0] [lindex $best 1] [format %.1f [lindex $best 2]]]
}
set rows [lmap row $rows {concat $row [dict get $nearest [lindex $row 0]]}]
set output [open $::env(HANDOFF_OUT) w]
set used [llength [lsearch -all -index 9 $rows used]]
puts $output "# made by $made_by from $layout_dir/$final_stage.odb: [llength $rows] spare cells, $used in use"
puts $output "island,instance,cell,x_um,y_um,centre_x_um,centre_y_um,orientation,status,use,inputs_tied_low,outputs_open,connections,nearest_ungated_leaf,leaf_clock,leaf_distance_um"
foreach row [lsort -dictionary -index 1 $rows] {
  puts $output [join $row ","]
}
close $output
