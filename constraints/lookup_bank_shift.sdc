# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# SCAN ENABLE
# Held high in shift mode: every clock gate is open and the flops shift through their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# CLOCK EDGE
# In the top, the partition's clock pin is driven by a BUFx4_ASAP7_75t_R at the pin, fed by a delay
# buffer beside it, so clk gets that cell as its driving cell here too. The transition at its input is
# bounded over the five partition instances of the top (run 18: 7.1 to 12.6 ps at SS, 3.9 to 6.2 ps at
# FF): late arrivals take the larger bound and early ones the smaller, the slow corner's for setup and the
# fast corner's for hold. A session with both corners loaded takes the widest. Flat timing checks that
# the top's layout keeps within these bounds.
set clk_input_transition_bounds {slow {7.0 13.0} fast {3.5 6.5}}
if {[info exists ::SIGNOFF_ROLE] && [dict exists $clk_input_transition_bounds $::SIGNOFF_ROLE]} {
  set clk_input_transition [dict get $clk_input_transition_bounds $::SIGNOFF_ROLE]
} else {
  set clk_input_transition [list [lindex [dict get $clk_input_transition_bounds fast] 0] \
    [lindex [dict get $clk_input_transition_bounds slow] 1]]
}
set edge [lindex $clk_input_transition 0]
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise $edge -input_transition_fall $edge [get_ports clk]
set edge [lindex $clk_input_transition 1]
set_driving_cell -max -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise $edge -input_transition_fall $edge [get_ports clk]

# PORT BUDGETS
# Shift allows 5 ns outside, counted from this partition's mean clock arrival: the top's own 4 ns at the
# die's pins and up to 0.6 ns of scan and memory wires across the die (run 14).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min -20 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]
