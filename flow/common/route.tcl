source flow/common/setup.tcl
source flow/$level/route_settings.tcl
source flow/common/report.tcl
source flow/common/timing.tcl

# OVERFLOW
# Detailed routing starts only from a global route without overflow.
set input [open $layout_dir/5_1_grt.log]
set text [read $input]
close $input
set overflow ""
foreach line [split $text "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
    set overflow $value
  }
}
if {$overflow eq ""} {
  error "no overflow figure in $layout_dir/5_1_grt.log"
}
if {$overflow > 0} {
  error "the global route has $overflow overflow, see $layout_dir/5_1_congestion.rpt"
}

load_stage 5_1_grt
read_guides $layout_dir/5_1_grt.guide
load_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -or_seed 1 -verbose 1

# HOLD REPAIR ON THE ROUTES
# Extraction reads some short paths faster than the global routes did. Where hold then falls under
# the routed margin, the cells added are routed again incrementally.
load_routed_parasitics
if {[worst_slack -min -corner ff] < $routed_hold_margin} {
  global_route -start_incremental
  repair_hold $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -or_seed 1 -verbose 1
}

# ANTENNAS
# ASAP7's LEF has no antenna rules, so this is a check that finds nothing unless that changes.
check_antennas -report_file $layout_dir/5_route_antenna.rpt

save_stage 5_route
load_routed_parasitics
report_timed_stage 5_route
