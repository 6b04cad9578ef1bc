source flow/common/setup.tcl

# AREA QUERIES
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc master_size {master_name} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc site_size {site_name} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
      return [list [expr {double([$site getWidth]) / $units}] [expr {double([$site getHeight]) / $units}]]
    }
  }
  error "no site $site_name"
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# PARTITION OUTLINE
# The height is fixed so that all partitions stand in one row of the top, and the width follows
# from the netlist at the starting utilization.
proc partition_outline {} {
  global site core_rows core_margin target_utilization outline_core_width
  lassign [design_areas] cell_area macro_area
  lassign [site_size $site] site_width row_height
  set core_height [expr {$core_rows * $row_height}]
  # A level whose settings give outline_core_width keeps that width, whatever its cells now take.
  if {[info exists outline_core_width]} {
    set core_width $outline_core_width
  } else {
    set core_width [snap_up [expr {($cell_area + $macro_area) / $target_utilization / $core_height}] $site_width]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  make_tracks
  puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" $die_width $die_height \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  return [list $die_width $die_height $core_width $core_height]
}

# PINS
# Ports whose names match the patterns, in pattern order and bit order, are spread evenly from one
# point to another along an edge, each on a free routing track.
proc place_edge_pins {edge from to patterns} {
  global pin_layer_horizontal_edge pin_layer_vertical_edge
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]

  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0 && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  if {[llength $names] == 0} {
    return
  }

  if {$edge in {north south}} {
    set layer $pin_layer_horizontal_edge
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  } else {
    set layer $pin_layer_vertical_edge
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  }
  set step [expr {($to - $from) / [llength $names]}]
  set last -1
  set index 0
  foreach name $names {
    set want [expr {round(($from + ($index + 0.5) * $step) * $units)}]
    set best -1
    foreach track $tracks {
      if {$track > $last && ($best < 0 || abs($track - $want) < abs($best - $want))} {
        set best $track
      }
    }
    set last $best
    set along [expr {double($best) / $units}]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $units}]] }
      south { set location [list $along [expr {double([$die yMin]) / $units}]] }
      east  { set location [list [expr {double([$die xMax]) / $units}] $along] }
      west  { set location [list [expr {double([$die xMin]) / $units}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc unplaced_pins {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# STAGE
load_netlist $::env(FLOW_NETLIST)
load_constraints
source flow/$level/floorplan.tcl

set missing [unplaced_pins]
if {[llength $missing] > 0} {
  error "pins without a place: [lrange $missing 0 20]"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
save_stage 1_floorplan
write_verilog $layout_dir/1_floorplan.v
