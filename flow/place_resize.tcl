# Before the repair of the placed design: the thinned strips at the memory pin
# edges have steered global placement, and are taken away so that legalizing
# may use those rows and their taps stand clear of any blockage
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "place_resize: $removed partial blockages removed"
