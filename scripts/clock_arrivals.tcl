set level $::env(CLOCK_LEVEL)
set layout_dir $::env(CLOCK_LAYOUT_DIR)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set output_path $::env(CLOCK_OUT)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source scripts/libraries.tcl

# LIBRARIES AND LAYOUT
# One corner is loaded a session, so that a generated clock's latency never mixes the corners.
read_cell_lefs $memory_masters
foreach partition $partition_masters {
  read_lef build/$partition/views/$partition.lef
}
read_cell_libraries $corner $memory_masters
foreach partition $partition_masters {
  read_liberty build/$partition/views/${partition}_$corner.lib
}
read_def $layout_dir/$stage.def

# CONSTRAINTS AND PARASITICS
# Without the routed SPEF, wires are estimated from the placement, with the clock on its own layer.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
if {$::env(CLOCK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CLOCK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
if {[file readable $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
  set parasitics $layout_dir/$stage.spef
} else {
  source $platform_dir/setRC.tcl
  if {[file readable flow/$level/route_settings.tcl]} {
    source flow/$level/route_settings.tcl
    if {[info exists clock_wire_layer]} {
      set_wire_rc -clock -layer $clock_wire_layer
    }
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ARRIVALS
# Late arrival of the rising edge at every register clock pin, and at each partition's clock pin.
proc late_rise {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      lappend found $clock $late
    }
  }
  return $found
}

set output [open $output_path w]
puts $output "stage\t$stage"
puts $output "parasitics\t$parasitics"
foreach {clock late} [late_rise [get_ports clk]] {
  puts $output "port\tclk\t$clock\t$late"
}
# The edge past the clk port's driving cell: the earliest late arrival at the loads of the port's net.
set edge ""
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  foreach {clock late} [late_rise $pin] {
    if {$clock eq "clk" && ($edge eq "" || $late < $edge)} {
      set edge $late
    }
  }
}
if {$edge eq ""} {
  error "no clk arrival at the loads of the clk port"
}
puts $output "port_loads\tclk\tclk\t$edge"
set count 0
# The partitions' timing views count as registers, and are reported apart below.
foreach pin [all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[$cell name] in $partition_masters} {
    continue
  }
  set kind [expr {[$cell name] in $memory_masters ? "macro" : "flop"}]
  foreach {clock late} [late_rise $pin] {
    puts $output "register\t[get_full_name $pin]\t$kind\t$clock\t$late"
    incr count
  }
}
foreach partition $partition_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $partition" *] {
    set pin [get_pins [get_full_name $inst]/clk]
    foreach {clock late} [late_rise $pin] {
      puts $output "partition\t[get_full_name $inst]\t$partition\t$clock\t$late"
    }
  }
}
close $output
puts "$count register arrivals of $level at $corner from $stage ($parasitics)"
