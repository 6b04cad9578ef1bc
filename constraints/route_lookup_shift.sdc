# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# REGISTER PORT CLOCK
# The divider's gate is held open by its test enable, so csr_clk follows clk.
set csr_gate u_csr_clock_gate.u_icg
create_generated_clock -name csr_clk -source [get_ports clk] -divide_by 1 [get_pins $csr_gate/GCLK]
create_generated_clock -name csr_clk_out -source [get_pins $csr_gate/GCLK] -master_clock csr_clk -divide_by 1 [get_ports csr_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN ENABLE
# Held high in shift mode: every clock gate is open and the flops shift through their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tenant SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ALL PORTS
# The tester drives and samples every port on clk with 4 ns outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [delete_from_list [all_outputs] [get_ports csr_clk]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
