# OUTLINE
lassign [partition_outline] die_width die_height core_width core_height

# CHUNK STORE
# Four stacks of two, a pair of columns on each side with pins facing the logic in the middle.
set chunks [instances_of fakeram_256x64]
set waiters [instances_of fakeram7_64x28]
if {[llength $chunks] != 8 || [llength $waiters] != 2} {
  error "expected 8 chunk macros and 2 waiter macros, found [llength $chunks] and [llength $waiters]"
}
lassign [master_size fakeram_256x64] chunk_width chunk_height
set column_height [expr {2 * $chunk_height + $macro_stack_gap}]
set column_bottom [expr {$core_margin + ($core_height - $column_height) / 2}]
set core_east [expr {$core_margin + $core_width}]
set column_x [list \
  $core_margin \
  [expr {$core_margin + $chunk_width + $macro_channel}] \
  [expr {$core_east - 2 * $chunk_width - $macro_channel}] \
  [expr {$core_east - $chunk_width}]]
set logic_west [expr {[lindex $column_x 1] + $chunk_width}]
set logic_east [lindex $column_x 2]
if {$logic_east - $logic_west < 40.0} {
  error "[format %.1f [expr {$logic_east - $logic_west}]] um between the chunk columns is too narrow for the logic"
}

foreach {lower upper} $chunks x $column_x orientation {MY MY R0 R0} {
  place_macro -macro_name $lower -location [list $x $column_bottom] -orientation $orientation
  place_macro -macro_name $upper -location [list $x [expr {$column_bottom + $chunk_height + $macro_stack_gap}]] \
    -orientation $orientation
}

# WAITER STORE
# Both halves sit on the south edge beside the miss-merge file, one against each inner column.
lassign [master_size fakeram7_64x28] waiter_width waiter_height
place_macro -macro_name [lindex $waiters 0] -location [list [expr {$logic_west + $macro_channel}] $core_margin] -orientation MY
place_macro -macro_name [lindex $waiters 1] \
  -location [list [expr {$logic_east - $macro_channel - $waiter_width}] $core_margin] -orientation R0

# PINS
# Chunk stage ports on the north edge around the clock, fill engine and AXI ports on the south edge
# with each bank's misses on the side where that bank stands.
set middle [expr {$die_width / 2}]
place_edge_pins north [expr {$middle - 0.5}] [expr {$middle + 0.5}] {clk}
place_edge_pins north [expr {$middle - 1.5}] [expr {$middle - 0.5}] {rst_n}
place_edge_pins north $logic_west [expr {$middle - 2.0}] {chunk0_* result0_* tenant_*}
place_edge_pins north [expr {$middle + 2.0}] $logic_east {inv_* chunk1_* result1_*}
place_edge_pins south 2.0 [expr {$die_width * 0.3}] {scan_en scan_in* scan_out* miss0_* miss1_*}
place_edge_pins south [expr {$die_width * 0.3}] [expr {$die_width * 0.7}] {fill_* mem_*}
place_edge_pins south [expr {$die_width * 0.7}] [expr {$die_width - 2.0}] {miss2_* miss3_*}
