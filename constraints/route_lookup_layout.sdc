# LAYOUT ADDITIONS
# Read by the layout flow after route_lookup_func.sdc, never by sign-off. The flow times func mode
# alone, but shift mode drives every input on clk with 0 ps minimum from the mean clock arrival
# (route_lookup_shift.sdc), the register port's inputs too, while func mode times those against the
# forwarded clock. The extra minimum delay below gives hold repair the shift-mode requirement on
# them. It adds no maximum, so it asks nothing of setup.
source /opt/signoff/sdc.tcl
set shift_reference [at_mean_arrival clk]
set csr_inputs [delete_from_list [get_ports -filter "direction == input" csr_*] [get_ports csr_rst_n]]
set_input_delay {*}$shift_reference -min 0 -add_delay $csr_inputs

# The partitions' chain ends run across the die to the scan pins in the east, and in functional mode
# those paths are bounded by the partitions' outside shares of their scan outputs (680 and 720 ps), not
# by the die's 50 ps. The flow times the die's scan outputs with 200 ps outside so that the top's part
# of these paths stays inside the partitions' shares. It asks nothing of hold.
set_output_delay {*}$shift_reference -max 200 [get_ports scan_out*]
