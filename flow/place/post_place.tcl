# Mark the listed instances dont-touch in the start

foreach pattern $::env(BLOCK_DONT_TOUCH) {
  foreach inst [get_cells $pattern] {
    [sta::sta_to_db_inst $inst] setDoNotTouch 1
  }
}
