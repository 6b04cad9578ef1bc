set level $::env(FLOW_LEVEL)
set layout_dir $::env(FLOW_LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

source flow/common/lefs.tcl
read_def $layout_dir/$::env(FLOW_STAGE).def

# One pixel a micron or finer, at most 1600 pixels wide.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $units}]
set resolution [expr {max(0.125, $width / 1600.0)}]

# Supply straps would hide the cells.
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(FLOW_PICTURE)
