source flow/common/setup.tcl
source flow/$level/route_settings.tcl
source flow/common/report.tcl
source flow/common/timing.tcl

load_stage 4_cts
load_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
# The route is kept even with overflow, so that its congestion map and picture can be read. Detailed
# routing refuses to start from it then.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $layout_dir/5_1_congestion.rpt -allow_congestion -congestion_iterations 100 \
  -verbose

# TIMING REPAIR ON THE ROUTES
# Setup repair guards hold, and takes itself back whole when a hold miss that it finds stays open. Where
# the level's settings ask for it, hold is repaired first.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
if {[info exists grt_hold_first] && $grt_hold_first} {
  repair_hold $hold_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# A full route of the repaired netlist gives the congestion report that detailed routing is judged by.
global_route -congestion_report_file $layout_dir/5_1_congestion.rpt -allow_congestion -congestion_iterations 100 \
  -verbose

estimate_parasitics -global_routing
save_stage 5_1_grt
write_guides $layout_dir/5_1_grt.guide
report_timed_stage 5_1_grt
