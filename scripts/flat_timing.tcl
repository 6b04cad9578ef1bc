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
close $output
puts "flat timing of $mode at $corner written to $output_path"
