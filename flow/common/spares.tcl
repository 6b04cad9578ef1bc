# SPARE CELLS
# Islands of spare cells for a later metal-only change, inserted after placement and before the clock
# tree. The standard-cell area is found by query: the core's rows, less the macros and partitions with
# their halos and less the hard placement blockages. Islands are chosen so that every point of that
# area has one within spare_radius (farthest-point cover, then a few steps towards the centre of the
# area that each island serves, kept only while the cover holds). A level's settings may name anchor
# points, which get an island first (the top: beside the south AXI4 pins).
#
# Each island is a mix of the kit cells that the netlists use most, two flip-flops of the design's own
# kind among them, about spare_share of the level's cells in all. Every input is tied low by a tie cell
# of the island and every output is left open. The flip-flops take no clock and join no scan chain. All
# are named spare_<island>_<cell>, placed, legalised and then fixed (FIRM, FIXED in the DEF). The gates and tie cells are kept
# from repair (dont_touch); the flip-flops are left free, since the tree builder stops on a
# dont_touch register.

set spare_gates {NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
  AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops_per_island 2
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12          ;# inputs a tie cell drives, at most
set spare_radius 38.0            ;# um, the cover before legalisation; the specification asks about 40
set spare_sample_step 2.0        ;# um, grid on which the standard-cell area is sampled
if {![info exists spare_share]} {
  set spare_share 0.015
}

proc spare_micron {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

# Boxes (in um) where no standard cell may stand: blocks with their halo, and hard placement blockages.
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo 0.0
    set halo_box [$inst getHalo]
    if {$halo_box ne "NULL"} {
      set halo [spare_micron [$halo_box xMin]]
    }
    lappend boxes [list [expr {[spare_micron [$box xMin]] - $halo}] [expr {[spare_micron [$box yMin]] - $halo}] \
      [expr {[spare_micron [$box xMax]] + $halo}] [expr {[spare_micron [$box yMax]] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [spare_micron [$box xMin]] [spare_micron [$box yMin]] [spare_micron [$box xMax]] \
      [spare_micron [$box yMax]]]
  }
  return $boxes
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Sample points (um) of the standard-cell area: along each row, every spare_sample_step.
proc spare_samples {} {
  global spare_sample_step
  set keepouts [spare_keepouts]
  set samples {}
  set last_y ""
  foreach row [lsort -command spare_row_order [[ord::get_db_block] getRows]] {
    set box [$row getBBox]
    set y [expr {([spare_micron [$box yMin]] + [spare_micron [$box yMax]]) / 2.0}]
    if {$last_y ne "" && $y - $last_y < $spare_sample_step} {
      continue
    }
    set last_y $y
    for {set x [expr {[spare_micron [$box xMin]] + $spare_sample_step / 2.0}]} {$x < [spare_micron [$box xMax]]} \
        {set x [expr {$x + $spare_sample_step}]} {
      if {![spare_inside $x $y $keepouts]} {
        lappend samples [list $x $y]
      }
    }
  }
  if {[llength $samples] == 0} {
    error "spare cells: no standard-cell area found"
  }
  return $samples
}

proc spare_row_order {a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  if {$ya != $yb} {
    return [expr {$ya < $yb ? -1 : 1}]
  }
  return [expr {[[$a getBBox] xMin] < [[$b getBBox] xMin] ? -1 : 1}]
}

# Distance from each sample to its nearest island, and that island's index.
proc spare_nearest {samples islands} {
  set result {}
  foreach sample $samples {
    lassign $sample x y
    set best ""
    set best_index -1
    set index 0
    foreach island $islands {
      lassign $island ix iy
      set distance [expr {hypot($x - $ix, $y - $iy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_index $index
      }
      incr index
    }
    lappend result [list $best $best_index]
  }
  return $result
}

proc spare_worst {nearest} {
  set worst 0.0
  foreach entry $nearest {
    set worst [expr {max($worst, [lindex $entry 0])}]
  }
  return $worst
}

proc spare_island_sites {samples anchors radius} {
  set islands {}
  foreach anchor $anchors {
    lappend islands [spare_snap $samples $anchor]
  }
  if {[llength $islands] == 0} {
    lappend islands [lindex $samples 0]
  }
  # Farthest-point cover.
  while {1} {
    set nearest [spare_nearest $samples $islands]
    set worst -1.0
    set worst_sample ""
    foreach sample $samples entry $nearest {
      if {[lindex $entry 0] > $worst} {
        set worst [lindex $entry 0]
        set worst_sample $sample
      }
    }
    if {$worst <= $radius} {
      break
    }
    lappend islands $worst_sample
  }
  # Each island but the anchors steps towards the centre of the samples it serves, while the cover holds.
  set anchored [llength $anchors]
  for {set step 0} {$step < 8} {incr step} {
    set nearest [spare_nearest $samples $islands]
    set sums {}
    foreach sample $samples entry $nearest {
      lassign $sample x y
      set index [lindex $entry 1]
      if {[dict exists $sums $index]} {
        lassign [dict get $sums $index] sx sy count
        dict set sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      } else {
        dict set sums $index [list $x $y 1]
      }
    }
    set moved {}
    set index 0
    foreach island $islands {
      if {$index >= $anchored && [dict exists $sums $index]} {
        lassign [dict get $sums $index] sx sy count
        lappend moved [spare_snap $samples [list [expr {$sx / $count}] [expr {$sy / $count}]]]
      } else {
        lappend moved $island
      }
      incr index
    }
    if {[spare_worst [spare_nearest $samples $moved]] > $radius} {
      break
    }
    set islands $moved
  }
  return $islands
}

# The sample nearest a point, so that an island always stands in the standard-cell area.
proc spare_snap {samples point} {
  lassign $point px py
  set best ""
  foreach sample $samples {
    lassign $sample x y
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $sample
    }
  }
  return $found
}

# Cells of the function: everything placed but blocks, fill, taps and end caps.
proc spare_function_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "CORE_*" [$master getType]] || [string match "ENDCAP*" [$master getType]]
        || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

proc spare_connect_tie {island_name tie_state_name iterm} {
  upvar $tie_state_name state
  global spare_tie spare_tie_fanout
  set block [ord::get_db_block]
  if {[dict get $state net] eq "" || [dict get $state loads] >= $spare_tie_fanout} {
    set index [dict get $state ties]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare_${island_name}_tie$index]
    set net [odb::dbNet_create $block spare_${island_name}_tie${index}_low]
    [$tie findITerm L] connect $net
    dict set state net $net
    dict set state loads 0
    dict set state ties [expr {$index + 1}]
    dict lappend state cells $tie
  }
  $iterm connect [dict get $state net]
  dict set state loads [expr {[dict get $state loads] + 1}]
}

# Centre (um) of the pins of the ports that match a pattern, for an anchor.
proc port_centre {pattern} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set sx [expr {$sx + [spare_micron [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sy [expr {$sy + [spare_micron [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare cells: no pin matches $pattern"
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc insert_spares {anchors} {
  global spare_gates spare_flop spare_flops_per_island spare_radius spare_share
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name [concat $spare_gates [list $spare_flop]] {
    if {[$db findMaster $name] eq "NULL"} {
      error "spare cells: no master $name"
    }
  }
  set function_cells [spare_function_cells]
  set samples [spare_samples]
  set sites [spare_island_sites $samples $anchors $spare_radius]
  set islands [llength $sites]
  set wanted [expr {int(ceil($spare_share * $function_cells))}]
  set gates_per_island [expr {max([llength $spare_gates], int(round(double($wanted) / $islands)) - $spare_flops_per_island)}]
  puts [format "spare cells: %d function cells, %d samples of the standard-cell area, %d islands, cover %.1f um" \
    $function_cells [llength $samples] $islands [spare_worst [spare_nearest $samples $sites]]]

  set created {}
  set flops {}
  set island 0
  foreach site $sites {
    lassign $site x y
    set island_name [format "i%02d" $island]
    set state [dict create net "" loads 0 ties 0 cells {}]
    set masters {}
    for {set i 0} {$i < $gates_per_island} {incr i} {
      lappend masters [lindex $spare_gates [expr {$i % [llength $spare_gates]}]]
    }
    for {set i 0} {$i < $spare_flops_per_island} {incr i} {
      lappend masters $spare_flop
    }
    set island_cells {}
    set index 0
    foreach master_name $masters {
      set master [$db findMaster $master_name]
      set kind [string tolower [lindex [split $master_name _] 0]]
      set inst [odb::dbInst_create $block $master spare_${island_name}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          spare_connect_tie $island_name state [$inst findITerm [$mterm getName]]
        }
      }
      if {$master_name eq $spare_flop} {
        lappend flops $inst
      }
      lappend island_cells $inst
      incr index
    }
    set island_cells [concat $island_cells [dict get $state cells]]
    set created [concat $created $island_cells]
    # The island's cells start at its site and the legaliser spreads them into the free sites around it.
    foreach inst $island_cells {
      $inst setLocation [spare_dbu $x] [spare_dbu $y]
      $inst setPlacementStatus PLACED
    }
    incr island
  }
  global_connect
  detailed_placement
  foreach inst $created {
    $inst setPlacementStatus FIRM
  }
  # Repair leaves the gates and tie cells alone; the flip-flops stay free for the tree builder.
  foreach inst $created {
    if {[lsearch -exact $flops $inst] < 0} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }

  # Cover after legalisation, from each island's cells' centre.
  set centres {}
  for {set i 0} {$i < $islands} {incr i} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match [format "spare_i%02d_*" $i] [$inst getName]]} {
        lassign [$inst getLocation] ix iy
        set sx [expr {$sx + [spare_micron $ix]}]
        set sy [expr {$sy + [spare_micron $iy]}]
        incr count
      }
    }
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set area 0.0
  foreach inst $created {
    set master [$inst getMaster]
    set area [expr {$area + [spare_micron [$master getWidth]] * [spare_micron [$master getHeight]]}]
  }
  puts [format "spare cells: %d cells (%d flip-flops) in %d islands, %.1f um2, %.2f%% of the function's %d cells; cover after legalisation %.1f um" \
    [llength $created] [llength $flops] $islands $area [expr {100.0 * [llength $created] / $function_cells}] \
    $function_cells [spare_worst [spare_nearest $samples $centres]]]
  return $created
}
