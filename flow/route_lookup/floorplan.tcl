# PARTITIONS
# One row from west to east: bank0, bank1, chunk_fill, bank2, bank3. Banks 2 and 3 are mirrored,
# so that every bank's miss and fill pins face chunk_fill.
set row_order {}
foreach bank [instances_of lookup_bank] {
  lappend row_order $bank
}
set chunk_fill [instances_of chunk_fill]
if {[llength $row_order] != 4 || [llength $chunk_fill] != 1} {
  error "expected 4 banks and 1 chunk_fill, found [llength $row_order] and [llength $chunk_fill]"
}
set row_order [linsert $row_order 2 {*}$chunk_fill]
set orientations {R0 R0 R0 MY MY}

# OUTLINE
# The die is the partition row with the west column beside it and a channel above and below.
lassign [site_size $site] site_width row_height
lassign [master_size lookup_bank] bank_width partition_height
lassign [master_size chunk_fill] chunk_width chunk_height
if {abs($chunk_height - $partition_height) > 1e-6} {
  error "partition heights differ: $partition_height and $chunk_height"
}
set channel_height [expr {$channel_rows * $row_height}]
set row_width [expr {$west_column_width + 4 * $bank_width + $chunk_width + 5 * $partition_gap}]
# place_macro puts each partition's pins on the tracks, which can move it by up to a track pitch.
set core_width [snap_up [expr {$row_width + 1.0}] $site_width]
set core_height [expr {$partition_height + 2 * $channel_height}]
set die_width [expr {$core_width + $core_margin + $east_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_tracks
puts [format "outline %.3f x %.3f um" $die_width $die_height]

set partition_bottom [expr {$core_margin + $channel_height}]
set x [expr {$core_margin + $west_column_width + $partition_gap}]
foreach partition $row_order orientation $orientations {
  place_macro -macro_name $partition -location [list $x $partition_bottom] -orientation $orientation
  set placed [[[ord::get_db_block] findInst $partition] getBBox]
  set x [expr {double([$placed xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron] + $partition_gap}]
}

# TENANT TABLE
# At the east side of the west column, pins facing the register port at the west edge.
set tenant [instances_of fakeram7_256x32]
lassign [master_size fakeram7_256x32] tenant_width tenant_height
place_macro -macro_name $tenant -orientation R0 -location [list \
  [expr {$core_margin + $west_column_width - $tenant_width}] \
  [expr {$partition_bottom + ($partition_height - $tenant_height) / 2}]]

# PINS
# Lanes centred on the north edge, the memory port centred on the south edge around the clock,
# the register port on the west edge and scan on the east edge.
set middle [expr {$die_width / 2}]
place_edge_pins north [expr {$middle - 60.0}] [expr {$middle + 60.0}] {req0_* res0_* req1_* res1_*}
place_edge_pins south [expr {$middle - 0.5}] [expr {$middle + 0.5}] {clk}
place_edge_pins south [expr {$middle + 0.5}] [expr {$middle + 1.5}] {rst_n}
place_edge_pins south [expr {$middle - 60.0}] [expr {$middle - 2.0}] {mem_ar*}
place_edge_pins south [expr {$middle + 2.0}] [expr {$middle + 60.0}] {mem_r* mem_rst_n}
place_edge_pins west 2.0 [expr {$die_height - 2.0}] {csr_*}
place_edge_pins east 2.0 [expr {$die_height - 2.0}] {scan_en scan_in* scan_out*}

# NORTH KEEP-OUT
# The placer keeps cells out of the middle of the north channel, between the north pins and the chunk
# stage's pins. The lane and result buses fan out from there to the banks on both sides, and with
# cells and their local wires there too the horizontal layers overflowed. The blockage is soft, because
# the taps stand in those rows.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_x0 [expr {$middle - $north_keepout_width / 2}]
set keepout_y0 [expr {$partition_bottom + $partition_height + $macro_halo}]
set keepout [odb::dbBlockage_create [ord::get_db_block] \
  [expr {round($keepout_x0 * $units)}] [expr {round($keepout_y0 * $units)}] \
  [expr {round(($keepout_x0 + $north_keepout_width) * $units)}] [expr {round(($core_margin + $core_height) * $units)}]]
$keepout setSoft
