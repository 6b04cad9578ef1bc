# OUTLINE
lassign [partition_outline] die_width die_height core_width core_height

# MACROS
# Three columns on the west side, mirrored so that the pins on their left edge face the logic:
# two stacks of data ways, then the tag column next to the hit logic.
set ways [instances_of fakeram_256x64]
set tags [instances_of fakeram_256x128]
if {[llength $ways] != 4 || [llength $tags] != 1} {
  error "expected 4 data ways and 1 tag macro, found [llength $ways] and [llength $tags]"
}
lassign [master_size fakeram_256x64] way_width way_height
lassign [master_size fakeram_256x128] tag_width tag_height
set column_height [expr {2 * $way_height + $macro_stack_gap}]
set column_bottom [expr {$core_margin + ($core_height - $column_height) / 2}]

set x $core_margin
foreach {lower upper} $ways {
  place_macro -macro_name $lower -location [list $x $column_bottom] -orientation MY
  place_macro -macro_name $upper -location [list $x [expr {$column_bottom + $way_height + $macro_stack_gap}]] -orientation MY
  set x [expr {$x + $way_width + $macro_channel}]
}
place_macro -macro_name [lindex $tags 0] \
  -location [list $x [expr {$column_bottom + ($column_height - $tag_height) / 2}]] -orientation MY
set logic_west [expr {$x + $tag_width + $macro_halo}]

# PINS
# Lanes and results on the north edge, misses and fills on the south edge, both clustered on
# the east side, which faces chunk_fill (banks 2 and 3 are mirrored in the top).
set middle [expr {$die_width / 2}]
set cluster_west [expr {max($middle + 2.0, $logic_west)}]
set cluster_east [expr {$die_width - 2.0}]
place_edge_pins north [expr {$middle - 0.5}] [expr {$middle + 0.5}] {clk}
place_edge_pins north [expr {$middle - 1.5}] [expr {$middle - 0.5}] {rst_n}
place_edge_pins north $cluster_west $cluster_east {lane0_* lane1_* hit_*}
place_edge_pins south $cluster_west $cluster_east {miss_* fill_*}
place_edge_pins south 2.0 [expr {$middle - 2.0}] {scan_en scan_in* scan_out*}
