# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
# Partitions end on M6, whose straps are their supply pins. The top adds M7 to M9, fed at bumps on M9.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 0.96
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 4.32 -offset 0.96
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$grid_kind eq "top"} {
  # V6 cuts at 0.078 and V8 cuts at 0.114 keep the deck's via spacing.
  # Sign-off feeds a hardened block's current into its supply pins at the block's centre, so the M7
  # straps are laid out for a VDD strap to cross the centre of the block that the settings name (the
  # others then lie within 1.4 um of one). The offset counts to the first strap, VSS, from the core.
  set m7_offset 2.0
  if {[info exists strap_centre_instance]} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set centre_box [[[ord::get_db_block] findInst $strap_centre_instance] getBBox]
    set centre [expr {([$centre_box xMin] + [$centre_box xMax]) / 2.0 / $units}]
    set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $units}]
    set m7_offset [expr {fmod($centre - $core_left - (0.544 + 0.6), 8.64)}]
    if {$m7_offset < 0} {
      set m7_offset [expr {$m7_offset + 8.64}]
    }
    puts [format "M7 straps: offset %.3f um, a VDD strap at %.3f um" $m7_offset $centre]
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 8.64 -offset $m7_offset
  # M8 at the pitch of M7, so that a block's current runs at most 4.32 um along an M7 strap to M8.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.64 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 17.28 -offset 3.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# SRAMS
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps that pass over it.
set sram_masters {}
foreach master $memory_masters {
  if {[llength [instances_of $master]] > 0} {
    lappend sram_masters $master
  }
}
set plain_srams [lmap master $sram_masters {expr {$master in $dense_sram_masters ? [continue] : $master}}]
set dense_srams [lmap master $sram_masters {expr {$master in $dense_sram_masters ? $master : [continue]}}]
if {[llength $plain_srams] > 0} {
  define_pdn_grid -name sram -macro -cells $plain_srams -halo [lrepeat 4 $macro_halo] -grid_over_boundary
  add_pdn_connect -grid sram -layers {M4 M5}
}

# A small SRAM draws its current through the one or two core straps that cross it, so it gets M5
# straps of its own at a finer pitch.
if {[llength $dense_srams] > 0} {
  define_pdn_grid -name dense_sram -macro -cells $dense_srams -halo [lrepeat 4 $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid dense_sram -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.36
  add_pdn_connect -grid dense_sram -layers {M4 M5}
  add_pdn_connect -grid dense_sram -layers {M5 M6}
}

# PARTITIONS
if {[llength $partition_masters] > 0} {
  define_pdn_grid -name partition -macro -cells $partition_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen
