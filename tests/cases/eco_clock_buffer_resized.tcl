# ECO that resizes a clock buffer

# Swap the first core tree buffer for a weaker one
set block [ord::get_db_block]
set buffers [lsort [lmap inst [$block getInsts] {
  expr {[string match clktree_core_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $buffers] == 0} {
  error "eco_clock_buffer_resized: no clktree_core_* buffer"
}
set buffer [$block findInst [lindex $buffers 0]]
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
puts "eco_clock_buffer_resized: [$buffer getName] is now [[$buffer getMaster] getName]"
