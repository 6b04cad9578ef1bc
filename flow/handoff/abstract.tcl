set made_by [info script]
source flow/handoff/common.tcl

# ABSTRACT
# As for the partitions, every routing layer is closed over the die and only the pins are left open.
set output $::env(HANDOFF_OUT)
file mkdir [file dirname $output]
write_abstract_lef -bloat_occupied_layers $output
put_origin $output "# made by $made_by from $layout_dir/$final_stage.odb"
