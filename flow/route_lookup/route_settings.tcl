# CLOCK TREE
# The tree takes each partition's insertion from its timing view, so the partition clock pins come
# ahead of the top's own registers by that much.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_layer M4
set clock_skew_limit 50          ;# ps, above the 35 to 55 ps that the tree builder keeps back for routing (run 18)
set sram_clock_lateness 0        ;# ps after the registers' mean at ss
set sram_clock_earliness 10      ;# ps ahead of the registers' mean at ss, at most
set sram_clock_buffers 4         ;# at most, an SRAM
set partition_pin_buffer BUFx4_ASAP7_75t_R      ;# at each partition's clock pin: its SDC's driving cell
set scan_leaf_order tree         ;# chains follow a walk of the clock tree, ordered after setup repair
set gate_clock_lateness 10       ;# ps after the registers' mean at ss, at most, for a gate's registers
set gate_clock_sinks 16          ;# registers below a gate, at least, for its input to move up the tree
set partition_clock_buffer BUFx4_ASAP7_75t_L
# Delay buffers of its own ahead of each partition's pin buffer, placed before the tree, which counts
# them. One gave 10.7 to 12.0 ps at the pin buffers' inputs at ss after the tree; two gave 7.7 to 8.4 ps
# but made every partition branch later, so that the builder delayed the whole tree to match (latest
# register 547.9 against 513.4 ps at ss after the tree), and left a global-route overflow.
set partition_own_stages 1
set partition_clock_buffers 6    ;# at most, a partition
set partition_clock_tolerance 8  ;# ps
set partition_feed_reach 60      ;# um, from a pin buffer's head to the driver of the net it may move up to
# chunk_fill clocks its SRAMs up to 46 ps before its flops (run 18), and the skew across both levels
# counts them: its pin stands this much later than its port registers' alignment, within the 20 ps that
# the boundary rule allows.
set partition_clock_offset {chunk_fill 15}   ;# ps
set partition_clock_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# TIMING REPAIR
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps
set routed_hold_margin 10        ;# ps, sign-off has read hold up to 9 ps worse than the router
set eco_setup_margin 10          ;# ps, sign-off has read setup 5.5 ps worse than the router (run 11)
set eco_trim_margin 40           ;# ps, the flat run counts port budgets from both levels' mean, up to 30 ps later
# The top's setup repair on the global routes was once taken back whole, from -240 to -65 ps, for a 37 ps
# hold miss behind a result FIFO row's clock gate that it could not mend, and the routed top then missed
# by 37 ps. Hold repaired first leaves it nothing to take back. The partitions keep the plain order: with
# hold first, the bank's routed hold fell from 6.7 to 3.1 ps.
set grt_hold_first 1

# ROUTING
# With a reserve of 25% the global router stopped on a few dozen gcell edges west of the north
# keep-out that were over the reserve but all had free tracks, as on chunk_fill.
# Run 18 left one gcell edge at the south pins of chunk_fill a track over (21 on 20) at 0.10, where its
# clock pin's buffer and delay buffer now stand; 0.05 gave that edge its track, as on chunk_fill. With a
# delay buffer of its own ahead of each partition pin buffer, the edge at (299.3, 7.4) by the south pins
# was again a track over (21 on 20) at 0.05, with free tracks (run 19); no reserve gives it that track,
# with 12.5% of the tracks in use.
set routing_adjustment 0.0
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# HOLD DELAY CELLS
# Most of the top's hold repair pads scan shift paths, from Q to SI of neighbouring flops. The HB delay
# cells give several times a BUFx2's delay for at most 1.4 times its area, so hold repair at the top may
# use them; every other repair leaves them out, as the platform does.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
