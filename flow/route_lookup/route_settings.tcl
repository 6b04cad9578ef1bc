# CLOCK TREE
# The tree takes each partition's insertion from its timing view, so the partition clock pins come
# ahead of the top's own registers by that much.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_layer M4
set clock_skew_limit 30          ;# ps
set sram_clock_lateness 0        ;# ps after the registers' mean at ss
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_buffers 6    ;# at most, a partition
set partition_clock_tolerance 8  ;# ps

# TIMING REPAIR
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps
set routed_hold_margin 10        ;# ps, sign-off has read hold up to 9 ps worse than the router

# ROUTING
# With a reserve of 25% the global router stopped on a few dozen gcell edges west of the north
# keep-out that were over the reserve but all had free tracks, as on chunk_fill.
set routing_adjustment 0.10
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
