# Every cell and wire of the clock tree twice as slow on the late side.
set_timing_derate -late 2.0 -cell_delay
set_timing_derate -late 2.0 -net_delay
