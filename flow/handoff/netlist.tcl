set made_by [info script]
source flow/handoff/common.tcl

# NETLISTS
# The top keeps each partition as one instance of its module. The second netlist adds the supply pins.
set output $::env(HANDOFF_OUT)
set power_output $::env(HANDOFF_POWER_OUT)
file mkdir [file dirname $output] [file dirname $power_output]
write_verilog $output
write_verilog -include_pwr_gnd $power_output
foreach path [list $output $power_output] {
  put_origin $path "// made by $made_by from $layout_dir/$final_stage.odb"
}
