source flow/common/setup.tcl
source flow/$level/route_settings.tcl
source flow/common/report.tcl
source flow/common/timing.tcl

# ECO ON THE ROUTED DATABASE
# Hold repair pads a path on the global routes' view of the clock tree, which reads the tree's far leaves
# later than extraction does, and pads each stage again on top of the last. A path that it padded so can
# then miss setup on the routed layout while its hold has tens of ps to spare. This stage takes hold
# cells out of each path that misses the level's setup margin at ss, the slowest first, where every
# path through the cell keeps the routed hold margin at ff and at ss. Timing repair then takes what is
# left, hold repair restores the margin, and the changed nets are routed again. A level with no
# path under the margin passes through unchanged.
load_stage 5_route
load_tree_constraints
load_routed_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
# Hold cells come out of paths under the trim margin, which may be wider than the setup margin that
# timing repair then aims at, since taking a cell out only where hold keeps its margin costs nothing.
if {![info exists eco_trim_margin]} {
  set eco_trim_margin $eco_setup_margin
}
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 10                 ;# percent of the slew and load limits
}
set block [ord::get_db_block]

proc setup_misses {margin} {
  find_timing_paths -path_delay max -corner ss -slack_max $margin -group_path_count 1000 -endpoint_path_count 1
}

# The worst hold slack through a pin at a corner, and the delay that the cell driving it adds there.
proc hold_through {pin corner} {
  set ends [find_timing_paths -path_delay min -corner $corner -through $pin]
  if {[llength $ends] == 0} {
    return [list 1e9 0]
  }
  set end [lindex $ends 0]
  set previous ""
  set delay 0
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq [get_full_name $pin]} {
      set delay [expr {[get_property $point arrival] - $previous}]
      break
    }
    set previous [get_property $point arrival]
  }
  return [list [get_property $end slack] $delay]
}

proc is_hold_cell {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match hold* $inst_name]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# ELECTRICAL LIMITS OF SCAN_EN
# Case analysis holds scan_en constant in the flow's SDC, and the router then reads its tree's slews as
# if nothing switched there. Sign-off checks slew and load on that tree in both modes: on run 15 it
# read 0.377 ns at a buffer input where the router read 0.209 ns. The tree is judged and repaired
# with the case analysis lifted.
proc electrical_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# HOLD CELLS BEHIND PARTITION OUTPUTS
# A partition's output that leaves at the die's pins gives the top only a port buffer and its wire, and
# the partition's outside share bounds them. Hold repair keeps slack in hand at ends that already meet
# its margin, so it can pad these ends with a delay cell that the die's pin does not need but the
# partition's share pays for. The hold cells on such paths are listed here, and so is a port buffer
# that hold repair sized up to a delay cell.
proc partition_output_cells {} {
  global partition_masters block
  set found {}
  foreach port [all_outputs] {
    foreach end [find_timing_paths -path_delay max -corner ss -to $port] {
      set behind_partition 0
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[[[$pin instance] cell] name] in $partition_masters && [get_property $pin direction] eq "output"} {
          set behind_partition 1
        } elseif {$behind_partition && [regexp {^(.*)/Y$} $name -> inst_name]} {
          if {[is_hold_cell $inst_name]} {
            dict set found $inst_name [list $port remove]
          } elseif {[string match output* $inst_name] &&
                    [string match HB* [[[$block findInst $inst_name] getMaster] getName]]} {
            dict set found $inst_name [list $port resize]
          }
        }
      }
    }
  }
  return $found
}

set misses [setup_misses $eco_trim_margin]
puts "ECO: [llength $misses] endpoints under $eco_trim_margin ps of setup at ss"
set electrical [electrical_misses]
puts "ECO: $electrical slew and load violations with scan_en switching"
set port_cells [expr {[llength $partition_masters] > 0 ? [partition_output_cells] : {}}]
puts "ECO: [dict size $port_cells] hold cells between partition outputs and the die's pins"
set removed {}
set touched_nets {}
proc take_out {inst_name} {
  global block removed touched_nets
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
  remove_buffers $inst_name
  lappend removed $inst_name
}

if {[llength $misses] > 0 || $electrical > 0 || [dict size $port_cells] > 0} {
  global_route -start_incremental

  # Each one comes out where every path through it keeps the routed hold margin at ff and at ss. The
  # port's net is then kept from the hold repair below.
  set held_nets {}
  set port_buffer_cell BUFx2_ASAP7_75t_R   ;# as placement buffers the ports
  dict for {inst_name change} $port_cells {
    lassign $change port action
    set output [get_pins $inst_name/Y]
    lassign [hold_through $output ff] hold_ff delay_ff
    lassign [hold_through $output ss] hold_ss delay_ss

    # A port buffer goes back to the port buffers' size, and is kept as it was if hold then drops under
    # the margin.
    if {$action eq "resize"} {
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      replace_cell [get_cells $inst_name] [get_lib_cells $port_buffer_cell]
      set resized_ff [lindex [hold_through $output ff] 0]
      set resized_ss [lindex [hold_through $output ss] 0]
      if {$resized_ff < $routed_hold_margin || $resized_ss < $routed_hold_margin} {
        replace_cell [get_cells $inst_name] [get_lib_cells $master]
        puts [format "ECO: %s kept as %s ahead of %s (hold %.1f ps at ff as %s)" $inst_name $master \
          [get_full_name $port] $resized_ff $port_buffer_cell]
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend touched_nets [$net getName]
        }
      }
      set port_net [[$block findBTerm [get_full_name $port]] getNet]
      $port_net setDoNotTouch 1
      lappend held_nets $port_net
      puts [format "ECO: %s from %s to %s ahead of %s (hold %.1f ps at ff and %.1f at ss, then %.1f and %.1f)" \
        $inst_name $master $port_buffer_cell [get_full_name $port] $hold_ff $hold_ss $resized_ff $resized_ss]
      continue
    }

    if {$hold_ff - $delay_ff < $routed_hold_margin || $hold_ss - $delay_ss < $routed_hold_margin} {
      puts [format "ECO: %s kept ahead of %s (hold %.1f ps at ff, the cell gives %.1f)" $inst_name \
        [get_full_name $port] $hold_ff $delay_ff]
      continue
    }
    take_out $inst_name
    set port_net [[$block findBTerm [get_full_name $port]] getNet]
    $port_net setDoNotTouch 1
    lappend held_nets $port_net
    puts [format "ECO: %s out of the path to %s (hold %.1f ps at ff and %.1f at ss before, the cell gave %.1f and %.1f)" \
      $inst_name [get_full_name $port] $hold_ff $hold_ss $delay_ff $delay_ss]
  }

  # Each path is found again before it is read, because a cell taken out for an earlier endpoint
  # may have lain on it.
  set endpoint_pins [lmap end $misses {get_property $end endpoint}]
  foreach endpoint_pin $endpoint_pins {
    set endpoint [get_full_name $endpoint_pin]
    set end [lindex [find_timing_paths -path_delay max -corner ss -to $endpoint_pin] 0]
    # Hold cells on the worst setup path, the slowest first
    set candidates {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set arrival [get_property $point arrival]
      if {[regexp {^(.*)/Y$} $name -> inst_name] && [is_hold_cell $inst_name] && $inst_name ni $removed} {
        lappend candidates [list $inst_name [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate inst_name setup_delay
      set slack [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $endpoint_pin] 0] slack]
      if {$slack >= $eco_trim_margin} {
        break
      }
      set output [get_pins $inst_name/Y]
      lassign [hold_through $output ff] hold_ff delay_ff
      lassign [hold_through $output ss] hold_ss delay_ss
      if {$hold_ff - $delay_ff < $routed_hold_margin || $hold_ss - $delay_ss < $routed_hold_margin} {
        continue
      }
      take_out $inst_name
      puts [format "ECO: %s out of the path to %s (%.1f ps at ss; hold %.1f ps at ff and %.1f at ss before)" \
        $inst_name $endpoint $setup_delay $hold_ff $hold_ss]
    }
  }

  # What trimming left is repaired as usual, and hold is restored to the routed margin.
  set left [setup_misses $eco_setup_margin]
  if {[llength $left] > 0 && $eco_setup_margin > 0} {
    puts "ECO: [llength $left] endpoints still under the margin, repaired"
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
  }
  # The nets routed again read slower than their estimates here: on run 24's top, a scan_en buffer that
  # repair placed 103 um from its flip-flop read 0.333 ns at SS after routing against the limit of 0.32.
  if {$electrical > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    puts "ECO: [electrical_misses] slew and load violations left"
  }
  if {[worst_slack -min -corner ff] < $routed_hold_margin || [worst_slack -min -corner ss] < $routed_hold_margin} {
    repair_hold $routed_hold_margin
  }
  foreach port_net $held_nets {
    $port_net setDoNotTouch 0
  }
  detailed_placement

  # The nets that a removed cell joined are routed again in full.
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/5_2_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -or_seed 1 -verbose 1
}
puts "ECO: [llength $removed] hold cells taken out"

save_stage 5_2_eco
load_routed_parasitics
puts "ECO: [electrical_misses] slew and load violations with scan_en switching after routing"
report_timed_stage 5_2_eco
