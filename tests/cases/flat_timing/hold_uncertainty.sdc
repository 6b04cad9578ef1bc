# A hold uncertainty that no path can meet.
set_clock_uncertainty -hold 2000 [all_clocks]
