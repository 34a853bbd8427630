# Spare-cell pool

set block [ord::get_db_block]
set db [ord::get_db]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set minimum $::env(SPARE_MIN_CELLS)

# cluster contents: instance name and master
set contents {
  tie     conb_1
  inv_0   inv_2
  inv_1   inv_2
  nand2_0 nand2_2
  nand2_1 nand2_2
  nor2_0  nor2_2
  nor2_1  nor2_2
  aoi21_0 a21oi_2
  oai21_0 o21ai_2
  xor2_0  xor2_2
  mux2_0  mux2_2
  buf_0   buf_4
  delay_0 dlygate4sd3_1
  flop_0  sdfrtp_1
  flop_1  sdfrtp_1
}

# bin the placed logic cells
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  if {[regexp {__(tap|fill|decap)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {$y / $pitch}] [expr {$x / $pitch}]]
  dict lappend bins $key [list $x $y]
}

# put one cluster at the centre of the logic of each busy bin
set centres {}
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $bins]]] {
  set points [dict get $bins $key]
  if {[llength $points] < $minimum} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# create each cluster in two rows, one site apart, tied low; the legalizer
# settles the rows and orientations
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set half_width [expr {36 * $site_width}]
set count 0
set index 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set cluster [format "c%02d" $index]
  set tie_net [odb::dbNet_create $block spare_${cluster}_lo]
  set base_y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {$centre_x - $half_width}]
  set line 0
  foreach {suffix master_name} $contents {
    set master [$db findMaster sky130_fd_sc_hd__$master_name]
    if {$master eq "NULL"} {
      error "Spares: no master sky130_fd_sc_hd__$master_name"
    }
    if {$x + [$master getWidth] > $centre_x + $half_width && $line == 0} {
      set line 1
      set x [expr {$centre_x - $half_width}]
    }
    set site_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    $inst setLocation $site_x [expr {$base_y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "LO")} {
        $iterm connect $tie_net
      }
    }
    if {![string match flop_* $suffix]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$site_x + [$master getWidth] + $site_width}]
    incr count
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect
puts "Spares: $count cells in $index clusters, [ord::dbu_to_microns $pitch] um bins with $minimum or more logic cells"
