# CONSTRAINTS BEHIND THE TREE
# The SDC is read again once the tree stands, so that its port budgets count from the mean arrival at
# the registers. The platform's RC script resets the clock wires to its own estimate, which is nearly
# three times the resistance of M5, where the tree runs.
proc load_tree_constraints {{without_drivers 0}} {
  global clock_wire_layer
  set ::clock_tree_built 1
  set ::constraints_without_drivers $without_drivers
  load_constraints $without_drivers
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
}

# ROUTED PARASITICS
# The router's own extraction read the top's worst path 19 ps better than sign-off (run 14), so the
# routed layout is extracted as sign-off extracts it, by OpenROAD from the DEF, and the SPEF is read
# for each corner. The SDC is then read again, because the mean clock arrival that the port budgets
# count from is computed when it is read.
proc load_routed_parasitics {{kept_spef ""}} {
  global layout_dir corners
  if {![info exists ::env(FLOW_EXTRACTOR)]} {
    error "FLOW_EXTRACTOR names no extraction command"
  }
  set extractor $::env(FLOW_EXTRACTOR)
  set def $layout_dir/extract_[pid].def
  set spef [expr {$kept_spef ne "" ? $kept_spef : "$layout_dir/extract_[pid].spef"}]
  set log $layout_dir/extract_[pid].log
  write_def $def
  file delete -force $spef
  if {[catch {exec env FLOW_EXTRACT_DEF=$def FLOW_EXTRACT_SPEF=$spef {*}$extractor flow/common/extract.tcl \
      > $log 2>@1} message] || ![file exists $spef]} {
    error "extraction failed, see $log: $message"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $def $log
  if {$kept_spef eq ""} {
    file delete $spef
  }
  set without_drivers [expr {[info exists ::constraints_without_drivers] ? $::constraints_without_drivers : 0}]
  load_tree_constraints $without_drivers
}

# The final stage keeps its SPEF, which the partition views read again.
proc load_final_parasitics {} {
  global layout_dir corners
  set spef $layout_dir/6_final.spef
  if {![file exists $spef]} {
    error "no parasitics of the final stage: $spef"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set without_drivers [expr {[info exists ::constraints_without_drivers] ? $::constraints_without_drivers : 0}]
  load_tree_constraints $without_drivers
}

# CLOCK ARRIVAL
# Latency of the rising edge at each register clock pin, midway between early and late, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc arrival_summary {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return [list 0 0 0 0]
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Port registers are the first registers behind each input and the last ones ahead of each output.
proc port_register_pins {} {
  global partition_masters
  set found {}
  set clock_ports [get_ports -quiet [list clk scan_en]]
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
      if {[[$cell cell] name] in $partition_masters} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
      if {[[$cell cell] name] in $partition_masters} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

# Register clock pins, split between flops and SRAMs. Partitions are counted apart.
proc register_clock_pins {} {
  global memory_masters partition_masters
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {$master in $memory_masters} {
      lappend macros $pin
    } elseif {$master ni $partition_masters} {
      lappend flops $pin
    }
  }
  return [list $flops $macros]
}

# One line a corner and group: count, earliest, mean and latest arrival in ps. A partition's line
# gives the arrival at its clock pins, to which its own insertion adds.
proc report_clock_insertion {file} {
  global corners partition_masters
  lassign [register_clock_pins] flops macros
  set groups [list registers $flops port_registers [port_register_pins] macros $macros]
  foreach master $partition_masters {
    lappend groups $master [get_pins -quiet [lmap name [instances_of $master] {string cat $name /clk}]]
  }
  set output [open $file w]
  puts $output "corner\tgroup\tcount\tmin_ps\tmean_ps\tmax_ps"
  foreach corner $corners {
    foreach {group pins} $groups {
      lassign [arrival_summary $pins $corner] count least mean most
      set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $corner $group $count $least $mean $most]
      puts $output $line
      puts "clock insertion $line"
    }
  }
  close $output
}

# HOLD REPAIR
# A level's route settings may name delay cells (hold_delay_cells) that hold repair alone may use:
# they are freed for it and barred again after it.
proc repair_hold {margin} {
  global hold_delay_cells
  set cells {}
  if {[info exists hold_delay_cells]} {
    set cells [get_lib_cells $hold_delay_cells]
  }
  if {[llength $cells] > 0} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}

# TIMED STAGE SUMMARY
# Setup at ss and hold at ff with propagated clocks, and the hold cells that repair put in.
proc report_timed_stage {stage} {
  global layout_dir
  report_stage $stage
  set hold_area 0.0
  set hold_cells 0
  set slvt_cells 0
  set cells 0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  set line [format "%s hold_cells %d hold_area_um2 %.1f slvt_cells %d of %d" $stage $hold_cells $hold_area $slvt_cells $cells]
  puts $line
  set output [open $layout_dir/$stage.summary a]
  puts $output $line
  close $output
  report_checks -path_delay min -group_path_count 5 -format end -corner ff > $layout_dir/$stage.hold.rpt
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 -corner ff >> $layout_dir/$stage.hold.rpt
  report_clock_skew -corner ss > $layout_dir/$stage.skew.rpt
  report_clock_skew -hold -corner ff >> $layout_dir/$stage.skew.rpt
  report_clock_insertion $layout_dir/$stage.clock
}
