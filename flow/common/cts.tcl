source flow/common/setup.tcl
source flow/$level/route_settings.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/common/timing.tcl

load_stage 3_place
load_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would get a macro tree of their own, balanced apart from the
# registers. Each SRAM's clock enters through its own clock gate (the SRAM wrapper's): that gate's clock
# pin comes off the clock port's net here and is hung on the register tree below, with the gate moved
# to the SRAM's clock pin. An SRAM without a gate of its own is hung by its own clock pin.
set block [ord::get_db_block]
set sram_pins {}
set sram_of {}
foreach master $memory_masters {
  foreach name [instances_of $master] {
    set iterm [[$block findInst $name] findITerm clk]
    set entry $iterm
    foreach driver_iterm [[$iterm getNet] getITerms] {
      if {[$driver_iterm isOutputSignal] && [string match ICG* [[[$driver_iterm getInst] getMaster] getName]]} {
        set entry [[$driver_iterm getInst] findITerm CLK]
      }
    }
    if {[dict exists $sram_of $entry] || [llength [[$entry getNet] getBTerms]] == 0} {
      continue
    }
    dict set sram_of $entry $name
    lappend sram_pins $entry
    $entry disconnect
  }
}

# PARTITION PIN BUFFERS
# Each partition's clock pin is driven by a buffer of one kind, partition_pin_buffer, placed at the pin
# before the tree is built, so that the tree builder balances the partition with that buffer's delay
# and the partition's own insertion behind it. The partition is signed off alone with that cell as the
# driving cell of its clk port.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach master $partition_masters {
  foreach name [instances_of $master] {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    insert_buffer -buffer_cell $partition_pin_buffer -load_pins [get_pins $name/clk] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name partition_pin -net_name partition_pin
    # Delay buffers of its own drive the pin's buffer (see below), and the tree counts them too.
    set load [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
    for {set stage 0} {$stage < $partition_own_stages} {incr stage} {
      set load [get_pins [get_full_name [get_cells -of_objects $load]]/A]
      set added [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $load \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name partition_clock -net_name partition_clock]
      set load [get_pins [get_full_name $added]/Y]
    }
  }
}
if {[llength $partition_masters] > 0} {
  detailed_placement
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_skew_limit \
  -apply_ndr half
# The tree's long nets are repaired before the SRAMs are hung on it, so that the arrivals that place
# each SRAM's feed are those of the repaired tree.
repair_clock_nets

# SRAMS ON THE TREE
# Each SRAM gets a clock buffer of its own at its pin (after its gate, where it has one), fed from the
# net one level above the ungated leaf nearest to it. The SRAMs stand at the edge, away from the registers, and on a leaf their
# wire and pin would slow every register of that leaf.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
    lappend leaves [list [[$driver findITerm A] getNet] {*}[$driver getLocation]]
  }
}
if {[llength $leaves] == 0 && [llength $sram_pins] > 0} {
  error "no ungated leaf of the clock tree for the SRAMs"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffers {}
foreach iterm $sram_pins {
  set name [dict get $sram_of $iterm]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  set gate [$iterm getInst]
  if {$gate ne [$block findInst $name]} {
    # A gated SRAM: its gate takes the feed's place, and a clock buffer after the gate drives the wire
    # to the SRAM's pin (or the pins of the SRAMs that share the gate). Both go to the SRAM's clock pin,
    # where detailed placement finds them sites; the SRAM pins face channels without rows, so the gate
    # alone would drive that wire.
    $gate setLocation $x $y
    set loads {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location $location \
      -buffer_name sram_gated_clock -net_name sram_gated_clock
    dict set sram_buffers $name $iterm
  } else {
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/clk] -location $location \
      -buffer_name sram_clock -net_name sram_clock]
    dict set sram_buffers $name [[$block findInst [get_full_name $buffer]] findITerm A]
  }
}
detailed_placement

# An SRAM far from the rows still comes late through its wire. Its buffer then moves up the tree a
# level at a time while the SRAM lies later than the registers' mean arrival at ss.
estimate_parasitics -placement
lassign [register_clock_pins] register_pins
lassign [arrival_summary $register_pins ss] count least register_mean most
dict for {name input} $sram_buffers {
  while {1} {
    set arrival [clock_arrival [get_pins $name/clk] ss]
    set feed [clock_driver [$input getNet]]
    puts [format "SRAM clock %s/clk at %.1f ps from %s, registers' mean %.1f ps" $name $arrival \
      [[$input getNet] getName] $register_mean]
    if {$arrival <= $register_mean + $sram_clock_lateness || $feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
      break
    }
    set higher [[$feed findITerm A] getNet]
    $input disconnect
    $input connect $higher
    estimate_parasitics -placement
  }
}

# An SRAM that a leaf near the root reaches well ahead of the registers widens the skew of its level.
# Where the level's settings give sram_clock_earliness, buffers at its pin delay it until it lies no
# more than that ahead of the registers' mean at ss, a buffer at a time, up to sram_clock_buffers.
if {[info exists sram_clock_earliness]} {
  dict for {name input} $sram_buffers {
    set clock_pin [get_pins $name/clk]
    set arrival [clock_arrival $clock_pin ss]
    set target [expr {$register_mean - $sram_clock_earliness}]
    for {set added 0} {$added < $sram_clock_buffers && $arrival < $target} {incr added} {
      insert_buffer -buffer_cell $partition_clock_buffer -load_pins $clock_pin -buffer_name sram_clock_delay \
        -net_name sram_clock_delay
      detailed_placement
      estimate_parasitics -placement
      set arrival [clock_arrival $clock_pin ss]
    }
    puts [format "SRAM clock %s/clk at %.1f ps after %d delay buffers, registers' mean %.1f ps" $name $arrival \
      $added $register_mean]
  }
}

# LATE GATED BRANCHES
# The tree builder hangs a clock gate on a leaf and builds the gate's own subtree below it, so a gate
# with many sinks clocks them the depth of that subtree after the registers' mean: in release 1.3's
# first top layout the north port's payload gate clocked its registers 46 ps after the mean (518 against
# 472 ps at ss after routing), and their paths to the far bank missed setup by 33 ps. Where the level's
# settings give gate_clock_lateness, each gate with at least gate_clock_sinks registers below it whose
# mean arrival lies more than that after the registers' mean has its clock input moved up the tree a
# level at a time, while that brings its registers nearer the mean; a tree buffer left without loads
# goes. Gates feeding SRAMs are the SRAM step's.
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [get_pins [[$iterm getInst] getName]/CLK]
      } elseif {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Mean clk arrival at ss of a list of clock pins, or "" where one of them is not clocked by clk (csr_clk).
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin ss]
    if {$arrival eq ""} {
      return ""
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[info exists gate_clock_lateness]} {
  estimate_parasitics -placement
  lassign [register_clock_pins] register_pins
  lassign [arrival_summary $register_pins ss] count least register_mean most
  set sram_gates {}
  dict for {entry name} $sram_of {
    lappend sram_gates [[$entry getInst] getName]
  }
  # Tree buffers that a move leaves without loads are destroyed, so the gates are listed first.
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gates} {
      lappend gates [$inst getName]
    }
  }
  foreach gate_name $gates {
    set gate [$block findInst $gate_name]
    set sinks [gated_registers $gate]
    if {[llength $sinks] < $gate_clock_sinks} {
      continue
    }
    set input [$gate findITerm CLK]
    set mean [mean_arrival $sinks]
    if {$mean eq ""} {
      continue
    }
    set start $mean
    set moves 0
    while {$mean > $register_mean + $gate_clock_lateness} {
      set lower [$input getNet]
      set feed [clock_driver $lower]
      if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
        break
      }
      $input disconnect
      $input connect [[$feed findITerm A] getNet]
      estimate_parasitics -placement
      set moved [mean_arrival $sinks]
      if {abs($moved - $register_mean) >= abs($mean - $register_mean)} {
        $input disconnect
        $input connect $lower
        estimate_parasitics -placement
        break
      }
      if {[llength [$lower getITerms]] == 1 && [llength [$lower getBTerms]] == 0} {
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $lower
        estimate_parasitics -placement
        set moved [mean_arrival $sinks]
      }
      set mean $moved
      incr moves
    }
    if {$moves > 0} {
      puts [format "clock gate %s: %d registers at %.1f ps, moved up %d levels to %.1f ps, registers' mean %.1f ps" \
        [$gate getName] [llength $sinks] $start $moves $mean $register_mean]
    }
  }
}

# A pin buffer's own driver: a delay buffer whose output net has no load but the pin buffer.
proc own_driver {pin_buffer} {
  set net [[$pin_buffer findITerm A] getNet]
  set driver [clock_driver $net]
  return [expr {$driver ne "" && [string match partition_clock* [$driver getName]] &&
    [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
}

# The first of the delay buffers that drive a pin buffer, each only the next.
proc chain_head {pin_buffer} {
  set head $pin_buffer
  while {[own_driver $head]} {
    set head [clock_driver [[$head findITerm A] getNet]]
  }
  return $head
}

# Least and largest transition at a pin at a corner, rising and falling, in ps.
proc edge_transition {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_least rise_largest fall_least fall_largest]} {
    error "no transition at [get_full_name $pin]: $text"
  }
  return [list [expr {min($rise_least, $fall_least)}] [expr {max($rise_largest, $fall_largest)}]]
}

# The bounds of the clk transition, {ss {low high} ff {low high}}, that a partition's func SDC gives
# its driving cell.
proc clk_transition_bounds {master} {
  set input [open constraints/${master}_func.sdc]
  set text [read $input]
  close $input
  if {![regexp -line {^set clk_input_transition_bounds \{slow \{([0-9.]+) ([0-9.]+)\} fast \{([0-9.]+) ([0-9.]+)\}\}} \
      $text -> slow_low slow_high fast_low fast_high]} {
    error "constraints/${master}_func.sdc gives no clk transition bounds"
  }
  return [list ss [list $slow_low $slow_high] ff [list $fast_low $fast_high]]
}

# Whether the transition at a pin buffer's input lies within the bounds at both corners, with a margin
# of half a picosecond at ss and 0.3 ps at ff for what routing changes (run 19 read the routed edge
# within 0.3 ps of the placed estimate, when both edges count).
proc edge_within {pin bounds} {
  foreach {corner margin} {ss 0.5 ff 0.3} {
    lassign [dict get $bounds $corner] low high
    lassign [edge_transition $pin $corner] least largest
    if {$least < $low + $margin || $largest > $high - $margin} {
      return 0
    }
  }
  return 1
}

# PARTITION CLOCK PINS
# The tree balances a partition by the latest insertion in its timing view, which puts its port
# registers ahead of this level's. Buffers ahead of the pin's buffer delay it until the pin arrival plus
# the partition's own mean insertion to its port registers meets this level's register mean at ss, or
# that plus the offset that the level's settings give the partition. A buffer that overshoots is first
# tried in each trim cell, and is taken out only if none brings the pin nearer its target.
foreach master $partition_masters {
  set input [open build/$master/views/${master}_ss.clock]
  set port_insertion ""
  foreach line [split [read $input] "\n"] {
    lassign [split $line "\t"] corner group count least mean most
    if {$corner eq "ss" && $group eq "port_registers"} {
      set port_insertion $mean
    }
  }
  close $input
  dict set partition_insertion $master $port_insertion
}
if {[llength $partition_masters] > 0} {
  # The tree builder may have sized a pin's buffer, or taken it into a tree of its own: it is set back
  # to partition_pin_buffer, or inserted again at the pin, and once the pin is timed it is kept from
  # every later repair.
  foreach master $partition_masters {
    foreach name [instances_of $master] {
      set pin_buffer [clock_driver [[[$block findInst $name] findITerm clk] getNet]]
      if {$pin_buffer eq "" || ![string match partition_pin* [$pin_buffer getName]]} {
        puts "partition clock $name/clk: the tree took the pin's buffer, which is inserted again"
        lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
        insert_buffer -buffer_cell $partition_pin_buffer -load_pins [get_pins $name/clk] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name partition_pin -net_name partition_pin
        set pin_buffer [clock_driver [[[$block findInst $name] findITerm clk] getNet]]
      }
      if {[[$pin_buffer getMaster] getName] ne $partition_pin_buffer} {
        puts "partition clock $name/clk: the tree sized the pin's buffer to [[$pin_buffer getMaster] getName], set back"
        replace_cell [get_cells [$pin_buffer getName]] [get_lib_cells $partition_pin_buffer]
      }
    }
  }
  detailed_placement

  # Each pin's buffer gets partition_own_stages delay buffers of its own beside it, each driving only the next, so that
  # the transition at the pin buffer's input, which the partition's SDC bounds, does not depend on the
  # tree net that feeds them. In run 18 the pin buffers that hung on tree nets directly, or whose input
  # had moved up the tree, saw 13 to 48 ps at ss against bounds of 7 to 13 ps; with one buffer of their
  # own, whose input then moved up onto a long tree net with 67 to 157 ps, they still saw 14 to 18 ps.
  foreach master $partition_masters {
    foreach name [instances_of $master] {
      set pin_buffer [clock_driver [[[$block findInst $name] findITerm clk] getNet]]
      lassign [$pin_buffer getLocation] x y
      set stages 0
      for {set stage $pin_buffer} {[own_driver $stage]} {set stage [clock_driver [[$stage findITerm A] getNet]]} {
        incr stages
      }
      for {} {$stages < $partition_own_stages} {incr stages} {
        insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins [[chain_head $pin_buffer] getName]/A] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name partition_clock -net_name partition_clock
        puts "partition clock $name/clk: a delay buffer of its own ahead of the pin's buffer"
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [register_clock_pins] register_pins
  lassign [arrival_summary $register_pins ss] count least register_mean most
  foreach master $partition_masters {
    set transition_bounds [clk_transition_bounds $master]
    foreach name [instances_of $master] {
      set target [expr {$register_mean - [dict get $partition_insertion $master]}]
      if {[info exists partition_clock_offset] && [dict exists $partition_clock_offset $master]} {
        set target [expr {$target + [dict get $partition_clock_offset $master]}]
      }
      set clock_pin [[$block findInst $name] findITerm clk]
      set pin_buffer [clock_driver [$clock_pin getNet]]
      set pin_input [$pin_buffer findITerm A]
      set arrival [clock_arrival [get_pins $name/clk] ss]

      # A pin later than its target has the input of the first of the delay buffers ahead of its buffer
      # moved up the tree a level at a time while it stays late; a tree buffer left without loads goes.
      set head_input [[chain_head $pin_buffer] findITerm A]
      while {$arrival > $target + $partition_clock_tolerance} {
        set feed [clock_driver [$head_input getNet]]
        if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
          break
        }
        set lower [$head_input getNet]
        # The head's input takes the feed's own input net only where that net's driver stands within
        # partition_feed_reach of the head: in release 1.3's first top layouts a bank's pin moved onto
        # a net driven from 145 um away, and the edge at the pin buffer's input was then 13.8 to 16.0 ps
        # at ss against bounds of 7 to 13, which no trim cell mended.
        set upper [clock_driver [[$feed findITerm A] getNet]]
        if {[info exists partition_feed_reach] && $upper ne ""} {
          lassign [[chain_head $pin_buffer] getLocation] head_x head_y
          lassign [$upper getLocation] upper_x upper_y
          set reach [expr {(abs($head_x - $upper_x) + abs($head_y - $upper_y)) / double($units)}]
          if {$reach > $partition_feed_reach} {
            puts [format "partition clock %s/clk: the next feed up the tree stands %.1f um away, kept at %.1f ps" \
              $name $reach $arrival]
            break
          }
        }
        $head_input disconnect
        $head_input connect [[$feed findITerm A] getNet]
        estimate_parasitics -placement
        if {[llength [$lower getITerms]] == 1 && [llength [$lower getBTerms]] == 0} {
          odb::dbInst_destroy $feed
          odb::dbNet_destroy $lower
          estimate_parasitics -placement
        }
        set arrival [clock_arrival [get_pins $name/clk] ss]
        puts [format "partition clock %s/clk: the pin's buffer moved up the tree, %.1f ps" $name $arrival]
      }
      set added 0
      while {$added < $partition_clock_buffers && $arrival < $target - $partition_clock_tolerance} {
        set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins [$pin_buffer getName]/A] \
          -buffer_name partition_clock -net_name partition_clock]
        incr added
        detailed_placement
        estimate_parasitics -placement
        set later [clock_arrival [get_pins $name/clk] ss]

        # A buffer that overshoots by more than the pin fell short is sized down through the trim cells,
        # and taken out again if that does not bring the pin nearer.
        if {abs($later - $target) > abs($arrival - $target) && [info exists partition_clock_trim_cells]} {
          set trimmed [get_full_name $buffer]
          set best_cell [get_property [get_cells $trimmed] ref_name]
          set best_miss [expr {abs($later - $target)}]
          foreach cell $partition_clock_trim_cells {
            replace_cell [get_cells $trimmed] [get_lib_cells $cell]
            estimate_parasitics -placement
            set miss [expr {abs([clock_arrival [get_pins $name/clk] ss] - $target)}]
            if {$miss < $best_miss} {
              set best_cell $cell
              set best_miss $miss
            }
          }
          replace_cell [get_cells $trimmed] [get_lib_cells $best_cell]
          detailed_placement
          estimate_parasitics -placement
          set later [clock_arrival [get_pins $name/clk] ss]
        }
        if {abs($later - $target) > abs($arrival - $target)} {
          set buffer [$block findInst [get_full_name $buffer]]
          set feed [[$buffer findITerm A] getNet]
          set output [[$buffer findITerm Y] getNet]
          $pin_input disconnect
          $pin_input connect $feed
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          estimate_parasitics -placement
          incr added -1
          break
        }
        set arrival $later
      }
      # A buffer step moves the pin by 20 ps or more. Where the level's settings list trim cells, the
      # delay buffer next to the pin's buffer takes the one of them that brings the arrival nearest the
      # target while the transition at the pin buffer's input, rising and falling, stays within the
      # partition's bounds at ss and at ff.
      set driver [clock_driver [$pin_input getNet]]
      if {[info exists partition_clock_trim_cells] && $driver ne "" &&
          [string match partition_clock* [$driver getName]]} {
        set best_cell [[$driver getMaster] getName]
        set best_miss [expr {abs([clock_arrival [get_pins $name/clk] ss] - $target)}]
        if {![edge_within [get_pins [$pin_buffer getName]/A] $transition_bounds]} {
          set best_miss inf
        }
        foreach cell $partition_clock_trim_cells {
          replace_cell [get_cells [$driver getName]] [get_lib_cells $cell]
          estimate_parasitics -placement
          set miss [expr {abs([clock_arrival [get_pins $name/clk] ss] - $target)}]
          if {![edge_within [get_pins [$pin_buffer getName]/A] $transition_bounds]} {
            continue
          }
          if {$miss < $best_miss} {
            set best_cell $cell
            set best_miss $miss
          }
        }
        replace_cell [get_cells [$driver getName]] [get_lib_cells $best_cell]
        detailed_placement
        estimate_parasitics -placement
        puts "partition clock $name/clk: the delay buffer ahead of the pin's buffer is $best_cell"
      }
      lassign [edge_transition [get_pins [$pin_buffer getName]/A] ss] slow_least slow_largest
      lassign [edge_transition [get_pins [$pin_buffer getName]/A] ff] fast_least fast_largest
      puts [format "partition clock %s/clk at %.1f ps after %s and %d delay buffers, target %.1f ps; transition at the buffer's input %.1f to %.1f ps at ss, %.1f to %.1f ps at ff (bounds %s)" \
        $name [clock_arrival [get_pins $name/clk] ss] [[$pin_buffer getMaster] getName] $added $target \
        $slow_least $slow_largest $fast_least $fast_largest $transition_bounds]
      set_dont_touch [get_cells [$pin_buffer getName]]
      set_dont_touch [get_cells [[clock_driver [$pin_input getNet]] getName]]
      set_dont_touch [get_nets [[$pin_input getNet] getName]]
    }
  }
}

repair_clock_nets
detailed_placement

# Each SRAM's clock once every clock net is repaired: a wire that the repair split shows here.
estimate_parasitics -placement
lassign [register_clock_pins] register_pins
lassign [arrival_summary $register_pins ss] count least register_mean most
dict for {name input} $sram_buffers {
  puts [format "SRAM clock %s/clk at %.1f ps after the clock-net repair, registers' mean %.1f ps" $name \
    [clock_arrival [get_pins $name/clk] ss] $register_mean]
}

# SCAN ORDER
# Where the level's settings ask for the tree's order, the chains are ordered once the tree's leaves
# stand, after setup repair and before hold repair.
set scan_by_tree [expr {[info exists scan_leaf_order] && $scan_leaf_order eq "tree"}]
if {!$scan_by_tree} {
  scan_order_by_leaf
}

# TIMING REPAIR
estimate_parasitics -placement
load_tree_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$scan_by_tree} {
  detailed_placement
  scan_order_by_leaf 1
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_timed_stage 4_cts
