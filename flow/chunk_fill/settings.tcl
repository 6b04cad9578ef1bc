# DESIGN
set vt_flavors {R L}
set memory_masters {fakeram_256x64 fakeram7_64x28}
set partition_masters {}

# FLOORPLAN
set target_utilization 0.52
set site asap7sc7p5t
set core_rows 360                ;# 97.2 um, so that the die is 368 rows of the top
set core_margin 1.08
# The outline is release 1.2's, sized then from its cells at the target utilization; release 1.3's
# clock gates would widen it by a site, and the recovered area stays as white space.
set outline_core_width 188.082       ;# um
set macro_halo 2.0
set macro_channel 4.0            ;# between macro columns, no rows
set macro_stack_gap 1.0

# PINS
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_pitch 0.192

# POWER
set grid_kind partition
set supply_pin_layer M6
set dense_sram_masters {fakeram7_64x28}

# PLACEMENT
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_chains 24
set scan_chain_limit 300
