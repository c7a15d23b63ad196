# Release the survivors for repair and legalization

foreach inst $::drop_held {
  $inst setPlacementStatus PLACED
}
puts "Released [llength $::drop_held] survivors"
