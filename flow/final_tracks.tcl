# Final revision: routing tracks come with the base's floorplan DEF (MAKE_TRACKS)
set grids [llength [[ord::get_db_block] getTrackGrids]]
if {$grids == 0} {
  error "final floorplan: the base's floorplan brought no routing tracks"
}
puts "final floorplan: $grids track grids from the base"
