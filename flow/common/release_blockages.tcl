# RELEASE PARTIAL BLOCKAGES
# A partial blockage only steers the global placer. The detailed placer takes
# it as a hard one and could not legalize the cells placed under it, so it
# goes before legalization.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "released $released partial blockages"
