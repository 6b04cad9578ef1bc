source flow/common/setup.tcl
source flow/$level/route_settings.tcl
source flow/common/report.tcl
source flow/common/timing.tcl

load_stage 5_2_eco
load_tree_constraints

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $layout_dir/6_final_drc.rpt

save_stage 6_final
write_verilog $layout_dir/6_final.v
load_routed_parasitics $layout_dir/6_final.spef
report_timed_stage 6_final
