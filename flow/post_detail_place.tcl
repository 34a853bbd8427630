# After detailed placement

# lock the spare cells where the legalizer put them
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "Spares: $spares cells locked"

source $::env(FLOW_DIR)/grid_check.tcl
