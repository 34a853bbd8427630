# Pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set keepout_y [expr {[$die yMax] - [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]}]

# Sort the placed macros into the south row, on the south channel, and the
# north row, hung from the north channel or the keep-out. A row in the
# middle of the core takes no pins.
set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] + 2 * $channel} {
    lappend south [list [$box xMin] [$box xMax] [$box yMax]]
  } elseif {[$box yMax] > $keepout_y - 2 * $channel} {
    lappend north [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set south [lsort -integer -index 0 $south]
set north [lsort -integer -index 0 $north]
if {[llength $south] == 0 || [llength $north] == 0} {
  error "Pins: macro rows not found"
}

# The logic lies between the rows, and the gaps of each row are the spaces
# between its macros.
set band_bottom [tcl::mathfunc::max {*}[lmap macro $south {lindex $macro 2}]]
set band_top [tcl::mathfunc::min {*}[lmap macro $north {lindex $macro 2}]]
proc row_gaps {row x_start} {
  set gaps {}
  set x $x_start
  foreach macro $row {
    lappend gaps [list $x [lindex $macro 0]]
    set x [lindex $macro 1]
  }
  return $gaps
}
proc middle_gap {gaps} {
  set interior [lrange $gaps 1 end]
  set row_middle [expr {([lindex $gaps 0 1] + [lindex $gaps end 0]) / 2}]
  set best [lindex $interior 0]
  foreach gap $interior {
    set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    set best_centre [expr {([lindex $best 0] + [lindex $best 1]) / 2}]
    if {abs($centre - $row_middle) < abs($best_centre - $row_middle)} {
      set best $gap
    }
  }
  return $best
}
set south_gaps [row_gaps $south [$core xMin]]
set north_gaps [row_gaps $north [$core xMin]]
set tone_gap [middle_gap $south_gaps]
set sample_gap [lindex $south_gaps 0]
set demapper_gap [middle_gap $north_gaps]

# Ports are found by name pattern, and each group must find some.
proc constrain {block patterns edge low high} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "Pins: no port matches $patterns"
  }
  set region "$edge:[ord::dbu_to_microns $low]-[ord::dbu_to_microns $high]"
  set_io_pin_constraint -pin_names $names -region $region
  puts "Pins: [llength $names] ports ([join $patterns]) on $region"
}
constrain $block {afe_*} left $band_bottom $band_top
constrain $block {fft_smp_*} bottom {*}$sample_gap
constrain $block {fft_tone_* core_clk core_rst_n} bottom {*}$tone_gap
constrain $block {dm_*} top {*}$demapper_gap
constrain $block {scan_*} right $band_bottom $band_top

# No pin goes on the die edges beside the keep-out.
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set exclude_x [ord::dbu_to_microns [expr {[$die xMax] - $keepout}]]
set exclude_y [ord::dbu_to_microns [expr {[$die yMax] - $keepout}]]
set ::env(PLACE_PINS_ARGS) "-exclude top:$exclude_x-[ord::dbu_to_microns [$die xMax]]\
  -exclude right:$exclude_y-[ord::dbu_to_microns [$die yMax]]"
puts "Pins: $::env(PLACE_PINS_ARGS)"

# Pins stay where the layout's recorded positions put them, each shape as it
# was, fixed, so that the placer leaves them. Without a file of positions
# the placer puts them in the stretches above.
if {![info exists ::env(PIN_POSITIONS)] || $::env(PIN_POSITIONS) eq ""} {
  puts "Pins: no recorded positions, placed within the stretches"
  return
}
set tech [ord::get_db_tech]
set positions [open $::env(PIN_POSITIONS)]
set fixed 0
while {[gets $positions line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "Pins: $name on $layer_name of the recorded positions is not in the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  incr fixed
}
close $positions
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$fixed != $signals} {
  error "Pins: $fixed recorded positions for $signals signal ports"
}
puts "Pins: $fixed pins fixed at the recorded positions of $::env(PIN_POSITIONS)"
