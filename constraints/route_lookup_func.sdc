# CORE CLOCK
create_clock -name clk -period 941 [get_ports clk]

# REGISTER PORT CLOCK
# The divider's gate passes every other clk pulse, so csr_clk has a period of 1882 ps and is high for half a
# clk period (edges 1, 2 and 5 of clk).
set csr_gate u_csr_clock_gate.u_icg
create_generated_clock -name csr_clk -source [get_ports clk] -edges {1 2 5} [get_pins $csr_gate/GCLK]
create_generated_clock -name csr_clk_out -source [get_pins $csr_gate/GCLK] -master_clock csr_clk -divide_by 1 [get_ports csr_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN ENABLE
# Held low in functional mode: every clock gate then follows its own enable and the scan muxes select data.
set_case_analysis 0 [get_ports scan_en]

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

# PORT BUDGETS
# Every budget but the register port's counts from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH: REQUEST AND RESULT LANES
set north_inputs [get_ports -filter "direction == input" req*]
set north_outputs [get_ports {req*_ready res*}]
set_input_delay {*}$outside -max 380 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 380 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# SOUTH: RESETS AND MEMORY PORT
# Both resets come from the reset controller on clk, csr_rst_n included.
set south_inputs [get_ports -filter "direction == input" {rst_n csr_rst_n mem_*}]
set south_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max 470 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 470 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# WEST: REGISTER PORT
# The host side is clocked by the forwarded clock, so these budgets count from the csr_clk pin.
set csr_inputs [delete_from_list [get_ports -filter "direction == input" csr_*] [get_ports csr_rst_n]]
set csr_outputs [delete_from_list [get_ports -filter "direction == output" csr_*] [get_ports csr_clk]]
set_input_delay -clock csr_clk_out -max 940 $csr_inputs
set_input_delay -clock csr_clk_out -min 0 $csr_inputs
set_output_delay -clock csr_clk_out -max 940 $csr_outputs
set_output_delay -clock csr_clk_out -min 0 $csr_outputs

# port_rst_n is a clk register that gates the readies, but it loads only under port_update, which is high on
# the clk edges where csr_clk rises and while csr_clk is stopped. Its paths to the register port outputs
# therefore have a whole csr_clk period (two clk periods) and hold against the same edge. The proof
# csr_port_reset shows that it never changes one clk cycle before a csr_clk edge.
set port_reset [get_cells u_csr_clock.port_rst_n*]
set_multicycle_path -setup -start 2 -from $port_reset -to [get_clocks csr_clk_out]
set_multicycle_path -hold -start 1 -from $port_reset -to [get_clocks csr_clk_out]

# EAST: SCAN PORTS
# The test controller samples scan_out only in shift mode, so functional mode gives the scan ports a 50 ps
# outside share and leaves the rest of the period to the path from the far banks' chain ends across the die.
set_input_delay {*}$outside -max 50 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 50 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
