# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_layer M4
set clock_skew_limit 30          ;# ps
set sram_clock_lateness 0        ;# ps after the registers' mean at ss
set scan_leaf_order tree         ;# chains follow a walk of the clock tree, ordered after setup repair, as the top's
set scan_chain_end leaf          ;# the walk ends in the subtree with the leaf nearest scan_out

# TIMING REPAIR
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps, flat timing reads hold inside a partition a few ps worse
set routed_hold_margin 10        ;# ps, sign-off has read hold up to 9 ps worse than the router

# ROUTING
# Where the fill engine, merge file and CAM meet, one or two gcell edges stayed a track or two over
# every reserve from 25% down to 15%, always with free tracks left, and detailed routing closed there
# each time. Average use is 24%. With the wider outside shares of run 17, one M3 edge there was a
# track over at 10%, so the reserve is 5%.
set routing_adjustment 0.05
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
