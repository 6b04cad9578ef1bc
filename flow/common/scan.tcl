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
    # The new flop takes the old one's place in a placement group, such as the top's steering region.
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
