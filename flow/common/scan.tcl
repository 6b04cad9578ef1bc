# SCAN SWAP
# ASAP7 has no scan flop with Q, so DFFHQN becomes SDFH of the same drive and Vt. Chains therefore
# invert at every flop. SI stays open until the chains are stitched after global placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # The new flop takes the old one's place in a placement group, if it had one.
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# OWN CHAINS
# A chain of this level ends on a scan_out bit that the RTL ties low, through buffers. Bits that
# come from a partition are left alone.
proc constant_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match TIE* [$master getName]]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![string match BUF* [$master getName]]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc own_chain_bits {} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit] && [constant_driver [$bterm getNet]] ne ""} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

# STITCHING
# Flops are ordered along a serpentine of horizontal bands, two bands a chain, and the order is cut
# into chains of equal length. Each chain ends on its scan_out bit in place of the tie.
proc scan_stitch {chains limit} {
  set block [ord::get_db_block]
  set bits [own_chain_bits]
  set chain_count [llength $bits]
  if {$chain_count != $chains} {
    error "scan stitch: the netlist ties $chain_count scan outputs low, the settings ask for $chains chains"
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flop_count [llength $flops]
  if {$chain_count == 0 || $flop_count == 0} {
    error "scan stitch: $chain_count chains for $flop_count flops"
  }
  set length [expr {int(ceil(double($flop_count) / $chain_count))}]
  if {$length > $limit} {
    error "scan stitch: $flop_count flops need chains of $length, over $limit"
  }

  set core [$block getCoreArea]
  set bands [expr {2 * $chain_count}]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [lindex $bits $chain]
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_[$inst getId]"]
        $output connect $net
      }
    }
    scan_end_chain [$block findBTerm "scan_out\[$bit\]"] $net
    puts "scan chain $bit: [llength $members] flops"
  }
}

# The tie and its buffers go once nothing else reads them.
proc scan_end_chain {scan_out net} {
  set old [$scan_out getNet]
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    set driver ""
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $old
    set old "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set old [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

# CHAINS AFTER THE TREE
# The flops of a chain are taken in their stitched order, from scan_in through SI and QN, past any
# buffers that repair put on the way. With through_repair, also past repair's inverters and delay cells,
# counting the inverters: a successor found behind an odd number of them is not taken. A chain that
# enters a partition ends open and is left to that partition.
proc scan_next {net {through_repair 0}} {
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [expr {$inverted ? "inverted" : "flop"}] $inst]
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[string match BUF* $master] || ($through_repair && [string match HB* $master])} {
        lappend nets [list [$output getNet] $inverted]
      } elseif {$through_repair && ([string match INV* $master] || [string match CKINV* $master])} {
        lappend nets [list [$output getNet] [expr {!$inverted}]]
      }
    }
    if {!$inverted} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
    }
  }
  return [list open ""]
}

proc scan_chains {{through_repair 0}} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set flops {}
    set net [$bterm getNet]
    while {1} {
      lassign [scan_next $net $through_repair] kind next
      if {$kind ne "flop"} {
        break
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    if {$kind eq "port" && [llength $flops] > 0} {
      lappend chains [list $bterm $next $flops]
    } elseif {$through_repair && [llength $flops] > 0} {
      puts "scan chain from [$bterm getName] not traced past [llength $flops] flops ($kind): left as it is"
    }
  }
  return $chains
}

# Within each chain the flops of one clock leaf are made neighbours, leaves in the order in which the
# chain first reaches them. Only the hops between leaves then see the skew of the tree, so hold
# repair pads far fewer shift paths. With by_tree, the leaves follow each other in the order of a walk
# of the clock tree from its root instead, so that each hop between leaves goes to the nearest branch
# and the two clock paths part as late as they can: hold is then derated on less of them. Branches
# under one node are taken nearest first, which keeps the scan wires short (taken by name, they made
# the partitions' scan wires 1.6 to 1.8 times as long as in leaf order). With by_tree, chains
# are traced past repair's inverters and delay cells too. Buffers (and with by_tree, inverters and
# delay cells) left without loads are removed.
proc clock_path_from_root {flop} {
  set path {}
  set iterm [$flop findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return $path
}

# Mean location (um) of a list of flops.
proc flop_centre {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $flops]
  return [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
}

# The walk of the tree: entries {path leaf centre} are grouped by the tree's node at each depth, so
# that every subtree is walked whole before the next; the subtrees under one node follow each other
# nearest first, from where the walk stands (x_name, y_name), and the walk's place moves with it. Given
# an end {x y} (the chain's scan_out pin), the subtree nearest to it is kept for last at every node on
# the way, so that the chain ends beside its port: taken nearest first alone, chains of chunk_fill ended
# up to 150 um from scan_out and missed its output budget by 23 ps. With scan_chain_end set to leaf, a
# subtree counts as near as its nearest leaf. By the centre of the whole subtree, a gated subtree spread
# over chunk_fill was kept for last, and a chain ended 141 um from its port with a leaf 19 um from it.
proc group_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [lindex $member 2] member_x member_y
    set sum_x [expr {$sum_x + $member_x}]
    set sum_y [expr {$sum_y + $member_y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc nearest_group {groups x y} {
  set best ""
  set best_distance ""
  dict for {key members} $groups {
    lassign [group_centre $members] centre_x centre_y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_leaf_group {groups x y} {
  set best ""
  set best_distance ""
  dict for {key members} $groups {
    foreach member $members {
      lassign [lindex $member 2] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
  }
  return $best
}

proc tree_walk {entries depth x_name y_name {end {}}} {
  upvar $x_name x $y_name y
  set groups {}
  foreach entry $entries {
    set path [lindex $entry 0]
    set key [expr {$depth < [llength $path] ? [lindex $path $depth] : "leaf [lindex $entry 1]"}]
    dict lappend groups $key $entry
  }
  set last ""
  if {$end ne "" && [dict size $groups] > 1} {
    if {[info exists ::scan_chain_end] && $::scan_chain_end eq "leaf"} {
      set last [nearest_leaf_group $groups {*}$end]
    } else {
      set last [nearest_group $groups {*}$end]
    }
    set last_members [dict get $groups $last]
    dict unset groups $last
  }
  set order {}
  while {[dict size $groups] > 0 || $last ne ""} {
    if {[dict size $groups] > 0} {
      set best [nearest_group $groups $x $y]
      set members [dict get $groups $best]
      dict unset groups $best
      set best_end {}
    } else {
      set best $last
      set members $last_members
      set last ""
      set best_end $end
    }
    if {$end ne "" && [dict size $groups] == 0 && $last eq "" && $best_end eq ""} {
      set best_end $end
    }
    if {[llength $members] == 1 && ([string match "leaf *" $best] || $depth >= [llength [lindex $members 0 0]] - 1)} {
      lappend order [lindex $members 0 1]
      lassign [lindex $members 0 2] x y
    } else {
      lappend order {*}[tree_walk $members [expr {$depth + 1}] x y $best_end]
    }
  }
  return $order
}

proc scan_order_by_leaf {{by_tree 0}} {
  set hops 0
  set chains [scan_chains $by_tree]
  foreach chain $chains {
    lassign $chain scan_in scan_out flops
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    if {$by_tree} {
      set walked {}
      dict for {leaf members} $leaves {
        lappend walked [list [clock_path_from_root [lindex $members 0]] $leaf [flop_centre $members]]
      }
      lassign [flop_centre [list [lindex $flops 0]]] x y
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      set pin [$scan_out getBBox]
      set end [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]]
      set sorted {}
      foreach leaf [tree_walk $walked 0 x y $end] {
        dict set sorted $leaf [dict get $leaves $leaf]
      }
      set leaves $sorted
    }
    set ordered [concat {*}[dict values $leaves]]

    # The chain keeps the buffers at its ports: it starts from the net that fed its first SI and ends
    # on the input of the buffer that drives scan_out.
    set net [[[lindex $flops 0] findITerm SI] getNet]
    set port_buffer ""
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [[$iterm getInst] findITerm A]
      }
    }
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    if {$port_buffer ne ""} {
      $port_buffer disconnect
      $port_buffer connect $net
    } else {
      $scan_out connect $net
    }
    incr hops [expr {[dict size $leaves] - 1}]
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && !($by_tree && ([string match INV* $master] || [string match CKINV* $master]
          || [string match HB* $master]))} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "scan order by clock leaf: [llength $chains] chains, $hops hops between leaves, $removed buffers removed"
}
