source flow/common/setup.tcl
source flow/$level/route_settings.tcl
source flow/common/report.tcl
source flow/common/timing.tcl

# STATUS.MEM_ERROR IN METAL AND VIA LAYERS
# Release 1.2 builds the flag from spare cells of release 1.1's routed top, whose hashes the stage
# before this one has checked. No cell is added, moved, resized or removed: spare inputs leave their
# tie cells for the design's nets, spare outputs get nets of their own, and only the changed nets are
# routed again. The logic is that of the register file and top module of release 1.2:
#   mem_error_clear <= inv_start || !rst_top_q        (west column, island i01)
#   mem_error_set   <= rst_top_q && rvalid && rready && rresp != OKAY   (south, islands i19 and i00)
#   mem_error       <= mem_error_set || (mem_error && !mem_error_clear) (south, island i00)
#   STATUS bit 3    =  status select && mem_error     (west, island i01, into response_data[3])
# SDFHx1 has QN only, so the clear and the flag cross the south channel as QN and are turned by the
# repeaters on their way.
load_stage 6_final
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PLACEMENT BEFORE
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $record]
}
set placement_before [placement_record]

# QUERIES
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $found
}

proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} {
    error "ECO: no net $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from an instance to the nearest cell on a net.
proc distance_to_net {inst net} {
  global dbu
  lassign [centre $inst] x y
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] nx ny
    set best [expr {min($best, abs($nx - $x) + abs($ny - $y))}]
  }
  return [expr {$best / double($dbu)}]
}

# The port's own buffer: an input's buffer output, or an output's buffer input, which the partition drives.
proc port_buffer_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "ECO: port $port has [llength $iterms] cells on its net, expected its buffer alone"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "ECO: port $port is not buffered"
  }
  return [pin_net [$buffer getName] [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]
}

# Nets that carry a register's output through buffers, delay cells and inverters, each with its polarity against the
# register's value (the flop's QN is inverted).
proc register_copies {flop} {
  set copies {}
  set todo [list [pin_net $flop QN] 1]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net inverted]
    dict set copies [$net getName] $inverted
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master -> kind]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend todo $next [expr {$kind eq "INV" ? 1 - $inverted : $inverted}]
        }
      }
    }
  }
  return $copies
}

# The copy of a register's value, true or inverted, nearest an instance.
proc nearest_copy {flop inst_name inverted} {
  set best ""
  set best_distance 1e12
  dict for {name polarity} [register_copies $flop] {
    if {$polarity != $inverted} {
      continue
    }
    set distance [distance_to_net [inst $inst_name] [net $name]]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  puts [format "ECO: %s (%s of %s) is %.1f um from %s" $best [expr {$inverted ? "inverse" : "copy"}] $flop \
    $best_distance $inst_name]
  return [net $best]
}

# Leaf nets of the clk tree: nets that clock registers, driven by a buffer whose chain reaches the clk
# port through buffers alone, so never behind a clock gate.
proc from_clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc nearest_leaf {inst_name} {
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        set clocks_registers 1
        break
      }
    }
    if {!$clocks_registers} {
      continue
    }
    set distance [distance_to_net [inst $inst_name] $net]
    if {$distance < $best_distance && [from_clock_port $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf net of clk found for $inst_name"
  }
  puts [format "ECO: %s/CLK joins %s, %.1f um away" $inst_name [$best getName] $best_distance]
  return $best
}

# CONNECTIONS
set touched {}
# Spare gates and their tie nets are kept from repair (dont_touch), which also bars a change of their
# connections, so the flag is lifted for the connection and set again.
proc connect {inst_name pin net} {
  global touched
  set instance [inst $inst_name]
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set iterm [$instance findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    if {[$old getName] ne [$net getName]} {
      lappend touched [$old getName]
    }
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $instance setDoNotTouch $kept
  lappend touched [$net getName]
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend touched $name
  return $net
}

# NETS OF THE BASE LAYOUT
# Synthesis merged inv_start with the invalidate control's idle test, so the register file's strobe
# is rebuilt from the two terms that the merged gate ORs (the equivalence check proves it). STATUS's
# select exists only as its inverse, the OR of the two terms below.
set start_terms {_05910_ _05916_}
set status_select_terms {_06184_ _05902_}
set response_bit {u_register_file.response_data\[3\]$_SDFF_PP0_}
set response_next [pin_net $response_bit D]
set rst_flop {u_reset_tree.rst_top_q$_DFF_P_}
set rvalid [port_buffer_net mem_rvalid]
set rready [port_buffer_net mem_rready]
set rresp0 [port_buffer_net {mem_rresp[0]}]
set rresp1 [port_buffer_net {mem_rresp[1]}]

# ISLANDS
# The set term uses the island beside the read channel's input buffers (i19), and both flip-flops and
# the flag's loop the island that stands first by the AXI4 pins (i00). Each crossing is repeated about
# every 60 um, at every island of the south channel and the west column, by the islands' buffers and
# their OA21x2, each used as a buffer with A2 left on its tie. The clear starts 76 ps later than the
# flag's leaf at ss and gets the buffers of the three islands nearest the flag. One inverter on each
# crossing, where its wire is shortest, turns QN to the polarity that the far end takes.
set west spare_i01
set south spare_i00
set beat_island spare_i19
set clear_repeaters {spare_i01_bufx2_3 spare_i20_invx1_2 spare_i10_oa21x2_5 spare_i21_oa21x2_5
  spare_i05_oa21x2_5 spare_i15_bufx2_3 spare_i07_bufx2_3 spare_i16_bufx2_3}
set flag_repeaters {spare_i16_oa21x2_5 spare_i07_oa21x2_5 spare_i15_oa21x2_5 spare_i05_bufx2_3 spare_i21_bufx2_3
  spare_i10_invx1_2 spare_i20_bufx2_3}

proc repeat {name first repeaters} {
  set previous $first
  set index 0
  foreach repeater $repeaters {
    set next [new_net ${name}_[incr index]]
    if {[string match *oa21* $repeater]} {
      connect $repeater A1 $previous
      connect $repeater B $previous
    } else {
      connect $repeater A $previous
    }
    connect $repeater Y $next
    set previous $next
  }
  return $previous
}

# CLEAR STROBE, WEST
set no_clear [new_net mem_error_no_clear]
set clear_next [new_net mem_error_clear_next]
set clear_n [new_net mem_error_clear_n]
connect ${west}_oa21x2_5 A1 [net [lindex $start_terms 0]]
connect ${west}_oa21x2_5 A2 [net [lindex $start_terms 1]]
connect ${west}_oa21x2_5 B [nearest_copy $rst_flop ${west}_oa21x2_5 0]
connect ${west}_oa21x2_5 Y $no_clear
connect ${west}_invx1_2 A $no_clear
connect ${west}_invx1_2 Y $clear_next
connect ${west}_sdfhx1_7 D $clear_next
connect ${west}_sdfhx1_7 CLK [nearest_leaf ${west}_sdfhx1_7]
connect ${west}_sdfhx1_7 QN $clear_n

# SET TERM, SOUTH
# The core reset reaches the south channel late, through its buffer tree, so it joins the term last,
# beside the flop. The read channel's inputs reach the flop from 0 ps outside, and its leaf is later
# than the mean that the input budget counts from: the gates and the wire from the read channel's
# island pad its hold.
set error_valid [new_net mem_error_beat_valid]
set beat_n [new_net mem_error_beat_n]
set beat [new_net mem_error_beat]
set beat_padded [new_net mem_error_beat_repeated]
set set_next [new_net mem_error_set_next]
set set_n [new_net mem_error_set_n]
connect ${beat_island}_oa21x2_5 A1 $rresp0
connect ${beat_island}_oa21x2_5 A2 $rresp1
connect ${beat_island}_oa21x2_5 B $rvalid
connect ${beat_island}_oa21x2_5 Y $error_valid
connect ${beat_island}_nand2xp5_0 A $error_valid
connect ${beat_island}_nand2xp5_0 B $rready
connect ${beat_island}_nand2xp5_0 Y $beat_n
connect ${beat_island}_invx1_2 A $beat_n
connect ${beat_island}_invx1_2 Y $beat
connect ${beat_island}_bufx2_3 A $beat
connect ${beat_island}_bufx2_3 Y $beat_padded
connect ${south}_ao21x1_4 A1 $beat_padded
connect ${south}_ao21x1_4 A2 [nearest_copy $rst_flop ${south}_ao21x1_4 0]
connect ${south}_ao21x1_4 Y $set_next
connect ${south}_sdfhx1_7 D $set_next
connect ${south}_sdfhx1_7 CLK [nearest_leaf ${south}_sdfhx1_7]
connect ${south}_sdfhx1_7 QN $set_n

# CLEAR ACROSS THE SOUTH CHANNEL
set clear [repeat mem_error_clear $clear_n $clear_repeaters]

# FLAG, SOUTH
# next = !((mem_error_n || clear) && set_n)
set flag_n [new_net mem_error_n]
set flag_buffered_n [new_net mem_error_buffered_n]
set hold_n [new_net mem_error_hold_n]
set flag_next [new_net mem_error_next]
connect ${south}_sdfhx1_8 QN $flag_n
connect ${south}_bufx2_3 A $flag_n
connect ${south}_bufx2_3 Y $flag_buffered_n
connect ${south}_oa21x2_5 A1 $flag_buffered_n
connect ${south}_oa21x2_5 A2 $clear
connect ${south}_oa21x2_5 B $set_n
connect ${south}_oa21x2_5 Y $hold_n
connect ${south}_invx1_2 A $hold_n
connect ${south}_invx1_2 Y $flag_next
connect ${south}_sdfhx1_8 D $flag_next
connect ${south}_sdfhx1_8 CLK [nearest_leaf ${south}_sdfhx1_8]

# FLAG ACROSS THE SOUTH CHANNEL
set flag [repeat mem_error_flag $flag_buffered_n $flag_repeaters]

# STATUS BIT 3, WEST
set status_select [new_net mem_error_status_select]
set response_with_flag [new_net mem_error_response_next]
connect ${west}_nor2xp33_1 A [net [lindex $status_select_terms 0]]
connect ${west}_nor2xp33_1 B [net [lindex $status_select_terms 1]]
connect ${west}_nor2xp33_1 Y $status_select
connect ${west}_ao21x1_4 A1 $status_select
connect ${west}_ao21x1_4 A2 $flag
connect ${west}_ao21x1_4 B $response_next
connect ${west}_ao21x1_4 Y $response_with_flag
connect $response_bit D $response_with_flag

# PLACEMENT AFTER
# The stage stops if any cell was added, removed, moved, resized, turned or unfixed.
set placement_after [placement_record]
if {$placement_after ne $placement_before} {
  set changed 0
  foreach before $placement_before after $placement_after {
    if {$before ne $after} {
      puts "ECO: placement changed: $before -> $after"
      if {[incr changed] > 20} {
        break
      }
    }
  }
  error "ECO: the placement changed"
}

# ROUTING
# The changed nets lose their wires and are routed again with the top's layer rules. The router may
# also move the wires of neighbouring nets, never a cell.
set touched [lsort -unique $touched]
puts "ECO: [llength $touched] nets to route: $touched"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
foreach name $touched {
  set wire [[net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/7_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -or_seed 1 -verbose 1

if {[placement_record] ne $placement_before} {
  error "ECO: routing changed the placement"
}
detailed_route -check_only -output_drc $layout_dir/7_eco_check.rpt

save_stage 7_eco
write_verilog $layout_dir/7_eco.v
load_tree_constraints
load_routed_parasitics $layout_dir/7_eco.spef
report_timed_stage 7_eco

# PATHS OF THE CHANGE
set report [open $layout_dir/7_eco.mem_error.rpt w]
foreach corner {ss ff} {
  foreach {kind delay} {setup max hold min} {
    foreach endpoint [list ${south}_sdfhx1_7/D ${south}_sdfhx1_8/D ${west}_sdfhx1_7/D $response_bit/D] {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $endpoint]] 0]
      puts $report [format "%-4s %-5s %-50s %8.1f ps from %s" $corner $kind $endpoint [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $report
