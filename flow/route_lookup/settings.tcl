# DESIGN
set vt_flavors {R L}
set memory_masters {fakeram7_256x32}
set partition_masters {lookup_bank chunk_fill}

# FLOORPLAN
set site asap7sc7p5t
set core_margin 1.08
set channel_rows 44              ;# 11.88 um north and south of the partitions
set partition_gap 4.32           ;# taken up by the two halos, so no row is left between partitions
set east_margin 8.64             ;# room for the scan wires from the east pins, no rows
set west_column_width 36.0       ;# register port and tenant table
set macro_halo 2.16
set north_keepout_width 60.0     ;# um, centred in the north channel

# PINS
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4

# POWER
set grid_kind top
set supply_pin_layer M9
set strap_centre_instance u_chunk_fill   ;# a VDD strap on M7 crosses its centre
set dense_sram_masters {}

# CONSTRAINTS
# Read after the func SDC in every stage: the hold that shift mode asks of the register port's inputs.
set layout_sdc constraints/route_lookup_layout.sdc

# PLACEMENT
set place_density 0.6
set min_routing_layer M2
set max_routing_layer M7

# REPAIR
# Buffering against crosstalk stays off, because no limit asks for it. On the global routes it
# doubled the cells, on wires over the partitions.
set crosstalk_repair 0

# SPARE CELLS
# One island stands first beside the AXI4 pins on the south edge, where a change to the memory port's
# logic would go; the others cover the west column and the channels.
set spare_anchor_ports mem_*

# SCAN
set scan_chains 16
set scan_chain_limit 300
