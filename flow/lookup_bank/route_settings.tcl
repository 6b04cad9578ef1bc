# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_layer M4
set clock_skew_limit 30          ;# ps
set sram_clock_lateness 0        ;# ps after the registers' mean at ss
set scan_leaf_order tree         ;# chains follow a walk of the clock tree, ordered after setup repair, as the top's

# TIMING REPAIR
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps, flat timing reads hold inside a partition a few ps worse
set routed_hold_margin 10        ;# ps, sign-off has read hold up to 9 ps worse than the router

# ROUTING
set routing_adjustment 0.20        ;# with the spare islands one gcell edge at (58.1, 58.1) was a track over at 0.25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
