# Bounds that no clock pin buffer's input keeps: every partition instance must fail its clock edge.
set clk_input_transition_bounds {slow {1.0 2.0} fast {1.0 2.0}}
