set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output_path $::env(FLAT_OUT)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEF)
set instances $::env(FLAT_INSTANCES)
source scripts/libraries.tcl

# DESIGN
# Both levels are read as netlists, so every partition is timed through its own cells and wires.
set memories {fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeram7_256x32}
read_cell_libraries $corner $memories
foreach netlist $netlists {
  read_verilog $netlist
}
link_design route_lookup

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/route_lookup_$mode.sdc
if {$::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only. Their own constraints derate them by 10%, which
# the top's constraints do not repeat.
set partition_memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $partition_memories
set_timing_derate -late 1.10 -cell_delay $partition_memories

# PARASITICS
# Pairs of instance path and SPEF; the top's own has an empty path.
foreach {path spef} $parasitics {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# THE DIVIDER'S CLOCK GATE IN SHIFT MODE
# With its test enable held high the timer passes no edge through the divider's clock gate, so csr_clk
# would start at the gate's output with none of the tree ahead of it. In shift mode csr_clk is clk through
# the open gate. The gate's test enable is held low for a moment, so that the timer traces csr_clk from
# clk through the gate; csr_clk's early and late arrival at the gate's output then become its source
# latency, with the test enable high again. An arrival that cannot be read stops the run.
if {$mode eq "shift"} {
  set gate u_csr_clock_gate.u_icg
  set_case_analysis 0 [get_pins $gate/SE]
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $gate/GCLK]]
  unset_case_analysis [get_pins $gate/SE]
  if {![regexp {\(csr_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival of csr_clk at $gate/GCLK: $text"
  }
  set_clock_latency -source -early $early [get_clocks csr_clk]
  set_clock_latency -source -late $late [get_clocks csr_clk]
  puts "csr_clk source latency in shift mode: $early ps early, $late ps late, at $gate/GCLK"
}

# SLACK
# Setup is judged at ss only; hold at both corners.
set checks [expr {$corner eq "ss" ? {max min} : {min}}]
set output [open $output_path w]
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  puts $output [format "total\t%s\t%.3f\t%.3f" $name [worst_slack -$check] [total_negative_slack -$check]]
  report_checks -path_delay $check -group_path_count 5 -digits 2 -fields {slew cap fanout} > [file rootname $output_path]_$name.rpt

  # Worst path across each partition's boundary, in either direction, over every path group.
  foreach instance $instances {
    set pins [get_pins $instance/*]
    with_output_to_variable text [list report_checks -path_delay $check -through $pins -format end -digits 3]
    set slack ""
    foreach line [split $text "\n"] {
      if {[regexp {\s([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> required actual value]} {
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
    }
    if {$slack eq "" && ![string match "*No paths found*" $text]} {
      set slack unparsed
    }
    puts $output "boundary\t$name\t$instance\t$slack"
  }
}

# CLOCK EDGE
# For each partition instance and the register that its own sign-off counts port budgets from: the
# rising clk arrival, early and late, at the input of the buffer that drives the partition's clock pin
# and at that register through both netlists, the least and largest transition at that input, and the
# least and largest rising one. The partition alone gives its clk port the same cell as driving cell,
# with that input's transition bounded; the check adds the cell's no-load delay to the input's arrival.
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}
foreach {instance reference} $::env(FLAT_REFERENCES) {
  set net [get_nets -of_objects [get_pins $instance/clk]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "the clock pin of $instance has [llength $drivers] drivers"
  }
  set buffer [get_cells -of_objects $drivers]
  set register [get_pins -quiet $instance/$reference]
  if {[llength $register] != 1} {
    error "no register pin $instance/$reference"
  }
  set input [get_pins [get_full_name $buffer]/A]
  set transition [list [get_property $input slew_min_rise] [get_property $input slew_max_rise] \
    [get_property $input slew_min_fall] [get_property $input slew_max_fall]]
  puts $output [join [list edge $instance [get_property $buffer ref_name] \
    {*}[rise_arrival $input] {*}[rise_arrival $register] [tcl::mathfunc::min {*}$transition] \
    [tcl::mathfunc::max {*}$transition] [lindex $transition 0] [lindex $transition 1]] "\t"]
}
close $output
puts "flat timing of $mode at $corner written to $output_path"
