# Clock root beside the pin

# The builder places the root of the core_clk tree where its first branches
# balance, up to 350 um from the pin, and the port's driver then charges
# that wire. The root moves to the first row above the pin, so that it drives
# the wire itself.
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
set roots {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "Clock root: core_clk drives [llength $roots] cells, not one root"
}
set root [lindex $roots 0]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set width [[$root getMaster] getWidth]
set height [[$root getMaster] getHeight]
set x [expr {$pin_x - $width / 2}]
set y [expr {$pin_y < [$core yMin] ? [$core yMin] : ($pin_y > [$core yMax] ? [$core yMax] - $height : $pin_y)}]
lassign [$root getLocation] old_x old_y
$root setLocation $x $y
$root setPlacementStatus PLACED
puts [format "Clock root: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$root getName] \
  [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
