# TARGETS
set targets {
  lookup_bank {
    utilization 54.0
    sides {lane0_* north lane1_* north hit_* north clk north miss_* south fill_* south}
    clustered {lane0_* lane1_* hit_* miss_* fill_*}
    centred {clk}
    orientations {}
  }
  chunk_fill {
    utilization 52.0
    sides {chunk0_* north chunk1_* north result0_* north result1_* north tenant_* north inv_* north clk north
           mem_* south fill_* south miss0_* south miss1_* south miss2_* south miss3_* south}
    clustered {}
    centred {clk}
    orientations {}
  }
  route_lookup {
    utilization {}
    sides {req* north res* north mem_* south clk south rst_n south csr_* west scan_* east}
    clustered {}
    centred {clk req* res* mem_*}
    orientations {u_bank0 R0 u_bank1 R0 u_chunk_fill R0 u_bank2 MY u_bank3 MY}
  }
}
set utilization_tolerance 1.0
set chain_limit 300
set allowed_orientations {R0 MY}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc limits_value {file table key} {
  set section ""
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*\[+([^\]]+)\]+} $line -> name]} {
      set section $name
    } elseif {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      close $input
      return $value
    }
  }
  close $input
  error "no $key under \[$table\] in $file"
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# The next link of a chain from one net: an SI pin, a scan_out port or a partition pin, looked for
# through the buffers and inverters that repair may have put on the way.
proc scan_successor {net partitions} {
  set nets [list $net]
  set found ""
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$master getName] in $partitions && [$iterm isInputSignal]} {
        set found [list partition $inst]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match "scan_out*" [$port getName]]} {
        return [list [$port getName] ""]
      }
    }
  }
  if {$found ne ""} {
    return $found
  }
  return [list open ""]
}

proc scan_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc check {level layout_dir settings} {
  global targets utilization_tolerance chain_limit allowed_orientations
  if {![dict exists $targets $level]} {
    error "no targets for level $level"
  }
  set target [dict get $targets $level]
  foreach file [list $settings $layout_dir/1_floorplan.def $layout_dir/3_place.def signoff/$level.limits.toml] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $settings
  source flow/common/lefs.tcl
  read_def $layout_dir/3_place.def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # ROUTING LAYERS
  set limits signoff/$level.limits.toml
  set top_layer [limits_value $limits routing top_layer]
  set top_supply_layer [limits_value $limits routing top_supply_layer]
  verdict routing_layer [expr {$max_routing_layer eq $top_layer}] "settings route to $max_routing_layer, limit $top_layer"
  set highest_supply 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set highest_supply [expr {max($highest_supply, [layer_number [$layer getName]])}]
        }
      }
    }
  }
  verdict supply_layer [expr {"M$highest_supply" eq $top_supply_layer && $supply_pin_layer eq $top_supply_layer}] \
    "grid reaches M$highest_supply with pins on $supply_pin_layer, limit $top_supply_layer"
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"

  # STARTING UTILIZATION
  # Cells and macros of the floorplan, before taps, scan and repair, over the core.
  set goal [dict get $target utilization]
  if {$goal ne ""} {
    set input [open $layout_dir/1_floorplan.def]
    set text [read $input]
    close $input
    set area 0.0
    set in_components 0
    foreach line [split $text "\n"] {
      if {[string match "COMPONENTS *" $line]} {
        set in_components 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
      }
    }
    set utilization [expr {100.0 * $area / ([micron [$core dx]] * [micron [$core dy]])}]
    verdict utilization [expr {abs($utilization - $goal) <= $utilization_tolerance && abs(100.0 * $target_utilization - $goal) < 0.01}] \
      [format "%.1f%% at the floorplan, target %.1f%% within %.1f point, settings %.1f%%" $utilization $goal \
        $utilization_tolerance [expr {100.0 * $target_utilization}]]
  }

  # MACROS
  # Orientation R0 or MY, inside the core, and no cell within the keep-out.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set orientation_errors {}
  set outside {}
  set keep_out_errors {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni $allowed_orientations} {
      lappend orientation_errors "$name [$macro getOrient]"
    }
    if {[dict exists [dict get $target orientations] $name] && [$macro getOrient] ne [dict get [dict get $target orientations] $name]} {
      lappend orientation_errors "$name [$macro getOrient], plan [dict get [dict get $target orientations] $name]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside $name
    }
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        lappend keep_out_errors "[$inst getName] at $name"
      }
    }
  }
  verdict macro_orientation [expr {[llength $orientation_errors] == 0}] \
    "[llength $macros] macros, wrong: [lrange $orientation_errors 0 4]"
  verdict macro_inside_core [expr {[llength $outside] == 0}] "outside: [lrange $outside 0 4]"
  verdict macro_keep_out [expr {[llength $keep_out_errors] == 0 && $macro_halo >= 2.0}] \
    "halo $macro_halo um, [llength $keep_out_errors] cells inside [lrange $keep_out_errors 0 2]"

  # PIN SIDES
  set width [expr {[$die xMax] - [$die xMin]}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set side_errors {}
  set sides [dict get $target sides]
  set positions {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength $pins] == 0} {
      lappend side_errors "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
      north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    foreach {pattern want} $sides {
      if {[string match $pattern $name]} {
        if {$side ne $want} {
          lappend side_errors "$name $side, plan $want"
        }
        break
      }
    }
    dict set positions $name $x
  }
  verdict pin_sides [expr {[llength $side_errors] == 0}] \
    "[dict size $positions] pins, wrong: [llength $side_errors] [lrange $side_errors 0 4]"

  # Groups that the plan centres on their edge, and the bank's clusters on the side that faces chunk_fill.
  foreach pattern [dict get $target centred] {
    set sum 0.0
    set count 0
    dict for {name x} $positions {
      if {[string match $pattern $name]} {
        set sum [expr {$sum + $x}]
        incr count
      }
    }
    set offset [expr {$count ? abs($sum / $count - $middle) / $width : 1.0}]
    verdict "centred $pattern" [expr {$offset <= 0.1}] [format "%d pins, centre %.1f%% of the width off the middle" $count [expr {100.0 * $offset}]]
  }
  set wrong_half {}
  foreach pattern [dict get $target clustered] {
    dict for {name x} $positions {
      if {[string match $pattern $name] && $x < $middle} {
        lappend wrong_half $name
      }
    }
  }
  if {[llength [dict get $target clustered]] > 0} {
    verdict pin_clusters [expr {[llength $wrong_half] == 0}] "[llength $wrong_half] boundary pins in the west half [lrange $wrong_half 0 4]"
  }

  # SCAN CHAINS
  # Each chain runs from scan_in through SI and QN of its flops. A chain that enters a partition is
  # checked at that partition's own level.
  # Spare flip-flops (spare_*) take no clock and belong to no chain (specification, section Spare cells):
  # they are counted apart.
  set scan_flops 0
  set spare_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
        incr spare_flops
      }
    } elseif {[string match SDFH* $master_name]} {
      incr scan_flops
    } elseif {[string match DFF* $master_name]} {
      lappend plain_flops [$inst getName]
    }
  }
  set chains 0
  set longest 0
  set stitched 0
  set chain_errors {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ending ""
    while {$ending eq ""} {
      lassign [scan_successor $net $partition_masters] kind next
      if {$kind eq "flop"} {
        incr length
        if {$length > $scan_flops} {
          set ending loop
        } else {
          set net [[$next findITerm QN] getNet]
        }
      } else {
        set ending $kind
      }
    }
    if {$ending eq "partition" || ($length == 0 && $ending eq "open")} {
      continue
    }
    incr chains
    incr stitched $length
    set longest [expr {max($longest, $length)}]
    if {![string match scan_out* $ending]} {
      lappend chain_errors "scan_in\[$bit\] ends $ending after $length flops"
    }
  }
  set tied {}
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]] && [scan_tied [$bterm getNet]]} {
      lappend tied [$bterm getName]
    }
  }
  verdict scan_chain_count [expr {$chains == $scan_chains && [llength $tied] == 0}] \
    "$chains chains, settings $scan_chains, [llength $tied] scan outputs still tied [lrange $tied 0 2]"
  verdict scan_chain_length [expr {$longest <= $chain_limit && $scan_chain_limit <= $chain_limit && [llength $chain_errors] == 0}] \
    "longest $longest flops, limit $chain_limit, settings $scan_chain_limit [lrange $chain_errors 0 2]"
  verdict scan_coverage [expr {$stitched == $scan_flops && $scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$stitched of $scan_flops scan flops on chains, [llength $plain_flops] flops without scan [lrange $plain_flops 0 2], $spare_flops spare flops apart"
}

# The level, layout folder and settings file come from CHECK_LEVEL, CHECK_LAYOUT_DIR and CHECK_SETTINGS.
if {[catch {check $::env(CHECK_LEVEL) $::env(CHECK_LAYOUT_DIR) $::env(CHECK_SETTINGS)} message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}
if {$failures > 0} {
  puts "check_floorplan $::env(CHECK_LEVEL): $failures failed"
  exit 1
}
puts "check_floorplan $::env(CHECK_LEVEL): all passed"
exit 0
