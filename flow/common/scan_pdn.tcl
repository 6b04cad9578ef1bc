source flow/common/setup.tcl
source flow/common/scan.tcl

load_stage 1_floorplan
load_constraints

# SCAN SWAP
scan_swap

# TAPS
# Rows within the halo of a macro are cut, so no short row is left beside a macro without a tap.
set tap_master ""
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match "*_[lindex $vt_flavors 0]" [$master getName]]
        && ($tap_master eq "" || [$master getWidth] < [$tap_master getWidth])} {
      set tap_master $master
    }
  }
}
tapcell -distance 20 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/common/grid.tcl

save_stage 2_scan_pdn
write_verilog $layout_dir/2_scan_pdn.v
