# After legalization
# Repair buffers arrive without supply connections, and the grid's rules are kept in the database.
global_connect

# Spares are locked where legalization put them, so no later placement moves one. Nothing drives
# through them, so repair neither sizes nor buffers them, and they carry no dont_touch.
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
utl::report "Spares: $locked cells locked"
