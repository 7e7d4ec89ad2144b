# Bad case for check_floorplan: the first chain's scan input no longer
# reaches a scan data pin, because its pad's core-side pin is cut off
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad]} {
    [$pad findITerm p2c] disconnect
    puts "case: cut [$pad getName]/p2c"
  }
}
