source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

load_stage 2_scan_pdn
load_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed 1

# SCAN STITCHING
scan_stitch $scan_chains $scan_chain_limit

# PORT BUFFERS
# Each port gets a buffer at its pin, after stitching so that scan_out has one too. Sign-off asks for a
# buffer at every port that switches, and some inputs also reach logic beside their port register.
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density -random_seed 1

# DESIGN REPAIR
# This also builds the buffer tree of scan_en, which reaches every scan flop and clock gate.
estimate_parasitics -placement
repair_design
detailed_placement
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_enable getITerms]] pins after repair"

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# SPARE CELLS
# Islands for a later metal-only change, placed and fixed before the clock tree (flow/common/spares.tcl).
source flow/common/spares.tcl
set spare_anchor_points {}
if {[info exists spare_anchor_ports]} {
  set spare_anchor_points [list [port_centre $spare_anchor_ports]]
}
insert_spares $spare_anchor_points
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog $layout_dir/3_place.v
