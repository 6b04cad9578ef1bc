source scripts/libraries.tcl

# TARGETS
set targets {
  lookup_bank  {utilization 54.0 channels 0 hold_area 115.6 release_cell_area 2312.9}
  chunk_fill   {utilization 52.0 channels 0 hold_area 393.2 release_cell_area 5011.9}
  route_lookup {utilization {} channels 1 hold_area 76.5 release_cell_area 2804.0}
}
# Release 1.3's hold-cell area, in um2 (specification, Power): the bank's at most 5% of release 1.2's
# bank cell area (2,312.9 um2), chunk_fill's and the top's no larger than in release 1.2 (393.2 and 76.5
# um2). release_cell_area is release 1.2's cell area of the function (run 20), against which the
# utilization of the function's cells and the white space are reported.
set hold_area_limit 10.0         ;# percent of cell area
set slvt_limit 25.0              ;# percent of cells
set utilization_tolerance 1.0    ;# points either side of the starting target
set channel_limit 12.0           ;# um

# Hold repair names every buffer and delay cell that it inserts hold<number>.
set hold_pattern {^hold[0-9]+$}
# Spare cells are named spare_<island>_<cell> by the flow.
set spare_pattern {spare_*}
set stages {6_final 5_route 5_1_grt 4_cts 3_place}

set failures {}
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend failures $name
  }
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Filler, decap, tap and end cells are no logic and count in neither figure.
proc logic_cell {master} {
  return [expr {![$master isBlock] && ![string match "CORE_SPACER" [$master getType]]
    && ![string match "CORE_WELLTAP" [$master getType]] && ![string match "ENDCAP*" [$master getType]]}]
}

proc check {level layout_dir} {
  global targets stages hold_pattern spare_pattern hold_area_limit slvt_limit utilization_tolerance channel_limit
  if {![dict exists $targets $level]} {
    error "no targets for level $level"
  }
  set target [dict get $targets $level]
  set stage ""
  foreach name $stages {
    if {[file readable $layout_dir/$name.def]} {
      set stage $name
      break
    }
  }
  if {$stage eq ""} {
    error "no layout in $layout_dir: none of [join [lmap name $stages {string cat $name .def}] {, }]"
  }
  puts "reading $layout_dir/$stage.def"

  set settings flow/$level/settings.tcl
  if {![file readable $settings]} {
    error "cannot read $settings"
  }
  source $settings
  read_cell_lefs $memory_masters
  foreach partition $partition_masters {
    read_lef build/$partition/views/$partition.lef
  }
  read_def $layout_dir/$stage.def
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # HOLD BUFFERS AND SLVT
  set cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt_cells 0
  set spare_cells 0
  set spare_flops 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      continue
    }
    set area [master_area $master]
    # Spare cells are reported apart, and the shares below count the function's cells alone.
    if {[string match $spare_pattern [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $area}]
      if {[string match SDF* [$master getName]]} {
        incr spare_flops
      }
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match "*_SL" [$master getName]]} {
      incr slvt_cells
    }
  }
  if {$cells == 0} {
    error "no logic cells in $layout_dir/$stage.def"
  }
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  verdict spare_cells [expr {$spare_cells > 0 && $spare_flops > 0}] \
    [format "%d cells (%d flip-flops), %.1f um2, %.2f%% of the function's %d cells, %.2f points of utilization" \
      $spare_cells $spare_flops $spare_area [expr {100.0 * $spare_cells / $cells}] $cells \
      [expr {100.0 * $spare_area / $core_area}]]
  puts "  hold cells and SLVT count the function's cells, without the spare cells"
  set hold_goal [dict get $target hold_area]
  verdict hold_cell_area [expr {$hold_area <= $hold_goal}] \
    [format "%.1f um2 (%d cells), limit %.1f um2 (%.2f%% of release 1.2's cell area of %.1f um2)" \
      $hold_area $hold_cells $hold_goal [expr {100.0 * $hold_area / [dict get $target release_cell_area]}] \
      [dict get $target release_cell_area]]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  verdict hold_buffer_area [expr {$hold_share < $hold_area_limit}] \
    [format "%.2f%% of cell area (%d cells, %.1f of %.1f um2), limit under %.1f%%" \
      $hold_share $hold_cells $hold_area $cell_area $hold_area_limit]
  set slvt_share [expr {100.0 * $slvt_cells / $cells}]
  verdict slvt_cells [expr {$slvt_share <= $slvt_limit}] \
    [format "%.2f%% of cells (%d of %d), limit %.1f%%" $slvt_share $slvt_cells $cells $slvt_limit]

  # UTILIZATION AND WHITE SPACE
  # Reported beside the starting target: the outline stays, so the area that the function's cells give
  # up becomes white space. Macros and partitions count as used; spare cells are given apart.
  set block_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set block_area [expr {$block_area + [master_area [$inst getMaster]]}]
    }
  }
  set used [expr {$cell_area + $block_area}]
  set release_used [expr {[dict get $target release_cell_area] + $block_area}]
  puts [format "  utilization of the function's cells and macros at %s: %.2f%% (%.1f um2 of %.1f), release 1.2 %.2f%% (%.1f um2 of cells)" \
    $stage [expr {100.0 * $used / $core_area}] $used $core_area [expr {100.0 * $release_used / $core_area}] \
    [dict get $target release_cell_area]]
  puts [format "  white space: %.1f um2 (%.2f%% of the core), of which spare cells take %.1f um2; cell area %+.1f um2 (%+.2f%%) against release 1.2" \
    [expr {$core_area - $used}] [expr {100.0 * ($core_area - $used) / $core_area}] $spare_area \
    [expr {$cell_area - [dict get $target release_cell_area]}] \
    [expr {100.0 * ($cell_area - [dict get $target release_cell_area]) / [dict get $target release_cell_area]}]]

  # STARTING UTILIZATION
  # Cells and macros of the floorplan, before taps, scan and repair, over the core.
  set goal [dict get $target utilization]
  if {$goal ne ""} {
    set floorplan $layout_dir/1_floorplan.def
    if {![file readable $floorplan]} {
      error "cannot read $floorplan"
    }
    set input [open $floorplan]
    set text [read $input]
    close $input
    set area 0.0
    set components 0
    set in_components 0
    foreach line [split $text "\n"] {
      if {[string match "COMPONENTS *" $line]} {
        set in_components 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          error "no master $master_name in the LEFs for $floorplan"
        }
        set area [expr {$area + [master_area $master]}]
        incr components
      }
    }
    if {$components == 0} {
      error "no components in $floorplan"
    }
    set utilization [expr {100.0 * $area / ([micron [$core dx]] * [micron [$core dy]])}]
    verdict starting_utilization [expr {abs($utilization - $goal) <= $utilization_tolerance}] \
      [format "%.2f%% at 1_floorplan (%d components), target %.1f%% within %.1f point" \
        $utilization $components $goal $utilization_tolerance]
  }

  # CHANNELS
  # The partitions stand in one row. Channels are the gaps between neighbours in the row, from the
  # west one to the tenant table, from the east one to the core edge, and above and below the row.
  if {[dict get $target channels]} {
    set row {}
    set west_edge [$core xMin]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] in $partition_masters} {
        lappend row [list [[$inst getBBox] xMin] $inst]
      } elseif {[$master getName] in $memory_masters} {
        set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}]
      }
    }
    if {[llength $row] == 0} {
      error "no partition instances in $layout_dir/$stage.def"
    }
    set row [lsort -integer -index 0 $row]
    set gaps {}
    set previous_name "tenant table"
    set previous_edge $west_edge
    foreach entry $row {
      set inst [lindex $entry 1]
      set box [$inst getBBox]
      lappend gaps "$previous_name to [$inst getName]" [micron [expr {[$box xMin] - $previous_edge}]]
      lappend gaps "north of [$inst getName]" [micron [expr {[$core yMax] - [$box yMax]}]]
      lappend gaps "south of [$inst getName]" [micron [expr {[$box yMin] - [$core yMin]}]]
      set previous_name [$inst getName]
      set previous_edge [$box xMax]
    }
    lappend gaps "$previous_name to the core edge" [micron [expr {[$core xMax] - $previous_edge}]]
    set widest ""
    set narrowest ""
    foreach {name width} $gaps {
      puts [format "  channel %-32s %7.2f um" $name $width]
      if {$widest eq "" || $width > [lindex $widest 1]} {
        set widest [list $name $width]
      }
      if {$narrowest eq "" || $width < [lindex $narrowest 1]} {
        set narrowest [list $name $width]
      }
    }
    verdict channels [expr {[lindex $widest 1] <= $channel_limit && [lindex $narrowest 1] >= 0.0}] \
      [format "widest %.2f um (%s), narrowest %.2f um (%s), limit %.1f um" [lindex $widest 1] [lindex $widest 0] \
        [lindex $narrowest 1] [lindex $narrowest 0] $channel_limit]
  }
  return $stage
}

# The level and layout folder come from CHECK_LEVEL and CHECK_LAYOUT_DIR, the verdict's name from CHECK_NAME.
set name $::env(CHECK_NAME)
if {[catch {check $::env(CHECK_LEVEL) $::env(CHECK_LAYOUT_DIR)} result]} {
  puts "CHECK $name: FAIL ($result)"
  exit 1
}
if {[llength $failures] > 0} {
  puts "CHECK $name: FAIL ([join $failures {, }] missed at $result)"
  exit 1
}
puts "CHECK $name: PASS"
exit 0
